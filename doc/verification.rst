Verification
============

The top-level testbench drives ``nqe`` only through its ports and checks every
output against :doc:`interface`. It was written from that specification and
not from the RTL. The bench is ``tb/nqe_tb.sv`` (top module ``nqe_tb``,
instance ``dut``), with shared types and entry contents in
``tb/nqe_tb_pkg.sv`` and the runs in ``tb/nqe_tb_runs.svh``. It is built with
Verilator (``--binary --timing``) with ``tb`` on the include path, and it
needs no data files.

Each run is chosen with ``+test=NAME``. ``+seed=N`` changes the random choices
(1 by default), ``+period_ns=P`` sets the clock period, and ``+trace=N``
prints the ports in each of the first N cycles. A run ends with
``BENCH PASS`` only when no check failed. A watchdog ends a run that exceeds
its cycle budget, and a wait for the engine to go idle fails after a set
number of cycles.

Bench structure
---------------

All models run in one process at the rising edge of ``clk``. They sample the
outputs as they were before the edge and set the inputs for the next cycle,
so that the bench and the engine see the same handshakes. The scenario of each
run works at the falling edge and only queues requests for the models.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Behaviour
   * - host
     - Keeps SQs and CQs at page-aligned 64-bit bases whose high dword is a hash of the queue, its generation and the seed, so that every address bit is exercised and no two CQs overlap. Dword 1 of every entry holds the queue, a generation that changes when the queue is created again, and the entry index, and the other dwords are derived from them. The command identifier is the index times an odd constant plus a queue term, so it is unique among the entries outstanding on a queue. The host rings a tail doorbell per four entries, or earlier when it has no more entries to post or the SQ is full, and it takes SQ room from the SQHD of the entries it has received. It consumes completion entries as they are written and rings the CQ head doorbell per four entries, or after a flush interval. In one run it also stops consuming a CQ for 200 to 1,200 cycles at random moments.
   * - transaction layer
     - Answers each entry read after the run's latency with CplD packets of two beats per entry, split at random 64-byte boundaries (or at every entry) and interleaved with the packets of other reads, never beat by beat. A read can be answered with an error Cpl after a chosen number of entries. Reads are dropped when ``pcie_engine_up`` falls. ``pcie_tx_ready`` stalls at random and ``pcie_rx_valid`` has random gaps between packets and, in one run, inside them.
   * - back ends
     - Eight links of 15 credits each. Credits are returned by one-cycle pulses with at least one low cycle between them, only while ``be_link_up`` is high, one after each command is taken and the full count after the link rises. Each command is answered on the return link after the run's turnaround with a chosen status and dword 0. A link can hold its credits, and all links can hold their completions.
   * - firmware and return link
     - Sends configuration packets with random bits in the unused fields, merged at random with the back-end completions and with random gaps on ``ret_valid``.
   * - MSI-X host
     - Writes the table through ``pcie_rx`` with a distinct address and data for every vector (both address dwords hashed, address low bits 1:0 set at random, vector control bits 31:1 random) and matches every message to its vector.

Checks made in every run
------------------------

The bench keeps its own copy of every queue, tag, credit, setting and vector
as the engine should hold them, updated at the cycle each transfer is
accepted. The checks are:

- Reset: from the second rising edge after ``rst_n`` falls until the fourth
  after it rises, every valid output, both readies, ``pcie_engine_up`` and
  ``be_link_up`` are low while the bench offers transfers on every input. Out
  of reset, both link outputs are high. After a reset taken while the engine
  was up, both readies are already low at the third rising edge after
  ``rst_n`` falls.
- ``pcie_rx_ready`` is high out of reset except in the cycle after an MSI-X
  table write. ``ret_ready`` is low in the two cycles after an SQ attributes,
  CQ attributes or queue control packet, and high whenever no completion has
  been accepted for 16 cycles and none is waiting to be written.
- ``pcie_tx``: one beat per packet with both ``sop`` and ``eop``, the packet
  held until accepted, byte enables ``Fh`` and reserved header bits zero.
- Entry reads: tag equal to the queue, the queue enabled and not stopped by a
  read error, one read open per queue, address equal to the base plus 64 times
  the next fetch index so that reads of a queue are in order and contiguous,
  1 to 4 entries, never past the tail, the queue's end, the next 4 KiB
  boundary or the Max Read Request Size, and zero data. Where a run rings a
  doorbell on a quiet queue, the entry count must be exactly the least of the
  limits in :doc:`interface` (Entry flow).
- Read completions: an entry counts as received once its second beat is
  accepted, so that it may be dispatched before the rest of its packet.
- Commands: four beats on consecutive cycles with ``sop`` on the first only,
  sent against a credit, from an enabled queue, in queue order, not before
  the entry was read, equal to the host's entry with the command identifier
  replaced by ``{8'h00, tag}``, with a tag not already outstanding. A grant
  may not leave a CQ with more entries owed than its size. After an SQ is
  disabled, at most four of its commands may start within 10 cycles, and an
  entry read of it may be presented on ``pcie_tx`` within 10 cycles and
  taken later.
- Completion entries: written at the CQ's next tail slot with the expected
  phase, dword 1 zero, the SQ identifier, command identifier, status and
  dword 0 of a command whose back-end completion was accepted, in the order
  those completions were accepted (Asynchronous Event Requests aside), never
  in a slot that the host has not released by a head doorbell. SQHD must be
  a head the engine could have had: past the completed command, not behind
  an earlier SQHD of the queue, and not past the entries read.
- MSI-X messages: only to a programmed vector, never while the vector or the
  function is masked, never before an entry that triggers them, and after
  every trigger a message within 4,000 cycles. A pending vector triggers when
  both masks clear.
- Events: every event must be expected, and every expected event must arrive
  within 200 cycles (drain events within 400 cycles of the drain conditions
  holding in the bench). An SQ drain event fails while the queue has a read
  open, a command outstanding, an entry read waiting on ``pcie_tx`` or a
  command still sending its beats. Detail bits that :doc:`interface` leaves undefined
  are not compared.
- Where a run enables it, no SQ may wait 3,000 cycles with an entry
  received, a free slot in its CQ, a free tag and a credit on some link
  without a grant.
- At the end of a run every posted command has been completed and written,
  every CQ head rung, every read closed, every expected message sent, and the
  engine stays quiet for 64 cycles.

Runs
----

The finding numbers refer to the first table of :doc:`design_review`, and
"second reading" to its second table.

.. list-table::
   :header-rows: 1
   :widths: 12 40 36 12

   * - Run
     - Stimulus
     - Cases checked beyond the common checks
     - Findings
   * - ``workload``
     - All 44 queue pairs, SQs of 64 entries, 30 CQs (SQs 30 to 43 share CQs 1 to 14), all classes, interrupts on every completion with THR 0, host read latency 300 cycles, back-end turnaround 300 cycles, a doorbell per four entries, 52 commands per queue (2,288 in all).
     - Rate, outbound and inbound occupancy.
     - 1, 5, 6
   * - ``latency``
     - 24 single reads of 1 to 3 entries on nine quiet queues, ``pcie_tx_ready`` held high, latency 24 and turnaround 30 cycles. Then, with ``pcie_tx_ready`` low, two entries each on SQs 3 to 8 rung one at a time, 16 cycles apart, then on SQ 1, and ``pcie_tx_ready`` high again.
     - Exact entry counts, back ends used in round-robin order, latency figures. The entry reads leave for SQs 3, 4, 5, 6, 7, 8 and 1 in that order: the engine holds the reads of the first SQs rung, and round robin in queue order after the SQ picked last puts SQ 1 after SQ 8 for any number held below six.
     -
   * - ``wrap``
     - QSIZE 1 admin and I/O queue pairs wrapping several times, a QSIZE 4095 SQ and CQ each taking 4,100 and more entries, completions split at every entry and interleaved, then fetch indexes 61 to 63 and 126 to 127 on a 128-entry SQ with Max Read Request Sizes of 256 and 128 bytes. After a reset, all 44 queue pairs with SQs of 16 to 64 entries and CQs of 8 to 16 entries, head doorbells per six entries. Six rounds of 1 to 3 entries per queue, then eight rounds in which every CQ is held full while the prefetch slots of its SQ fill, with the head at each slot position twice, then 64 entries per queue while a quarter of the CQs at a time is not consumed until each has filled, with random consumption pauses on all of them.
     - Phase inversion on every wrap, both large queues wrapped, exact read lengths at 4 KiB boundaries and at the queue's end. Exact read lengths on every queue, with reads starting at every slot position. No entry lost or sent twice when dispatch resumes from full slots. Every small CQ filled at least twice and wrapped at least twice, no slot written before the host released it, and no SQ stalled while its CQ had room.
     - 1, 2
   * - ``arbitration``
     - Admin, two urgent, five high, three medium and three low queues with 14 commands each (HPW 2, MPW 1, LPW 0, later 0, 2, 1), all buffers filled before one credit at a time is given on a rotating link, 64 cycles apart. Two high SQs share a CQ of QSIZE 3 that the host does not consume until 120 grants have passed.
     - Every grant equals the prediction of :doc:`interface` (Dispatch): admin first, urgent next, weighted round robin by class, round robin inside a class, no grant to a queue whose CQ is full. Weight changes take effect at the next round. The grant shares therefore match the weights exactly, with no tolerance.
     - 4
   * - ``arbitration``, second part
     - Five phases with every prefetch slot of eight queues filled before credits are given, so that no read data arrives during a phase: link 5 alone with 15 credits, links 0 and 7, links 6 and 2, links 6 and 2 with single credits on link 0, links 0 and 7 with link 3.
     - On a link that alone or with one other holds credits, consecutive commands start exactly 4 cycles apart. The link chosen never skips, in round-robin order, a link with a credit whose command register is idle or sends its last beat as the command moves in.
     - 3
   * - ``interrupts``
     - THR 3 with spaced single commands, the admin CQ, a CQ sharing a vector, TIME 3 with TICK 40, a masked vector whose table entry changes before unmasking, the function mask, a CQ with interrupts disabled, then THR 1 on seven queues at once. CQ 7 is then created again on vector 0 with THR 2 and TIME 10 (TICK 40), and an admin entry arrives while its count is open. Last, all 43 I/O CQs on their own vectors with THR 2, then THR 255 with TIME 40 (TICK 40), then THR 3 with the same timer.
     - Exact message counts per vector in each phase, the timer message within (TIME - 1) x TICK to TIME x TICK cycles plus 200, the pending message sent once on unmask with the new table entry. On vector 0, a timer message, a count message and a restart by the admin entry, with exact counts. Every vector sends by count and by timer.
     -
   * - ``reset``
     - 16 queues in traffic with DSTRD 1, a Max Read Request Size of 128 bytes and THR 1, reset for 7 cycles with reads and commands in flight, then a doorbell, a credit pulse on link 0 and an invalid return-link packet in the first cycle out of reset. The back-end completions of up to 12 commands sent before the reset are then returned. Queues are created again without rewriting the MSI-X table. Last, all 16 queue pairs are disabled.
     - No transfer accepted in reset, all three first-cycle transfers accepted in that cycle, one event each for the doorbell and the packet, code 6 for each stale completion, settings back to reset values (stride 4, reads of four entries), the first command on link 0 alone, masks set and pending messages sent with the kept table entries after unmasking. Every SQ drains once the commands sent after the reset complete, including the SQs that had commands in flight at the reset.
     - 8, second reading 1
   * - ``reset``, second part
     - Vectors 0 to 3 programmed and unmasked with traffic on their CQs. Three resets, each with an MSI-X table write (the address low dword of vector k) and a return-link packet offered from edge f+k, where ``rst_n`` falls just before edge f+1, for k = 3, 1 and 2. After each reset the queues are created again, the vectors unmasked and entries posted.
     - Offers at f+1 and f+2 taken at that edge, nothing taken at f+3 or later during the reset, and every message after the reset sent to the address written, so that a table write lost to the reset shows.
     - second reading 3
   * - ``config``, first part
     - 16 queue pairs in traffic, reads answered after 30 cycles, back-end turnaround 100 to 200 cycles. SQ 5 is given 1 to 3 entries and disabled 2 to 7 edges after its first entry arrives, 48 times, and created again after each drain, so that a grant held by a bank write meets the disable. Then reads answered after 120 cycles, and SQ 2 disabled 2 to 9 edges after a tail doorbell, 16 times, in the last 8 with ``pcie_tx_ready`` low from the doorbell until 40 cycles after the disable.
     - No SQ drain event while a read decided before the disable is inside the engine, waiting on ``pcie_tx`` or open, or while a command of the queue waits for its grant to fire or is outstanding. No entry of an old queue dispatched as one of the new queue.
     - 7
   * - ``config``, second part
     - 23 queues in traffic (latency 80, turnaround 120). An SQ is enabled before its CQ, a queue that is not enabled is disabled, SQ 5 is disabled with a read open and commands outstanding, followed by attribute, base, enable and disable packets to it and a disable of its CQ. After the drains the queues are created again with new sizes and bases. Writes to live queues, a quiet disable of SQ 9 and weight and coalescing changes in flight follow. Then all 44 queue pairs are in use, and every SQ is disabled while its commands are held at the back ends and many of its reads are open. ``pcie_tx_ready`` is held low while the completions return and every CQ is disabled, and for 600 cycles after. Last, for DSTRD 0 to 3 in turn, only the even or only the odd queues are created (CQs of QSIZE 81h or 901h), and every SQ tail and CQ head doorbell is written (a disabled CQ with its old head as the value), with one offset past the last queue and one between doorbells.
     - Every refusal (code 7) and drain (codes 3 and 4) as :doc:`interface` (Queue configuration) predicts, no command or read from a disabled queue, read data for it dropped. While THR changes in flight, messages are only checked not to outnumber entries. No SQ drain before its reads close and its commands complete, and no CQ drain while one of its entries is still in the block. An event for each doorbell of a disabled queue at every stride, and none for the enabled ones.
     - 7, second reading 4
   * - ``errors``
     - DSTRD 1. Tail beyond QSIZE, head beyond the built tail, valid no-op doorbells with bits 31:12 set, doorbells of disabled and missing queues, a misaligned offset, offsets outside both regions, byte enables ``7h``, a length of 2. Read errors with status 4 after two entries, status 1 at once and status 7 after one entry. Completions with no open read, return-link completions with unknown tags, inbound types ``20h``, ``00h`` and ``4Bh``, return-link types 0, 9, 11 and 15. Then two invalid packets a cycle for 32 cycles.
     - Each event and its detail. Queues unchanged after invalid doorbells. After a read error, the entries received are dispatched, fetching stops, and the drain is reported after firmware disables the queue. During the overflow burst, the events reported plus the count in the overflow events equal the events caused, and at least one is lost.
     - 4, 12, second reading 5
   * - ``backpressure``
     - 32 queues with random stalls on every ready, gaps on ``pcie_rx`` within packets and on ``ret_valid``, and random credit delays. No credits for 1,500 cycles, link 5 alone for 1,500 cycles, then completions held until every tag is out, ``pcie_tx_ready`` held low for 1,200 cycles, and one CQ not consumed for 2,000 cycles.
     - No command without a credit, commands whole on link 5, exactly 256 tags outstanding, nothing lost while staging is full.
     - 3
   * - ``aer``
     - Admin CQ of QSIZE 3. Four Asynchronous Event Requests are held at the back end, then 10 admin commands, then a request completes into a full admin CQ while an I/O queue completes, and a fifth request is made once the others are done.
     - Admin commands complete with four requests outstanding, the request completion waits for a free slot while other completions pass it.
     - second reading 2

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Run
     - Measurement
   * - ``cycles_per_command``
     - ``workload``
     - Cycles between the completion writes numbered 1/8 and 7/8 of all commands, divided by the number of writes between them, so that start-up and drain are left out.
   * - ``outbound_occupancy_pct``, ``inbound_occupancy_pct``
     - ``workload``
     - Accepted beats on ``pcie_tx`` and ``pcie_rx`` in the same window, as a share of its cycles.
   * - ``doorbell_latency_cycles``
     - ``latency``
     - Worst number of rising edges from the edge accepting an SQ tail doorbell to the edge accepting its entry read.
   * - ``completion_latency_cycles``
     - ``latency``
     - Worst number of rising edges from the edge accepting a back-end completion to the edge accepting its completion entry write.
   * - ``cycles``
     - every run
     - Length of the run in clock cycles.

Coverage
--------

``signoff run signoff/nqe.toml --only coverage`` counts the lines and
branches of the RTL that all the runs reach together. It runs in CI with the
other function checks, and the design must keep at least 90% of each. Run r07
reached 995 of 997 lines (99.8%) and 425 of 427 branches (99.5%). The two
places not reached are the ``scan_mode`` arm of the reset select in
``reset_sync``, which only a scan test reaches, and the saturation of the count of
lost events in ``nqe_config`` (``lost_sum[12]``), which needs more than 4,095
events dropped before one overflow report leaves.

Seeded RTL faults
-----------------

``make bench-faults`` builds the bench with Verilator on copies of ``rtl/``,
``tb/`` and ``design.json``, one without a fault and one for each case in
``tests/cases/bench/``. A case holds one RTL line changed or removed, the run
that must catch it and the message that run must print. A case is caught only
when its run ends in ``BENCH FAIL`` with that message, and the same run passes
on the copy without a fault. The script fails when a case is missed, when a
patch does not apply or a bench does not build, and when it finds no cases.
CI runs it beside the function checks.

.. list-table::
   :header-rows: 1
   :widths: 34 40 12 14

   * - Case
     - Fault
     - Run
     - Message
   * - ``sq_command_count_kept_over_reset``
     - ``nqe_sq_state``: the gate of an SQ's command count opens with the reset and the queue enable together only, so that the count of commands in flight at a reset is kept into the new queue.
     - ``reset``
     - SQ drained but no event reported
   * - ``fetch_lowest_queue_first``
     - ``nqe_fetch``: the mask of the SQs after the one picked last loses its driver, so that the lowest eligible SQ is always picked.
     - ``latency``
     - fetch order

Points settled in the bench
---------------------------

:doc:`interface` leaves the following open. The bench accepts either outcome,
and each point should be settled in the specification.

- Detail bits not named for a code (for example bits 7:6 of code 7, bits 9:8
  of an inbound code 8, bits 7:0 of a return-link code 8) are not compared.
- Bits 255:128 of a completion entry write and bits 255:32 of an MSI-X
  message, and the tag, status and byte count fields of outbound writes, are
  not compared.
- ``be_cmd_sop``, ``be_cmd_data``, ``pcie_tx_sop`` and ``pcie_tx_eop`` are not
  compared while their valid is low.
- Before the first reset the outputs are not compared.
- The order in which queues are fetched is checked only in the fetch-order
  phase of the ``latency`` run. The first choice of each class and of the
  back ends is not predicted.
- An entry that leaves while a vector's timer may be expiring can be counted
  in either period, so the runs that combine a threshold with a timer keep
  TIME x TICK well beyond the spread of one queue's entries.
- The SQHD of an Asynchronous Event Request completion and of a queue that is
  draining is only checked to lie inside the queue.
- A read error on a queue that is draining is not produced, since whether it
  is reported is not stated.
