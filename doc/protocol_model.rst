Protocol models
===============

The queue protocol between the host, the engine, the transaction layer, the
back ends and firmware is checked in two Murphi models before its RTL. The
message model, ``model/murphi/nqe_messages.m``, treats each message as one
atomic step and checks ownership, data, order and deadlock. The pipeline
model, ``model/murphi/nqe_pipeline.m``, steps the engine cycle by cycle with
all the tables that the grant loop reads and writes, and checks that no
resource is granted twice or without room. Both are checked with rumur.

``make model`` builds each run with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it in ``build/model``. A run passes only when the
verifier reports no error and every cover statement was hit, so a property
that became unreachable also fails. ``make model-faults`` applies each patch in
``tests/cases/model`` to a copy of the models and expects the verifier to stop
with the error named in the patch. Neither target runs in CI.

Message model
-------------

Each rule is one message, handled completely by its receiver. The host
writes one entry and rings the tail doorbell, takes entries whose phase tag
shows them new and rings the CQ head doorbell, and may ring out-of-range
doorbells. The transaction layer answers each entry read with completions
split at any 64-byte boundary, in address order, or with an error completion.
The engine fetches, places entries by byte count, grants into a link command
register, posts completion entries through staging, and applies configuration
packets. Each back end takes commands against a credit, returns the credit,
and completes its commands in any order. Firmware disables and re-creates the
I/O queues, recovers a queue stopped by a read error, and sends packets that
must be refused. An engine reset lowers ``pcie_engine_up`` and ``be_link_up``:
the transaction layer discards open reads, the back ends drop commands and
credits and return their credits by pulses afterwards, and firmware creates
the queues again.

Idle fields are undefined, so that states differ only in live data. The
checker fields (slot owner, outstanding command identifiers, and the source
index of each buffered entry) are functions of the rest of the state while the
protocol is correct, so they add no states.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - submission queues
     - SQ 0 of 3 entries bound to CQ 0 of 4 entries, SQ 1 of 5 entries bound to CQ 1 of 3 entries
   * - prefetch slots
     - 4 per queue
   * - 4 KiB boundary
     - every 4 entries (stands for every 64)
   * - Max Read Request Size
     - 4 entries
   * - tags, back ends
     - 2 tags, 2 back ends with 1 credit each
   * - staging, AER side buffer
     - 1 entry each
   * - faults per run
     - 1 (engine reset, read error, or disable of an enabled I/O queue)

The model runs twice. The ``io`` run carries I/O commands on SQ 1 and keeps
the admin queue idle. The ``admin`` run carries admin commands and one
Asynchronous Event Request at a time on SQ 0, with SQ 1 idle. A command
identifier is its slot and lap, and the host does not reuse one that is still
outstanding.

The checks are assertions in the handlers, invariants and one liveness
property:

- Ownership: the engine reads only slots that the host has rung, dispatches
  only its own slots, and never writes a CQ slot that the host has not
  released. An SQ head reported in an entry releases only dispatched slots.
- Data: each dispatched command equals the host's entry at the SQ head. Each
  completion carries an outstanding command identifier.
- Order: reads are contiguous from the fetch index, never cross the queue's
  end or a 4 KiB boundary, and at most one is open per queue. Entries reach
  the host in CQ slot order, and the phase tag shows every new entry as new.
- Resources: the CQ free count plus the posted entries never exceed QSIZE,
  every busy tag is in exactly one place, credits are conserved, and the
  outstanding count of each SQ matches the tag map and the side buffer.
- Refusals: a configuration packet that the specification refuses leaves the
  queue unchanged, and so does an out-of-range doorbell.
- Progress: from every state, a state can be reached in which every command
  has completed, except Asynchronous Event Requests still held by a back end.

Pipeline model
--------------

Each rule is one clock cycle. Its parameters are the inputs of that cycle (a
tail doorbell, one entry of a read completion or a CQ head doorbell on
``pcie_rx``, a credit pulse or ``pcie_tx_ready`` low, and a back-end
completion) and the arbiter's choice among eligible queues. All updates read
the tables as they were at the start of the cycle. The model holds the SQ
pointers, slot-valid bits, slot pointers and open-read record, the CQ
pointers, phase and free count, the free-tag vector and tag map, the select
register, the dispatch register, each link's command register, beat counter
and credits, the return register, the build stage, staging and the output
register.

Only the stalls and bypasses that :doc:`interface` states are modelled. A
grant is selected in one cycle and updates pointer, slot-valid bit, tag,
credit and CQ free count in the next, while the bank read fills the dispatch
register. The dispatch register loads the link command register one cycle
later, when the link is idle or sends its last beat. A completion waits in
the return register while the tag map is written, and while staging is full.
A built entry bypasses staging when staging is empty and the output register
is free. A staging write in a cycle holds the staging read.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - submission queues
     - 2 of 3 entries, both bound to one CQ of 3 entries
   * - prefetch slots
     - 2 per queue
   * - tags, back ends
     - 2 tags, 2 back ends with 2 credits each, 4 beats a command
   * - staging
     - 1 entry

The checks are: no slot granted twice or before it is valid, no grant
without a free tag, a credit or CQ room, no overwrite of a link command
register, no read completion into a valid slot, the CQ free count equal to
QSIZE less the busy tags and the posted entries, every busy tag in exactly one
stage, credits conserved, and entries written in slot order without
overwriting an unconsumed slot. A state whose every transition leaves it
unchanged is reported as a deadlock.

Results
-------

These figures are from ``make model`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages_io``
     - 1,436,401
     - 12,512,927
     - 86 s
     - no error, every cover hit
   * - ``messages_admin``
     - 2,258,172
     - 20,793,380
     - 148 s
     - no error, every cover hit
   * - ``pipeline``
     - 4,294,008
     - 62,519,352
     - 232 s
     - no error, every cover hit

``make model-faults`` ran the eleven patches below, and each was stopped by
the named check.

.. list-table::
   :header-rows: 1

   * - Patch
     - Seeded fault
     - Stopped by
   * - ``messages_io_phase_not_inverted``
     - phase kept when the CQ tail wraps
     - new entry visible by its phase
   * - ``messages_io_drain_ignores_read``
     - SQ drain reported with its read still open
     - read completion with no read open
   * - ``messages_io_read_crosses_page``
     - no 4 KiB boundary limit on n
     - read crosses a 4 KiB boundary
   * - ``messages_io_reset_keeps_tags``
     - back ends keep their commands when ``be_link_up`` falls
     - every busy tag at exactly one place
   * - ``messages_admin_aer_without_slot``
     - AER completion posted without taking a CQ slot
     - CQ free count within 0 to size-1
   * - ``messages_admin_drain_before_side_buffer``
     - AER completion no longer outstanding once in the side buffer
     - read of an undefined SQ head at posting
   * - ``pipeline_grant_every_cycle``
     - select also runs in the update cycle
     - slot granted twice or before it is valid
   * - ``pipeline_link_register_overwrite``
     - link counted free while it sends its first beat
     - command register overwritten
   * - ``pipeline_head_doorbell_lost``
     - grant update drops a head doorbell of the same cycle
     - CQ free count matches reserved and posted slots
   * - ``pipeline_bypass_over_output``
     - bypass while the output register still holds an entry
     - completion entries out of slot order
   * - ``pipeline_tag_reused``
     - select takes tag 0 whether or not it is free
     - grant without a free tag

What the models leave out
-------------------------

The first message model carried I/O traffic and an AER in one run. It had
passed 16.7 million states after 13 minutes without finishing, so it was cut
down to the two runs above. The cut leaves out:

- an AER outstanding while I/O commands flow (in the ``admin`` run the AER
  competes with admin commands for tags and CQ slots instead),
- two faults in one run, for example a reset during a drain,
- more than one AER outstanding, and a side buffer of more than one entry,
- the free-slot limit on n, which cannot bind when a queue holds no more
  entries than the prefetch buffer,
- weights, classes and the round-robin orders, which the models replace by
  any choice among eligible queues and back ends (the pipeline model takes
  the lowest eligible back end),
- interrupt coalescing, MSI-X masks and pending bits, events and the event
  queue, DSTRD decoding and packet formats, which the reference model
  (``model/nqe_model.py``) and the testbench cover.

In the pipeline model, entry beats are merged into one step per entry and
fetch is a single cycle. With two tags and one staging entry, a completion
can never wait in the return register for full staging, so that stall is not
exercised.

Findings
--------

The checker found these cases in the first versions of the models. The
first two became rules of the engine, and the last two are rules for firmware
and the host.

1. A read error on the admin queue stopped SQ 0, and firmware could only
   disable I/O queues, so the model deadlocked. Firmware must recover a
   stopped SQ 0 by disabling and enabling it, as for any queue.
2. An AER completion waited in the side buffer for a full admin CQ. A read
   error stopped SQ 0, firmware disabled it, and the drain was reported at
   once because the AER no longer held a tag. The entry was then built with the
   SQ head of a disabled queue. An AER completion in the side buffer must
   count as outstanding for SQ 0.
3. With an admin SQ of two entries (QSIZE 1), one outstanding AER left the
   host no slot to write, because the host learns the SQ head only from
   completion entries, and the side buffer could never be reached. The admin
   SQ must hold at least two entries more than the AERs that firmware keeps
   outstanding, so QSIZE must be at least 5 with four AERs.
4. A queue disabled and created twice while one completion of its first use
   was still unread let that entry's SQ head release slots of the new queue.
   Firmware must enable an SQ again only after the host has consumed every
   completion of its previous use.

Decisions for the specification
-------------------------------

These rules were chosen while writing the models. Each is one the models
depend on, and should be stated in :doc:`interface`.

1. An AER completion waiting in the side buffer counts as outstanding for
   SQ 0, so an SQ 0 drain is reported only after its entry is built.
2. While the side buffer holds an entry, a slot freed in CQ 0 goes to the
   side buffer before any new grant to a queue bound to CQ 0.
3. At select, a back end is eligible when it has a credit, the dispatch
   register holds no command for it, and its command register is idle or
   sends beat 1, 2 or 3. The command then moves in two cycles later, on or
   after the last beat.
4. The queue granted last is not eligible at the next select, which gives
   the rule that one queue is granted at most every third cycle.
5. A head doorbell and a grant update in one cycle both take effect: the free
   count rises by the released slots less one.
6. A tag map write at a grant update goes first, and a completion in the
   return register waits one cycle.
7. A staging write in a cycle holds the staging read in that cycle. A built
   entry bypasses staging only when staging is empty and the output register
   is empty or leaves in that cycle.
8. A back end that sees ``be_link_up`` fall also drops completions that it
   has not yet delivered on the return link.
9. A CQ is drained when its free count plus its posted entries equals QSIZE
   and none of its entries is in staging or, for CQ 0, the side buffer.

Testbench cases
---------------

Each counterexample and seeded fault above gives one sequence for the
testbench (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Sequence and check
   * - admin read error
     - Ring two admin entries, answer the read with one entry and then an error Cpl. The entry received is dispatched, no further admin read goes out, and after firmware disables and enables SQ 0 admin commands flow again.
   * - AER in the side buffer during a drain
     - With one AER outstanding, fill CQ 0 with three unconsumed admin completions, complete the AER, then stop SQ 0 by a read error and disable it. The SQ 0 drain event must come only after the AER entry is written, which needs a CQ 0 head doorbell first.
   * - small admin SQ with AERs
     - Admin SQ with QSIZE 5, four AERs outstanding, then one admin command. It is fetched, dispatched and completed, and its entry reports an SQ head past the AERs.
   * - completions of a deleted SQ
     - Disable SQ 1 with completions still unread in CQ 1, drain it, and create it again only after the host has read them. Entries of the old queue carry its SQ head, and the host ignores them for the new queue.
   * - phase on wrap
     - A CQ of 2 entries wrapped at least twice. Every entry has the phase of its lap (``+test=wrap``).
   * - drain with a read open
     - Disable an SQ while a read of 4 entries is open and split, deliver the rest afterwards. The drain event comes after the last byte, and a new read of the re-created queue gets only its own data.
   * - 4 KiB boundary
     - Fetch index at 62 of a 128-entry SQ with 8 entries rung. The read asks for 2 entries (``+test=wrap``).
   * - reset with commands at the back ends
     - Reset with two commands at the back ends and a read open. No completion of those commands is accepted afterwards, credits return by pulses after ``be_link_up`` rises, and the first command after reset takes a fresh tag.
   * - AER completion with CQ 0 full
     - One AER outstanding and three unconsumed admin completions. The AER completion is held, the next admin command is not granted before it, and the AER entry is written after the first head doorbell.
   * - grant every second cycle
     - One queue with 4 valid slots and free tags, credits and CQ room. Grants are two cycles apart and never repeat a slot.
   * - link busy
     - Only one back end has credits (two or more). A second command to it starts only after the last beat of the first, with no beat lost.
   * - head doorbell at a grant
     - A CQ with one free slot, a head doorbell accepted in the cycle of a grant update. Later grants use exactly the slots released, so none waits on a free slot and none overfills the CQ.
   * - output register busy
     - ``pcie_tx_ready`` held low while two completions arrive on consecutive cycles. Both entries are written, in slot order.
   * - tag reuse
     - Two commands outstanding on two tags, a third grant waits until one completes and then uses that tag.
