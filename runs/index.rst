Runs
====

Each run that decided something has a record beside this table.
``signoff.csv`` holds the figures of the last whole sign-off run, written by
``signoff run --record``. Area is the
placed design area with macros, as the flow reports it. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 33 ps setup
uncertainty unless a record says otherwise. Figures that rest on the fakeram
views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - synthesis, QUEUE_PAIRS = 64
     -
     -
     -
     -
     -
     - 112,441
     - 28,242
     - :doc:`r01_trial_synthesis`
   * - r02
     - synthesis, QUEUE_PAIRS = 40
     -
     -
     -
     -
     -
     - 84,100
     - 24,695
     - :doc:`r01_trial_synthesis`
   * - r03
     - RTL workload at 40, 44 and 48 queue pairs
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r03_rate_and_queue_pairs`
   * - r04
     - placement and setup repair, first RTL
     - -7.7
     - -156.7
     -
     -
     -
     - 93,264
     - 27,717
     - :doc:`r04_first_placement`
   * - r05
     - placement and setup repair
     - +4.7
     - 0
     -
     -
     -
     - 90,541
     - 27,741
     - :doc:`r05_placement`
   * - r06
     - bench and mutants on the RTL
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r06_function_checks`
   * - r07
     - clock tree and global route; detailed route not finished
     - -338.4
     - -227,610
     - -153.0
     - 0
     - 48,156 after pass 1
     - 92,086
     - 27,958
     - :doc:`r07_first_full_pass`
   * - r08
     - detailed route, GDS and the whole sign-off run, first tree
     - -304.0
     - -251,400
     - -147.2
     - 0
     - 0
     - 92,086
     - 27,958
     - :doc:`r08_routed_first_pass`
   * - r09
     - clock tree built by script, global route; repair after it stopped
     - -309.5
     - -251,500
     - -55.6
     - 0
     -
     - 91,319
     -
     - :doc:`r09_clock_tree_by_script`
   * - r10
     - coalescing-disable ECO: patched RTL, bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r10_eco_function`
   * - r11
     - views of r08; ECO patched and placed on r08, detailed route stopped
     - -304.0
     - -251,427
     - -147.2
     -
     -
     -
     -
     - :doc:`r11_views_and_eco_flow`
   * - r12
     - grid rebuilt on the r08 routed database, M8 and M9 at 5.4 um
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r12_static_drop`
   * - r13
     - six clock trees to global route, on the placements of r09 and r14
     -
     -
     -
     - 0
     -
     -
     -
     - :doc:`r13_clock_trees_at_global_route`
   * - r14
     - make signoff from a clean checkout, tree E, routed and signed off (FAIL)
     - -69.3
     - -15,330
     - -17.1 at FF
     - 0
     - 27
     -
     -
     - :doc:`r14_clean_signoff_run`
   * - r15a
     - post-route repair on r14's routed database; its detailed route stopped on DRT-1231
     - 0.0 before the route
     - 0 before the route
     - +10.0 before the route
     -
     -
     -
     -
     - :doc:`r15_post_route_repair`
   * - r15b
     - five clock tree trials on r14's placement; trial 5 (triple-width trunk) to global route
     - -41.0
     - -1,998
     - -7.1
     - 0
     -
     - 93,196
     -
     - :doc:`r15_post_route_repair`
   * - r16
     - r15b's tree routed, post-route repair and whole route, signed off (FAIL)
     - -82.3
     - -10,150
     - +0.4
     - 0
     - 1
     - 93,752
     -
     - :doc:`r16_whole_route_after_repair`
   * - r17
     - the trunk's rule on the H-tree's first three levels, to global route (not adopted)
     -
     -
     -
     - 0
     -
     -
     -
     - :doc:`r16_whole_route_after_repair`
   * - r18
     - post-route repair with estimated wires on changed nets, on r16's first route, routed (no sign-off)
     - -119.7
     - -11,033
     - -12.1
     - 0
     -
     -
     -
     - :doc:`r18_repair_with_wire_estimates`
   * - r19
     - coalescing-disable ECO on r16's routed database, to GDS
     - -1,010.2
     - -678,144
     - -9.8 at SS
     -
     -
     - 93,773
     -
     - :doc:`r19_eco_on_r16`
   * - r20
     - whole flow rebuilt, two closure rounds on the first route, routed (no sign-off)
     - -32.3
     - -199
     - +10.1
     - 0
     - 0 router markers
     -
     -
     - :doc:`r20_closure_rounds`
   * - r21
     - whole flow from an empty build folder, two closure rounds, signed off (FAIL, 22 passed); ECO routed on it
     - -37.9 (22 outputs; -950.0 after the ECO)
     - -268
     - +5.7
     - 0
     - 0 DRC, 8 M6 routing markers
     - 93,811
     - 27,979
     - :doc:`r21_signoff_run`
   * - r22
     - coalescing-disable ECO patch on 4_cts.odb, timing bound on and off (no route)
     - -933.2, bound off
     - -596,391
     - -4.3
     -
     -
     - 92,954
     -
     - :doc:`r22_eco_timing`
   * - r23
     - fix stage on r21's closed route, final stage, sign-off: SIGNOFF PASS (28 passed), release run SIGNOFF PASS (29 passed)
     - +5.0
     - 0
     - +5.7
     - 0
     - 0 DRC, 0 routing markers
     - 93,820
     - 27,982
     - :doc:`r23_fix_stage_signoff`
   * - r24
     - coalescing-disable ECO on r23 with the formal proof: 136 endpoints not proven, copies not routed
     -
     -
     -
     -
     -
     - 93,841 counted by the patch
     -
     - :doc:`r24_eco_proof`
   * - r25
     - coalescing-disable ECO on r23 with counterexample patterns: proven at 1.68% of cells, routed with 0 markers (flow report at SS, not sign-off)
     - -223.3
     - -76,207.9
     - 23.1
     - 0
     - 0 router markers
     - 93,841 counted by the patch (695 added, 77 removed, 800 resized)
     -
     - :doc:`r25_eco_counterexamples`
   * - r26
     - coalescing-disable ECO on r25's route: swap pass ranked by shared failing paths and set on the routed database as read; whole sign-off SIGNOFF FAIL nqe-eco, 26 passed (routing, slack, electrical fail)
     - -67.6
     - -6,087
     - 23.1
     - 0
     - DRC clean; 24 routing markers beside the clock trunk
     - 93,841 counted by the patch (695 added, 77 removed, 1,057 resized); 1.94% changed by sign-off
     -
     - :doc:`r26_eco_signoff`
   * - r27
     - one ``make signoff`` from a clean checkout (086df66): frozen design SIGNOFF PASS nqe, 27 passed, release SIGNOFF PASS, 28 passed; the ECO repeated r26 (SIGNOFF OPEN nqe-eco on its misses, release fails); views from both databases
     - +5.0 (ECO -67.6)
     - 0 (ECO -6,087)
     - 5.7 at FF
     - 0
     - 0 markers (ECO: 24 routing markers beside the clock trunk)
     - 93,820 placed (ECO 93,841 counted by the patch)
     - 51,911 die
     - :doc:`r27_clean_make_signoff`
   * - r28
     - the RTL of 7863b5a (four function mends) laid out again in the frozen outline; closure round 2's route retried after DRT-0206, fix stage with slew at 288 ps and SLVT swaps; SIGNOFF PASS nqe, 28 passed; own clock check fails insertion and skew at SS
     - +0.1
     - 0
     - 5.7 at FF
     - 0
     - 0 markers
     - 94,779 placed
     - 51,911 die
     - :doc:`r28_function_mends`
   * - r29
     - r28's route with a clock trim stage after the fix stage (SIGNOFF PASS nqe, 28 passed; own check: skew 76.8 ps passes, insertion 440.3 ps fails at SS), and the coalescing-disable ECO written as gates on it: three edits, the last proven equal at every endpoint with 1.69% of cells changed, setup +7.8 ps at SS, SIGNOFF FAIL nqe-eco (27 passed) on clock slew at TT (76.1 ps) and 4 M6 markers beside the clock trunk
     - +2.5
     - 0
     - 5.7 at FF
     - 0
     - 0 markers
     - 94,779 placed
     - 51,911 die
     - :doc:`r29_clock_trim_and_eco_gates`
   * - r30
     - the coalescing-disable ECO on r29's database, fourth edit: each new flop beside a register of a free clock leaf near its vector, and the routed nets on M6 or M7 spaced 72 nm; 1.67% of cells changed, proven equal at every endpoint, SIGNOFF PASS nqe-eco (29 passed) and its release run; own check: insertion 440.5 ps at SS fails
     - +2.5
     - 0
     - 5.7 at FF
     - 0
     - 0 markers
     - 96,328 placed (sign-off's count)
     - 51,911 die
     - :doc:`r30_eco_signoff`
   * - r31
     - the coalescing-disable ECO on r29's database from ``make eco`` with the hand-written change alone (the substitution search and the upsize step out of its recipes): the same 1,549 cells and 60 resized, 1.67% of cells changed, proven equal at every endpoint, 2,821 nets routed in place of 2,844; SIGNOFF PASS nqe-eco (29 passed), no release verdict (its release run was cut off); own check: insertion 440.5 ps at SS fails
     - +2.5
     - 0
     - 5.7 at FF
     - 0
     - 0 markers
     - 96,328 placed (sign-off's count)
     - 51,911 die
     - :doc:`r31_eco_without_search`
   * - r32
     - bench only: a fetch-order phase in ``latency`` and SQ drains after the reset in ``reset``, each catching a seeded RTL fault (``make bench-faults``); bench, mutants (96.7% and 90%) and coverage pass; gate-level simulation of the new bench not run
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r32_bench_fetch_order_and_reset_drain`
