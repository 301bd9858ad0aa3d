r16: the triple-width trunk routed, and the post-route stage run to its end
===========================================================================

The flow ran from the global route of r15b (trial 5, the triple-width trunk)
to GDS in a clone of the repository: the first detailed route at commit
be876f4, the post-route stage and the final stage at commit 3eb005b (10 ps
of setup margin and 10% of slew and capacitance margin in the repair).
Synthesis to placement are r14's, whose stage inputs are unchanged. The
clock tree and global route are r15b's, built at commit 5c058ef; the stage
hashes of the tree and the global route were written again by hand, since
the later changes to their inputs were a comment in ``flow/clock_tree.tcl``
and the detailed route's pass bound in ``flow/config_route.mk``. The whole
``signoff run --record`` then ran on the result. Detailed routes ran at the
flow's 12 threads.

First detailed route
--------------------

``DETAILED_ROUTE_END_ITERATION = 1`` gives two passes (0 and 1), not one
as ``flow/config_route.mk`` says: 47,226 and then 8,999 markers, in 44.2
minutes of routing (pin access 6.9 minutes), with a peak of 21.5 GB. r14's
route, whose trunk carried double width on every layer, peaked at 43.0 GB
and took 37.4 minutes for its first pass against 22.9 here. The route stage
took 54 minutes in all.

A trial that ran the router on r14's repaired database with jemalloc in
place of the C library's allocator, 2 threads and a 9 GB memory cap, was
killed by the cap before 10% of its first pass: the router's memory there
is its data, not the allocator's waste.

Extraction and the clock tree
-----------------------------

On the SPEF of the first route, the repair session read setup -67.6 ps at SS
(805 endpoints, TNS -12.66 ns), hold -18.9 ps (30 endpoints) and 177 slew
violations. Timed in the extraction session itself, straight after
``extract_parasitics``, the same design read +75.6 ps of setup; the cause was
not traced, and the stage now takes its figures from the SPEF read back
(commit 1f85882).

The project's clock check on the first route (``scripts/check_clock.tcl``,
extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Free, gated, macro sinks (ps)
   * - SS
     - 434.8
     - 57.9
     - 376.9 to 434.8, 377.9 to 432.8, 378.7 to 410.9
   * - FF
     - 301.9
     - 38.6
     -

The trunk stages take 25.8, 28.2 and 41.7 ps at SS; the root's net, which
joins the two first H-tree nodes 160 um apart at the default width, takes
77.6 ps, with 157.7 ps of slew at its loads; every sink passes through it.
The next levels take 40.2 and 30.9 ps, the three after them about 23.5 ps
each, and the region driver and the leaf 51.8 and 62.2 ps on the latest
path. A trial with the trunk's
rule on the H-tree's first three levels is recorded below (r17).

Picture of the tree on r16's final route: ``r16_clock_tree.png``, drawn by
``scripts/layout_picture.tcl`` with ``PICTURE_CLOCK`` set (same colours as
r14's). The layout picture in the README is r16's ``5_route.odb``.

Repair
------

The clock step listed 31 leaf drivers with 407 flop clock pins over 57 ps at
TT (worst 72.5 ps); all 31 got a larger cell. ``repair_design`` inserted 146
buffers on 132 nets and resized 10 cells. Setup repair took 1,124 endpoints
under the 10 ps margin to +9.9 ps in 22.7 minutes: 689 cells resized (600 to
another threshold voltage, 89 up), pins swapped on 47, 3 cells cloned, no
buffer. Hold repair took 426 endpoints to +10.0 ps with 74 buffers in 2.7
minutes. In all 556 cells were added and 662 resized, none moved, and 2,897
nets changed; the wires of all 93,708 routed signal nets were removed.

The log shows ``EST-0027 no estimated parasitics. Using wire load models.``
at each repair command: the nets that the repair changed were timed without
their wires. That is why the figures after routing below are so far from the
repair's.

Whole route after repair
------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 47,666
     - 20.9
   * - 1
     - 8,802
     - 20.6
   * - 2
     - 7,096
     - 15.3
   * - 3
     - 317
     - 6.4
   * - 4
     - 17
     - 1.5
   * - 5 to 7
     - 2, 2, 0
     - 0.9

The route converged to no marker after eight passes, in 65.7 minutes of
routing (pin access 9.0), with a peak of 21.2 GB: 1,054,924 um of wire and
1,243,622 vias. There was no DRT-1231 stop. The post-route stage took 1 hour
58 minutes, and the final stage 9.6 minutes.

After the route
---------------

.. list-table:: r16, extracted after repair and route (sign-off and the stage agree)
   :header-rows: 1

   * - Check
     - Before repair (first route)
     - After repair and route
   * - setup, func, SS
     - -67.6 ps, 805 endpoints
     - -82.3 ps, 518 endpoints, 10.15 ns in all
   * - output setup, func, SS
     -
     - -45.6 ps, 8 outputs, worst ``pcie_engine_up``
   * - hold
     - -18.9 ps, 30 endpoints
     - passes at every corner in sign-off
   * - data slew, SS
     - 177 violations
     - 120 pins, worst 649 ps at ``place18648/A``
   * - capacitance, SS
     -
     - 3 pins, worst 27.9 fF at ``wire24355/Y`` (limit 23.04)
   * - clock slew at TT (stage's reading)
     - 72.5 ps, 407 pins
     - 60.6 ps, 50 pins over 57 ps behind 8 drivers, 6 of them not enlarged
   * - router markers
     - 8,999 (two passes)
     - 0

The worst setup paths run from the reset synchronizer's last stage through a
string of weak buffers to clock-gate enables: BUFx2 stages of 102 to 123 ps
each and an HB1xp67 of 198 ps, which ``repair_design`` had inserted as a wire
repeater on a net it saw without its wire. The third runs from the input
``be_cmd_credit[4]`` through the hold buffer ``hold24552`` (HB4xp67, 159.6 ps
at SS). The capacitance and worst slew misses sit at the same new buffers.

Fixes, for the next run (r18): the repair now strips the wires first, reads
the SPEF and sets the resizer's estimate source to placement, so that the
nets it changes carry estimated wires (commit e01f244). Setting the source
to the global route with the wires in place failed (EST-0104, inconsistent
parasitics state), and the global-route source failed on nets whose guides
reach only some pins (RSZ-0074). On r16's first route the new order found the
same 132 slew violations and left 16 after ``repair_design`` (22 before). The
clock leaf threshold drops from 57 to 52 ps.

r17: the trunk's rule on the H-tree's first three levels
--------------------------------------------------------

A trial in a work folder of its own gave the H-tree's levels 0 to 2 (nets of
160, 80 and 40 um between their loads) the trunk's rule, triple width and
double spacing on M6 and M7, and rebuilt the tree and the global route from
r14's placement (the change is not committed). The global route needed its
extra iterations and ended without overflow. The project's clock check on
the global route, before the flow's repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Earliest sink (ps)
   * - SS, r17
     - 431.0
     - 110.8
     - 320.2
   * - FF, r17
     - 295.7
     - 89.3
     -
   * - SS, r15b (trunk rule alone)
     - 431.9
     - 54.8
     -

The root's net now takes 43.1 ps at SS, against 77.6 ps on r16's extracted
route, and the earliest sinks arrive about 55 ps sooner. The latest sink did
not move: on its path a level-6 buffer drives 14 loads with 112.6 ps of slew
(67.3 ps for the stage). The stage-by-stage balance sizes every stage on the
M5 estimate, which does not see the rule, so the faster upper levels only
spread the arrivals. The trial is not adopted; a balance on the global
route's parasitics would be needed to turn the faster upper levels into a
lower insertion.

Sign-off
--------

``signoff run signoff/nqe.toml --record -j 7`` ran on r16's ``6_final``
with the pending rows of r15, in 61 minutes, and wrote its figures to
``runs/signoff.csv``. Then ``make -k own-checks`` ran on the same database.

.. code-block:: text

   SIGNOFF FAIL nqe (not signed off): 22 passed; failed: routing; open: drc,
   slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r16
   * - setup, func, SS
     - -69.3 ps, 755 endpoints
     - -82.3 ps, 518 endpoints, 10.15 ns in all
   * - output setup, func, SS
     - -27.1 ps, 38 ``be_cmd_data`` ports
     - -45.6 ps, 8 outputs, worst ``pcie_engine_up``
   * - hold
     - -17.1 ps at FF, 35 endpoints
     - +0.4 ps, passes at every corner
   * - data slew, SS
     - 391 ps, 252 pins
     - 649 ps, 120 pins
   * - capacitance, SS
     - passes
     - 27.9 fF against 23.04, 3 pins
   * - clock slew, TT
     - 72.3 ps, 198 pins
     - 60.634 ps, 6 pins
   * - router markers
     - 24, all on the trunk nets
     - 0 (the check failed only on its stale pending row)
   * - DRC (113 of 561 windows)
     - 27 markers
     - 1 marker, V1.S.2 at (297.00, 49.58)
   * - static drop, LVS, equiv, gatesim, coverage, mutants, bench
     - pass
     - pass
   * - clock insertion, own check, SS (extracted)
     - 440.0 ps, skew 74.1 ps
     - 436.4 ps, skew 70.0 ps
   * - clock insertion, own check, FF (extracted)
     - 315.5 ps, skew 60.0 ps
     - 303.4 ps, skew 41.7 ps
   * - SLVT share, scan shift, reset check (own checks)
     - pass
     - pass: 1.9% SLVT, 16 chains of 982 or 983 flops, 0 of 10 outputs unknown

The triple-width trunk on M6 and M7 routed without a marker, and the DRC
markers at its buffers are gone. The ``routing`` check failed only because
``signoff/pending`` still held r14's row, which is now removed. Power over
the workload is 100.83 mW (estimate, fakeram views).
