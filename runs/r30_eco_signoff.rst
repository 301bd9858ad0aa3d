r30: the coalescing-disable ECO on r29's database, new flops at their clock leaves
===================================================================================

r29's third ECO edit (commit 15f6c29) failed its sign-off on two checks only:
clock slew at TT (76.099 ps against 60 ps, 70 pins on three leaves and five
new flops) and 4 M6 spacing markers between a new scan wire and the clock
trunk. r30 is the fourth edit, commit 03187a6, on r29's frozen database,
which did not change.

What the data showed
--------------------

A query of the third edit's database (a scratch OpenROAD session, not
committed) gave each new flop's leaf, the leaf's driver and the flop's
distance from it. The 70 pins over the limit were all the sinks of three
leaves, ``nqe_clock_free_99_net``, ``_82_`` and ``_86_``, whose new flops
lay 60.9, 55.9 and 42.6 um from the leaf drivers, and five new flops on
other leaves 28.5 to 45.7 um from theirs. The third edit chose each leaf by
its driver's distance from the vector and put the flop at the vector's
registers, so a leaf took a new branch as long as that distance. The
vectors' count and timer registers sit on gated leaves; the nearest
registers of free leaves lie 2.1 to 18.3 um from each vector's centre.

The trunk's wire at the markers runs on M6 at y 106.320 um, 96 nm wide,
from x 87.824 to 102.352 um. ``eco_net_105`` ran on the tracks at y
106.192 and 106.448 um beside it, switching tracks every 4 to 8 um, 64 nm
from the trunk's edge, where the layer's spacing table asks 72 nm beside a
wire wider than 33 nm. The ECO's router reported 0 markers, and the trunk's
own rule already had 72 nm spacing.

The change
----------

- ``flow/eco/edit.tcl``: each new flop takes a free clock leaf of its clock
  source, one new flop on a leaf, and sits beside the leaf's register
  nearest its vector. Pairs of flop and leaf are taken nearest first. The
  flop's output and its D gate reach the vector over data wires. The
  patch's log: ``new flops beside a register of their clock leaf, 56.9 um
  from their vector at most``.
- ``flow/eco/route.tcl``: each net that the ECO routes and whose global
  route uses M6 or M7 (176 of 2,844) takes a rule ``eco_trunk_spacing`` of
  the layer's width with the table's wide-wire spacing, 72 nm, on M6 and
  M7, and a spacing of 0 (the layer's own rules) elsewhere. The first
  attempt gave the rule to all 2,844 nets to route: its first pass left
  7,295 markers and its second ran about eight times slower than r29's, so
  it was stopped after 30 minutes. An attempt before it read the spacing at
  33 nm of width, where the database returns the narrow 32 nm; it was
  stopped at the start of the route once its log showed that.

Results
-------

``make eco-signoff`` from commit 03187a6 (the patch then the route, the
swaps, the reports, ``signoff run signoff/nqe_eco.toml --record`` and the
project's checks):

.. code-block:: text

   eco: new flops beside a register of their clock leaf, 56.9 um from their vector at most
   eco: new flops stitched into chains 309.3 um from their neighbour at most, 152 scan repeaters
   eco: 1549 cells added (45 for the new flops, 1504 for substitutions, 0 for 0 copied endpoints), 0 cells removed
   eco: prove: 21064 of 21064 endpoints proven equal, 0 differ or are undecided
   eco: 176 nets to route on M6 or M7 take rule eco_trunk_spacing (M6 72 nm, M7 72 nm)
   eco: 0 router markers left
   eco: swap: setup -11.7 ps, TNS -163.4 ps, hold 17.5 ps at SS on the extraction; 299 frozen cells may still change
   eco: swap: 1 new and 60 frozen cells to SLVT; setup 2.5 ps, TNS 0.0 ps, hold 17.5 ps at SS
   eco: cells added 1549, removed 0, resized 60, moved 0, of 94800 (1.70%)

That sign-off failed only on the two pending rows of r29, which it found
nothing to hold (``nothing fails under the pending row nqe-eco:routing:
remove the row``, and the same for ``nqe-eco:clocks``): clock slew at TT
read 56.83 ps with no pin over 60 ps, and routing had 0 violations. The
rows were removed and the whole sign-off ran again.

``signoff run signoff/nqe_eco.toml --record`` took 23.1 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 400 s
   PASS  slack        42 of 42 items passed, 409 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  clocks       10 of 10 items passed, 1382 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nqe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 105 figures equal the first run's, apart from the RTL simulation's
time: the database did not change between them.

The release run, ``signoff run signoff/nqe_eco.toml --release`` with its
own ``--out``, then passed too: SIGNOFF PASS nqe-eco, 30 passed, the record
check's 22 items among them, in 26 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29, third edit
     - r30, fourth edit
   * - cells added, changed in all (sign-off's count)
     - 1,561, 1.69%
     - 1,549, 1.67%
   * - setup at SS (ps)
     - +7.8
     - +2.5 (+107.9 at TT, +149.3 at FF)
   * - hold at FF (ps)
     - +5.7
     - +5.7 (+17.5 at SS, +12.6 at TT)
   * - clock slew at TT (ps), pins over 60 ps
     - 76.099, 70
     - 56.83, 0
   * - routing markers (sign-off)
     - 4 (M6, beside the trunk)
     - 0
   * - port register skew at SS (ps)
     - 31.9
     - 32.3
   * - power (estimate)
     - 101.38 mW
     - 101.27 mW

The project's checks on the fourth edit's database: SLVT 3.7% of 96,328
cells; clock insertion 440.5 ps at SS (fails, the listed miss) with 76.9 ps
of skew, earliest sink 363.6 ps; 311.9 and 59.4 ps at FF; 16 chains of 985
or 986 flops that each shift; the four-state reset check passes on its
netlist.

``make views`` built every view from this database in 9 minutes. Its view
sessions read +5.1 ps of setup and +17.5 ps of hold at SS, +149.3 ps and
+5.7 ps at FF, and a mean clock arrival of 386.2 ps at SS and 271.1 ps at
FF, counted without a driver on ``clk``.

.. image:: r30_eco_layout.png
   :alt: the ECO database, new cells in magenta among the coalescer's registers at the top left

The picture is ``scripts/layout_picture.tcl`` on the fourth edit's
database with ``PICTURE_SNAPSHOT`` set to ``build/eco/results/0_cells.txt``:
the new cells are magenta, most of them among the coalescer's registers at
the top left, around the MSI-X macros.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - ECO patch with its proof
     - 4
   * - ECO route (pin access 5.5, detailed route 27.6)
     - 34
   * - swaps, GDS and reports
     - 9
   * - ECO sign-off and checks, first run
     - 24, 3
   * - ECO sign-off, second run; release run
     - 23.1; 26

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 568966b, with an empty HOME and
nothing else running: 7 passed, 0 failed in 646 s (the flow to global
placement 581 s, the checks on the placed database 65 s, the function
checks 190 s beside the flow).

What was not run
----------------

- The frozen database's sign-off: neither the database nor its
  configuration changed after r29's SIGNOFF PASS nqe and release run.

- One ``make signoff`` from a clean checkout: r29's frozen database comes
  from r28's stage results, which had two hand steps, and the trim and
  final stages run on them.

The wrong worst-slack figures after swapMaster
----------------------------------------------

A scratch session (not committed) loaded r29's trim input,
``5_6_swap.odb`` with ``5_6_swapped.spef``, at both corners as the flow
does, and ran the trim loop of ``flow/clock_trim.tcl`` on it:

.. code-block:: text

   before: setup 3.8 (slow 3.8 fast 159.8) tns 0.0 hold 6.1 viol 0
   trim: 31 clock cells to SLVT, 0 kept for timing; skew 80.7 ps, 381.6 to 462.3 ps
   after trim: setup -1267.9 (slow -1267.9 fast -934.0) tns -1391953.2 hold 5.9 viol 0
   after delays_invalid: setup 3.8 (slow 3.8 fast 159.8) tns 0.0 hold 5.9 viol 0

``report_checks`` in the same session, before ``sta::delays_invalid``,
read +3.75 ps at ``be_cmd_data[786]``. Three clock buffers swapped alone
left the figure right. So the session's incremental update leaves its
worst-slack figures stale after the trim's 31 swaps; a full recompute
gives the right ones. The trim chooses by pin slacks and by the worst hold
slack, which read 5.9 ps both ways here; the fix stage's swaps come from
path searches, while its round loop reads the worst setup figure; each
stage extracts again after its swaps.
