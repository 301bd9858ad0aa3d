r27: one make signoff from a clean checkout, and the release runs
=================================================================

``make signoff`` ran once from a fresh clone of commit 086df66 with an empty
build folder, on one machine with 15 cores and 48 GB, at the flow's pinned
thread counts (8 for the stages, 12 for the detailed routes, 8 for the
ECO). Nothing was run by hand inside it. The frozen design's release run,
``signoff run signoff/nqe.toml --release``, started once the record of the
frozen design was written. The ECO's release run started 9 minutes before
the ECO's record run ended; that record run wrote the same nqe-eco figures
that ``runs/signoff.csv`` already held from r26 (the file did not change),
so the release run compared its figures with the same rows either way. Both
release runs used the clone's build folder, each with its own ``--out``.

Commit 086df66 differs from r23's commit f141ea4 in the ECO's scripts and
patch, the layout picture script, the documents, the records and the pending
rows, and in one setting of the frozen flow: the closure stage runs two rounds instead of three
(``CLOSURE_ROUNDS``), since r21's third round stopped on RSZ-0074 after 35
minutes and its result was never kept.

Stage times
-----------

The times are from the time stamps of the stage files and of the log lines.
The machine is faster than the one of the earlier runs: most stages took
half to two thirds of their earlier time. A rehearsal of CI (below) ran
beside synthesis, floorplan and placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27 (minutes)
     - earlier run (minutes)
   * - synthesis
     - 3.5
     - 6.3 (r14)
   * - floorplan
     - 1.3
     - 2.2 (r14)
   * - placement with its setup repair
     - 9.3
     - 15.9 (r14)
   * - clock tree
     - 14.2
     - 24.2 (r14)
   * - global route with its repair
     - 23.0
     - 39.3 (r14)
   * - first detailed route (passes 0 and 1) and fill
     - 23.0
     - 21 (r20)
   * - synthesis to the first route, in all
     - 74.1
     - 125 (r21)
   * - closure round 1 (extraction, repair, route of 3,875 nets)
     - 44.6
     - 92 (r21)
   * - closure round 2 (route stopped once on DRT-1231, clean on its retry)
     - 34.4
     - 66 (r21)
   * - closure result (extraction and clock check)
     - 3.4
     -
   * - fix stage
     - 20.2
     - 37 (r23)
   * - final stage (fill, report, GDS)
     - 5.9
     - 30, beside an ECO trial (r23)
   * - frozen design, synthesis to GDS
     - 182.5
     -
   * - frozen sign-off, ``signoff run signoff/nqe.toml --record``
     - 28.0
     - 48 to 64 (r23)
   * - the project's checks on the frozen database
     - 5
     -
   * - ECO, from the frozen GDS to its own GDS and SPEF
     - 82.4
     - about 120 (r25, r26)
   * - ECO sign-off, ``signoff run signoff/nqe_eco.toml --record``, and its checks
     - 30.6, and 8 for the checks
     - 59 (r26)
   * - ``make signoff`` in all
     - 303.7 (5 hours 4 minutes)
     -
   * - ``signoff run signoff/nqe.toml --release`` (beside the ECO)
     - 35.2
     - 73 (r23)
   * - ``signoff run signoff/nqe_eco.toml --release``
     - 27.9
     -

``make signoff`` ended with status 2 at 00:15 after 303.7 minutes, since
the project's clock check fails on insertion at SS (the listed miss) on both
databases and the ECO's sign-off is not a pass. Its last step, which prints
the end of both logs, stopped on ``tail -5`` with two files, which this
machine's ``tail`` refuses; the recipe now gives ``tail -n 5``.

The frozen design
-----------------

Every figure that the flow prints repeated r21 and r23: the first route's
extraction read setup -67.6 ps on 805 endpoints, the closure rounds added
582 and 33 cells and resized 1,176 and 75, the fix stage mended the same
three nets, and its extraction read +5.0 ps.

.. code-block:: text

   post_route: round 1 input setup -67.6 ps TNS -12656.8 ps on 805 endpoints, hold -18.9 ps TNS -151.3 ps on 30 endpoints, slew 177, cap 0
   closure: round 1 cells 582 added, 0 removed, 1176 resized, 0 moved
   closure: round 2 cells 33 added, 0 removed, 75 resized, 0 moved
   fix: 1 drivers enlarged, 2 nets parted behind 9 buffers
   post_route: after fix setup 5.0 ps TNS 0.0 ps on 0 endpoints, hold 9.3 ps TNS 0.0 ps on 0 endpoints, slew 0, cap 0

The sign-off's record wrote the same 19 figures as r23 to
``runs/signoff.csv`` (the file did not change), and the release run
compared its figures with that record:

.. code-block:: text

   SIGNOFF PASS nqe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   (release)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's location. The
project's checks on the same database: utilization 54.4% of the core at the
floorplan, SLVT 2.5% of 93,820 cells, clock insertion 441.0 ps at SS (fails,
limit 350 ps, the listed miss) with 71.7 ps of skew, 307.5 and 43.2 ps at
FF, 16 chains of 982 or 983 flops that each shift a 64-bit pattern, no
control output unknown in or after reset, and the floorplan rules
(``make check-floorplan`` on ``3_place.odb``, run by hand after the chain).

The ECO
-------

The ECO ran beside the frozen design's sign-off, as ``make signoff`` starts
it, and repeated r25 and r26 figure for figure.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - synthesis of the patched copy and the input report at SS
     - 7.2
     - setup +5.0 ps, hold +26.1 ps at SS on the frozen database
   * - patch, attempt 1
     - 13.1
     - 779 endpoints differ, 45 flops added; endpoints left by the proof,
       with counterexamples
   * - patch, attempt 2
     - 13.1
     - proven equal at every endpoint; 695 cells added, 77 removed, 800
       resized (1.68%); -46.6 ps at SS on the placement estimate
   * - detailed route of 1,483 nets at 8 threads, fill
     - 34.4
     - 0 router markers (32.5 minutes in the router, 20.2 GB at its peak)
   * - swap rounds on the route's extraction, apply
     - 11.3
     - setup -223.3 to -67.6 ps, TNS -6,087.0 ps; 695 added, 77 removed,
       1,057 resized (1.95% by the patch's count)
   * - reports at SS and FF, GDS and SPEF
     - 3.1
     -

.. code-block:: text

   OPEN  electrical   3 of 13 items passed
         fail slew/func/SS: 1167 pins over; worst eco_116353_/A 0.7684 ns (at most 0.32)
         fail capacitance/func/TT: 1 pins over; worst place16251/Y 94.71 fF (at most 92.16)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.067588 ns (at least 0), u_config.context_queue[1]$_DFFE_PP_/QN to
         u_coalescer.vector[19].count[1]$_SDFFE_PP0P_/D; 389 of 35005 endpoints miss, by 6.087 ns in all
   OPEN  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M6: 23, _001460_ and nqe_clock_trunk_2_net at 110.712 112.704 um, ...
         fail rules/Metal_Spacing/M7: 1, _008529_ and nqe_clock_trunk_2_net at 98.688 112.538 um
   SIGNOFF OPEN nqe-eco (not signed off): 25 passed; open: routing, slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   (release)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL nqe-eco (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults

The project's checks on the ECO database, as ``make signoff`` runs them:
SLVT 3.9% of 94,438 cells, clock insertion 443.0 ps at SS (fails, the listed
miss) with 62.7 ps of skew, 310.7 and 40.8 ps at FF, 16 chains of 985 or 986
flops that each shift a 64-bit pattern, and no control output unknown in or
after reset.

The three groups that miss are on their pending rows, so the record run's
verdict is SIGNOFF OPEN; the release run admits nothing open and fails.

``make views`` built every view from the ECO database in 5.0 minutes at two
jobs, and ``make views VIEWS=build/views-frozen`` with ``VIEWS_ODB`` on the
frozen database built the signed-off set in 5.3 minutes.

What the new cells read
-----------------------

A scratch query on the ECO database (openroad, not part of the flow) listed
the nets with pins over the slew limit at SS from ``report_check_types
-max_slew -violators`` and, for every net driven by a frozen cell, the new
cells among its loads, against the list of cells before the patch
(``build/eco/results/0_cells.txt``).

- 788 frozen nets have a new load. Their drivers: 277 gates, 156 coalescer
  timer flops, 126 coalescer count flops, 105 ``u_sq_state.bound_count``
  flops, 48 placement buffers and a few other registers.
- The query counted 182 nets with pins over the limit. The worst are
  ``net16240`` (BUFx3, 38 frozen and 30 new loads over 101.5 x 86.4 um,
  768.5 ps) and ``net18377`` (BUFx2, 14 frozen and 23 new loads, 484.9 ps).
- Most of the rest are nets of ``u_sq_state.bound_count`` flops, SDFHx1,
  the largest scan flop the flow allows: 8 to 10 frozen loads near the flop
  and one new AND4 in the room, over 60 to 107 um.

A buffer in the room would sit at the far end of those wires and leave
them on the frozen drivers, and the flops cannot take a larger drive. The
779 endpoints that the change alters are mostly the count and timer
registers of the vectors, and the new cells read those registers' own bits,
which points to their next state being built again in the room. A clear
term at those registers, with one net a vector out of the room, has not
been tried.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 086df66, with an empty HOME, while
the chain above ran its first stages: 6 passed, 0 failed in 745 s. The
flow's synthesis, floorplan and global placement took 661 s of it; the
function checks beside it took 192 s (mutants 191 s). The last landed CI
took 1,920 s on the machine of r26.
A second rehearsal, on commit 73ff0a1 beside the ECO's release run, also
passed in 745 s (the flow 669 s, the function checks 196 s).
