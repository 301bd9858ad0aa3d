Integration notes
=================

Harrier-NQE is delivered as one flat hard block, ``nqe``, with an outline of
320.976 by 161.730 um. It has one clock, one reset and 21 SRAM macros inside.
Signals route on M2 to M7 inside the block, and M8 and M9 carry its power
grid, so chip signals must not be routed over the block. The figures below
come from the routed databases of run r29 (the frozen design) and run r31
(its coalescing-disable ECO), as each entry says, or from earlier runs where
an entry names them. The views below were built from r31's ECO database.

Pins
----

Every signal pin is on the die edge, with its own layer and position in the
generated pin-order file (``nqe_pins.txt``, one line per pin with edge, rank
along the edge, layer and centre). The order below is that file's for the r14
database, the same as for r08. Positions are in um from the die origin, and each bus runs in the
order given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order
   * - west, south to north
     - 777
     - M4 and M6, alternating
     - ``pcie_rx_valid`` (y 2.124), ``pcie_rx_ready``, ``pcie_rx_sop``,
       ``pcie_rx_eop``, ``pcie_rx_hdr[127:0]`` (2.940 to 28.688),
       ``pcie_rx_data[255:0]`` (28.908 to 80.656), ``pcie_tx_valid`` (80.892),
       ``pcie_tx_ready``, ``pcie_tx_sop``, ``pcie_tx_eop``,
       ``pcie_tx_hdr[127:0]`` (81.708 to 107.472), ``pcie_tx_data[255:0]``
       (107.676 to 159.440), ``pcie_engine_up`` (159.660)
   * - north, west to east
     - 83
     - M5
     - ``ret_valid`` (x 2.604), ``ret_ready``, ``ret_data[63:0]`` (5.052 to
       81.468), ``ret_evt_valid`` (82.716), ``ret_evt_data[15:0]`` (83.916 to
       102.108)
   * - east, south to north
     - 1,056
     - M4 and M6, alternating
     - link 7 first (y 2.076 to 21.648) and link 0 last (140.076 to 159.696),
       about 19.6 um a link, each as ``be_link_up[n]``, ``be_cmd_credit[n]``,
       ``be_cmd_sop[n]``, ``be_cmd_valid[n]``, then ``be_cmd_data`` from bit
       128n up to bit 128n + 127
   * - south, west to east
     - 36
     - M5
     - ``clk`` (x 1.500), ``rst_n`` (2.508), ``scan_mode`` (3.516),
       ``scan_en`` (4.524), then ``scan_in[n]`` and ``scan_out[n]`` about
       0.5 um apart, in steps of about 19.44 um from ``scan_in[0]`` (17.484) to
       ``scan_out[15]`` (309.516)

The back ends sit east of the block in link order, link 0 at the north end.
Supply pins are the M9 straps of the block's grid, VDD and VSS (59 M9 shapes
each in the r14 database, 15 in r08).

Clock
-----

=======================================  ==================================
Item                                     Value
=======================================  ==================================
clock port, SDC clock                    ``clk``, ``core_clk``
functional mode ``func``                 900 MHz (1.111 ns)
scan shift mode ``shift``                100 MHz (10 ns)
entry point                              ``clk`` on M5 at x 1.500 um of the
                                         south edge, the southwest corner
insertion delay from ``clk``             at most 350 ps
skew                                     at most 80 ps
uncertainty assumed in the block         33 ps setup, 8 ps hold
=======================================  ==================================

``core_clk`` is the only functional clock. The top balances its registers
against the block's clock arrival, which the Liberty models carry as the
clock tree path of ``clk``. The block's insertion at SS is over the 350 ps
limit of the project's own check, so the top must be balanced against the
figures of the database it integrates. Those of r29, the frozen database,
and of r31, its ECO database, are:

.. list-table:: Clock arrival at the registers, r29 and r31 databases, extracted parasitics
   :header-rows: 1

   * - Database, corner
     - Earliest to latest (ps)
     - Skew (ps)
   * - frozen, SS
     - 363.5 to 440.3
     - 76.8
   * - frozen, FF
     - 252.2 to 311.5
     - 59.3
   * - ECO, SS
     - 363.6 to 440.5
     - 76.9
   * - ECO, FF
     - 252.4 to 311.9
     - 59.4

These are the project's clock check on the final databases. On the frozen
database at SS the free flops arrive from 370.2 to 439.6 ps, the gated ones
from 363.5 to 440.3 ps and the SRAM clock pins from 367.7 to 415.3 ps. The
mean arrival, from which the port budgets count, was 395.4 ps at SS and
275.3 ps at FF in r29's sign-off of the frozen database.

Ports and budgets
-----------------

Port behaviour is specified in :doc:`interface`. Budgets are the time allowed
outside the block, for inputs and outputs alike, counted from the mean clock
arrival at the block's registers (395.4 ps at SS for r29). Inside the block a
path has the period less the budget and the 33 ps setup uncertainty. Inputs
have a hold budget of 0 ps from the same reference.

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
     - 1,111 to the synchronizer, asynchronous
     - reset controller

The block's own constraints model every input as driven by a BUFx4 and every
output as loaded with 4 fF. The Liberty models keep the BUFx4 on the data
inputs but have no driver on ``clk``, because ``write_timing_model`` adds the
clock port's driver to every arc and would make hold at the top look better
than it is. The back-end budget is the largest because those ports are on the
far side of the die from the clock entry.

Reset
-----

``rst_n`` is active low and may be asserted and released with no timing
relation to ``clk``, but ``clk`` must run for the reset to take effect. It
reaches only the clear pins of the reset synchronizer, within 1,111 ps of the
pin and without a hold check. The engine is in reset from the second rising
edge of ``clk`` after ``rst_n`` falls until the fourth rising edge after it
rises. ``pcie_rx_ready`` and ``ret_ready`` fall together with the internal
reset, so no transfer on ``pcie_rx`` or ``ret`` is accepted from the third
rising edge after ``rst_n`` falls. Every valid output, ``pcie_engine_up`` and
``be_link_up`` are registered and fall one edge later, at the third, and no port accepts a
transfer from then until the reset ends. The two ready outputs,
``pcie_engine_up`` and ``be_link_up`` rise together one edge after the reset
ends, at the fifth rising edge after ``rst_n`` rises, and a transfer or a
credit offered in that cycle is accepted.

A reset disables every queue and clears every credit, tag, open read and
setting. The context and MSI-X table memories keep their contents, except that
every vector is masked and its pending bit cleared. An MSI-X table write
accepted before the ready outputs fall reaches the table, while a doorbell or
return link packet accepted in the cycle before the reset acts is dropped with
the rest of the state. Firmware must create the queues again after every
reset, with their base and attributes. In mode ``shift`` and under
``scan_mode`` the flops take their reset from ``rst_n`` directly, and that path
is timed in the shift constraints.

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
  ``be_cmd_sop`` on the first, and the first beat of the next command in the
  cycle after the last beat,
- return one command credit for each cycle in which its bit of
  ``be_cmd_credit`` is high, and hold at most 15 credits,
- return credits only while ``be_link_up`` is high, and return its full count
  after it rises,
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
view used at every corner. Every figure that runs through a macro is
therefore an estimate: the block's power and IR drop, the setup and hold of
the macro paths, and the arcs of the block's Liberty models that start or end
at a macro. The behavioural models used for simulation are the project's own.

Power
-----

The block has one supply, VDD and VSS, with pins on the M9 straps of its
grid. The grid has M1 and M2 rails and straps on M5 to M9, with the M8 and M9
straps at 5.4 um (59 pin shapes a rail in r14; 21.6 um and 15 pins in r08).

On the r29 frozen database the sign-off run measured 101.15 mW at TT over the
workload test, an estimate from the fakeram views plus the specification's
added figures (23.8 mW in the table above). The kit's fakeram Liberty charges
about 1.3 pJ on every clock edge, about 2.4 mW per macro clocked every cycle.

The static IR-drop limit is shared between the levels, because the drops add.
The block's share is 2.5% per rail, counted from its M9 pins with the pins
held ideal, which is 17.5 mV at 0.7 V. The chip grid must bring the supply to
those pins within the chip's own share. On r29 the block read 1.90% (13.3 mV)
on the worse rail, within its share, as r14 did (1.90% on VDD and 1.85% on
VSS), where r08 with straps at 21.6 um read 2.74% and 2.72%. The figures rest
on the fakeram power and are estimates, and they leave 0.6 points for the
cells of an ECO.

Scan
----

=======================  ==================================================
Item                     Value
=======================  ==================================================
chains                   16, of 982 or 983 flops (r29); 985 or 986 after the ECO
ports                    ``scan_in[15:0]``, ``scan_out[15:0]`` on the south edge
shift                    mode ``shift``, 100 MHz, ``scan_en`` and ``scan_mode`` high
functional mode          ``scan_en`` and ``scan_mode`` low
=======================  ==================================================

Every flop is a scan flop except the two asynchronously reset flops in
``reset_sync``. The clock gates are transparent while ``scan_en`` is high, and
under ``scan_mode`` the internal reset follows ``rst_n``. The SRAM macros are
not on the chains.

Views
-----

``make views`` writes the views into ``build/views/`` from the routed
database named by ``VIEWS_ODB``, which is the ECO database
``build/eco/results/6_final.odb`` unless it is pointed elsewhere (the frozen
database is ``build/flow/results/asap7/nqe/base/6_final.odb``). None of them
is kept in the repository, and the target fails if any of them is missing or
empty.

=========================  =========================================================
View                       Content
=========================  =========================================================
``nqe.gds``                the database's GDS, merged with the cell and fakeram layouts
``nqe.lef``                abstract with the outline, signal pins on M4, M5 and M6,
                           supply pins on M9 and obstructions over every layer used
``nqe_ss.lib``,            timing models of the ports at SS and FF, each written in a
``nqe_ff.lib``             session with only that corner's libraries, from the
                           functional constraints without a driver on ``clk``
``nqe.v``                  Verilog netlist without fill, taps and decaps
``nqe_ss.spef``,           parasitics extracted with the kit's rules, one session a
``nqe_ff.spef``            corner (the kit has one extraction model, so the two agree)
``nqe_func.sdc``,          the block's constraints as they apply to the database, with
``nqe_shift.sdc``          the register that stands for the mean clock arrival
``nqe_pins.txt``           edge, rank, layer and centre of every signal pin
=========================  =========================================================

The models are written one corner a session because with both corners
loaded ``write_timing_model`` gives the fast model the slow corner's clock to
output, which would hide hold misses at the top. On the r08 database the netlist and the SPEF of the views equal
the flow's own ``6_final.v`` and ``6_final.spef`` (apart from the SPEF's date
line). In r31 ``make views`` built every view from the ECO database. Its
view sessions read +5.1 ps of setup and +17.5 ps of hold at SS, and
+149.3 ps and +5.7 ps at FF, and a mean clock arrival of 386.2 ps at SS
and 271.1 ps at FF, counted without a driver on ``clk``. The frozen
database's views are built with ``make views VIEWS=build/views-frozen``
and ``VIEWS_ODB`` on the frozen database.

Rebuilding
----------

=====================  =============================================================
Command                Result
=====================  =============================================================
``make final``         the frozen flow to its routed, filled database and GDS
``make eco-rtl``       the patched copy of the tree in ``build/eco/src``
``make eco``           the coalescing-disable ECO on the frozen database, into
                       ``build/eco/results`` (database, netlist, GDS, SPEF per
                       corner, and slack before and after in ``build/eco/logs``)
``make views``         the views above, from ``VIEWS_ODB``
=====================  =============================================================

``make eco`` synthesizes the patched copy with the flow's own synthesis step
and settings in ``build/eco/flow`` and pairs its flops with the routed
database's by register name. The change is written as gates on the routed
database (``flow/eco/edit.tcl``). A type 9 packet is decoded beside the
configuration registers. Each vector's count and timer registers get an AND
gate at their D pins that clears them, its pending bit an OR gate that sets
it, and each counter clock gate an OR with the vector write, so the frozen
next-state logic stays as it is. Each of the 45 new flops takes a free
clock leaf of its own and sits beside the leaf's register nearest its
vector, so that the leaf gains a pin and no branch; its output and D gate
reach the vector over data wires. Each joins a scan
chain after the nearest flop of a chain that still needs one, so that the
chains stay within one flop of each other, with a buffer at its scan input
for hold and a repeater every 60 um where that flop lies far away, and
takes the scan enable of the nearest old flop. The reset reaches the new
gates over repeaters from its driver. The patch then proves the patched database equal to the patched netlist at
every endpoint (``flow/eco/prove.tcl``), places each new gate beside the
registers it serves with every other cell locked, sizes the new cells on the
placement estimate and routes the changed nets at ``ECO_THREADS`` threads.
Each net whose global route uses M6 or M7, the clock trunk's layers, is
routed with a rule of the layer's width and the 72 nm spacing that the deck
asks beside wide wires, so that it keeps off the trunk.
After the route, cells on failing paths take their SLVT twin on the route's
own extraction (``flow/eco/swap.tcl``), set on the routed database by
``flow/eco/apply.tcl``. The detailed route starts only while more than 25 GB
of memory is available (``ECO_ROUTE_MEMORY_GB``).

The earlier substitution search and its upsize step are kept in
``flow/eco/search/``. No make target runs or sources them; they run whole at
commit 086df66.

Coalescing-disable ECO
----------------------

After sign-off, firmware will set a per-vector coalescing-disable bit with a
configuration packet (return link packet type 9, specified in
:doc:`interface`). With the bit set, the vector interrupts on every
completion, as the admin CQ always does.

The change lands as an ECO on the frozen database. Most of its new gates
lie in the coalescer's area around the MSI-X macros, beside the registers
they serve. The vector decode lies in the room kept east of the MSI-X macros
(x 47.92 to 59.92 um, y 128.38 to 160.38 um, held at 35% density since the
floorplan), and the packet decode beside the configuration registers.
The outline, the pins and the macro placement stay as they are, fewer than 2%
of the instances may change, and the same limits apply, so the chip sees no
change at the ports. The ECO has its own sign-off configuration,
``signoff/nqe_eco.toml``, with the same limits file, and the views are handed
over again from the ECO database. On r29's database the ECO passes its
sign-off (SIGNOFF PASS nqe-eco, run r31) with 1.67% of the cells changed.
