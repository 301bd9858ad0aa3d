Integration notes
=================

Harrier-NQE is delivered as one flat hard block, ``nqe``, with a planned
outline of 298.62 by 150.39 um. It has one clock, one reset and 21 SRAM
macros inside. Signals route on M2 to M7 inside the block, and M8 and M9
carry its power grid, so chip signals must not be routed over the block. The
outline, pin positions and measured figures of the signed-off database are
recorded in ``runs/`` and replace the planned ones given here and in
:doc:`plan`.

Ports and budgets
-----------------

Port behaviour is specified in :doc:`interface`, and the pin order on each
edge is given in :doc:`plan` (Pins). Budgets are the time allowed outside the
block, for inputs and outputs alike, counted from the mean clock arrival at
the block's registers. Every input is modelled as driven by a BUFx4 and every
output as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget (ps)
     - Neighbour
   * - ``pcie_rx_*``, ``pcie_tx_*``, ``pcie_engine_up``
     - west
     - 450
     - PCIe transaction layer
   * - ``be_cmd_*``, ``be_link_up``
     - east
     - 610
     - flash back ends 0 to 7
   * - ``ret_valid``, ``ret_ready``, ``ret_data``, ``ret_evt_*``
     - north
     - 555
     - back ends and firmware
   * - ``scan_*``
     - south
     - 278 (25% of the period)
     - test controller
   * - ``clk``
     - south, at the southwest corner
     - clock
     - PHY PLL
   * - ``rst_n``
     - south
     - asynchronous
     - reset controller

The back ends sit east of the block in link order, link 0 at the north end.
The back-end budget is the largest because those ports are on the far side
of the die from the clock entry.

Clock
-----

=======================================  ==============================
Item                                     Value
=======================================  ==============================
clock port, SDC clock                    ``clk``, ``core_clk``
functional mode ``func``                 900 MHz (1.111 ns)
scan shift mode ``shift``                100 MHz (10 ns)
entry point                              south edge at the southwest corner
insertion delay from ``clk``             at most 350 ps, planned 310 ps
skew                                     at most 80 ps
uncertainty assumed in the block         33 ps setup, 8 ps hold
=======================================  ==============================

``core_clk`` is the only functional clock. The block's insertion delay is
given so that the chip can balance the neighbours' registers against it, and
the delivered Liberty model carries the measured value.

Reset
-----

``rst_n`` is active low and may be asserted and released with no timing
relation to ``clk``, but ``clk`` must run for the reset to take effect. The
engine is in reset from the second rising edge of ``clk`` after ``rst_n``
falls until the fourth rising edge after it rises. In reset every valid
output, both ready outputs, ``pcie_engine_up`` and ``be_link_up`` are low.
The two ready outputs, ``pcie_engine_up`` and ``be_link_up`` rise together
when reset ends, and a transfer offered in that cycle is accepted.

A reset disables every queue and clears every credit, tag, open read and
setting. The context and MSI-X table memories keep their contents, except that
every vector is masked and its pending bit cleared. Firmware must re-create
the queues.

Transaction layer
-----------------

The PCIe transaction layer must:

- pass to the engine only memory writes that hit the engine's range of BAR0
  and the completions of the engine's own reads,
- deliver inbound writes as one-dword packets with byte enables ``Fh``,
- split a read completion only at 64-byte boundaries, deliver the parts of
  one request in address order, and never interleave packets beat by beat,
- report a failed or timed-out read as one completion without data and with a
  non-zero status,
- return each completion with the tag of its request, which the engine sets to
  the submission queue number,
- forward outbound packets as they are,
- when ``pcie_engine_up`` falls, discard every read the engine has
  outstanding, the later completions of those reads and the rest of any packet
  it was delivering.

Back ends
---------

Each back-end link has no ready. A back end must:

- take a command as four beats of 128 bits on consecutive cycles, with
  ``be_cmd_sop`` on the first,
- return one command credit per one-cycle pulse of ``be_cmd_credit``, and hold
  at most 15 credits,
- return credits only while ``be_link_up`` is high, and return its full count
  by pulses after it rises,
- when ``be_link_up`` falls, drop any partial command and every command it
  holds,
- return each command's completion on the return link as a type 1 packet with
  the command's tag.

The rate in :doc:`plan` (Rate) assumes that a back end returns a credit when
it takes a command off its link, not when the command completes.

Firmware
--------

Firmware configures the engine through the return link as specified in
:doc:`interface` (Return link packets) and reads its events on ``ret_evt``.
It must bind SQ 0 to CQ 0, keep at most four Asynchronous Event Requests
outstanding, change DSTRD only while every queue is disabled, and re-create
the queues after every reset.

The protocol model (:doc:`protocol_model`) adds three rules for firmware and
the host. A read error stops a queue, SQ 0 included, until firmware disables
and re-enables it. The admin SQ must hold at least two more entries than the
Asynchronous Event Requests outstanding (QSIZE of 5 or more with four),
because the host learns the SQ head only from completion entries. The host
must consume every completion of a queue's earlier use before firmware enables
that queue again.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Size (um)
     - Added power (mW)
   * - ``u_bank_0_lo`` to ``u_bank_3_hi``
     - fakeram7_64x256
     - 8
     - 33.250 x 46.800
     - 2.0 each, 16.0
   * - ``u_tag_map``
     - fakeram7_256x32
     - 1
     - 8.360 x 42.000
     - 0.6
   * - ``u_staging_0`` and ``u_staging_1``
     - fakeram7_128x64
     - 2
     - 16.720 x 21.600
     - 0.6 each, 1.2
   * - ``u_sq_ctx_0`` to ``u_sq_ctx_2``, ``u_cq_ctx_0`` to ``u_cq_ctx_2``, ``u_msix_0`` to ``u_msix_3``
     - fakeram7_64x28
     - 10
     - 14.630 x 6.000
     - 0.6 each, 6.0
   * - total
     -
     - 21
     -
     - 23.8

The macros are the kit's fakeram, which has an abstract view and one Liberty
view used at every corner. Timing and power through the macros are therefore
estimates. The behavioural models used for simulation are the project's own.

Power
-----

The block has one supply, VDD and VSS, with pins on the M9 straps of its
grid at a 21.6 um pitch. The grid has M1 and M2 rails and straps on M5 to M9.

The power figures added for the macros are the specification's, 2.0 mW for
each 64x256 macro and 0.6 mW for each smaller one, 23.8 mW in all. They are
added to the macros' Liberty power, which already charges about 1.3 pJ on
every clock edge, about 2.4 mW per macro clocked every cycle at 900 MHz. The
block's total power at the workload's activity is measured in the sign-off run
and recorded in ``runs/``.

Static IR drop inside the block is held to 2.5% per rail, measured from the
block's M9 pins. The chip grid's drop to those pins adds to it, so the chip
must budget its own share on top.

Scan
----

=======================  ==================================================
Item                     Value
=======================  ==================================================
chains                   16, balanced within one flop
chain length             about 1,000 flops (estimate, measured after stitching)
ports                    ``scan_in[15:0]``, ``scan_out[15:0]`` on the south edge
shift                    mode ``shift``, 100 MHz, ``scan_en`` and ``scan_mode`` high
functional mode          ``scan_en`` and ``scan_mode`` low
=======================  ==================================================

Every flop is a scan flop except the two asynchronously reset flops in
``reset_sync``. The clock gates are transparent while ``scan_en``
is high, and under ``scan_mode`` the internal reset follows ``rst_n``. The
SRAM macros are not on the chains.

Views
-----

The Makefile builds the views from a clean checkout. None of them is kept in
the repository.

=============  ===============================================================
View           Content
=============  ===============================================================
GDS            the routed block, merged with the cell and fakeram layouts
LEF            abstract with the outline, signal pins on M4, M5 and M6, supply
               pins on M9 and obstructions over the routed area
Liberty        timing model of the ports at the slow and fast corners, with the
               block's clock insertion
netlist        Verilog of the routed block
SPEF           parasitics extracted from the routed block
SDC            ``constraints/nqe_func.sdc`` and ``constraints/nqe_shift.sdc``
=============  ===============================================================

The pin order is in :doc:`plan`, and the run records, with the figures of
each decisive run, are in ``runs/``. Timing in the Liberty model rests in part
on the fakeram Liberty and is an estimate for the macro paths.

Coalescing-disable ECO
----------------------

After sign-off, firmware will set a per-vector coalescing-disable bit with a
configuration packet. With the bit set, the vector interrupts on every
completion, as the admin CQ always does. Return link packet type 9 is
reserved for it. Until the change lands, a type 9 packet is dropped and
reported as an invalid packet (event code 8).

The change lands as an ECO on the signed-off database, in the low-density
area kept east of the MSI-X macros. The outline, the pins and the macro
placement stay as they are, fewer than 2% of the instances change, and the
same limits apply, so the chip sees no change at the ports. The ECO has its
own sign-off configuration, ``signoff/nqe_eco.toml``, with the same limits
file, and the views are handed over again from the ECO database. The fields
of the type 9 packet are specified in :doc:`interface` with the ECO.
