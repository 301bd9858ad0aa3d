r21: the whole flow and sign-off from an empty build folder
===========================================================

The flow ran from an empty build folder in a clean clone of the repository,
on one machine, at pinned thread counts (8 for the stages, 12 for the
detailed routes, 8 for the ECO's route). It ran in these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Started
   * - ``make route`` (synthesis to the first route)
     - a2103d9
     - 17:37
   * - ``make signoff``, closure rounds 1 to 3
     - 7183f7a
     - 19:42
   * - ``make closure-result CLOSURE_ROUND=2`` by hand, then ``make signoff``
     - 8fb6afd
     - 22:55
   * - ``make -j2 eco`` by hand, once the final stage had written ``6_final.odb``
     - 8fb6afd
     - 23:02
   * - ``signoff run signoff/nqe.toml --record`` by hand
     - aad6ceb
     - 23:14

Between the commits only the closure stage's round count, margin and load
split, the ECO scripts, the sign-off flags and documents changed. The stage
hashes of synthesis to the first route were the same at every commit, so
each ``make`` took the earlier stages as they stood. The third closure round
stopped in its setup repair on RSZ-0074, which ended ``make signoff``; the
recipe now keeps the last finished round's result when a later round fails,
and that step was run by hand (``make closure-result CLOSURE_ROUND=2``). The
first sign-off call of ``make signoff`` stopped at once, because signoff
refuses ``--record`` with ``--release``, which commit aebdec9 had put in the
flags; the run was started again by hand with ``--record`` alone. The ECO
was started by hand beside the final stage's reports to save its hour; the
ECO branch of ``make signoff`` was stopped while it ran. The lock check had
nothing to compare in the clone's location.

Synthesis to the first route reproduced r20: 8,999 markers after two
passes, setup -67.6 ps on 805 endpoints by its extraction.

Closure
-------

Against r20 the stage ran three rounds instead of two, with a setup margin
of 25 ps instead of 10, since r20's rounds read 35 and 42 ps worse once
routed than repaired. Leaf drivers already at the largest cell had their
load split.

.. code-block:: text

   post_route: round 1 input setup -67.6 ps TNS -12656.8 ps on 805 endpoints, hold -18.9 ps TNS -151.3 ps on 30 endpoints, slew 177, cap 0
   post_route: round 1 input clock slew at TT worst 72.5 ps, 407 flop clock pins over 57.0 ps behind 31 leaf drivers
   closure: round 1 cells 582 added, 0 removed, 1176 resized, 0 moved
   closure: round 1 3875 nets changed and routed again, the other 92872 keep their wires
   post_route: round 2 input setup -46.4 ps TNS -1477.9 ps on 69 endpoints, hold 4.6 ps TNS 0.0 ps on 0 endpoints, slew 10, cap 0
   post_route: round 2 input clock slew at TT worst 61.5 ps, 15 flop clock pins over 57.0 ps behind 3 leaf drivers
   closure: 3 of 3 clock leaf drivers at the largest cell split, 38 clock pins moved to their twins
   closure: round 2 cells 33 added, 0 removed, 75 resized, 0 moved
   closure: round 2 311 nets changed and routed again, the other 96469 keep their wires
   post_route: round 3 input setup -34.7 ps TNS -203.4 ps on 19 endpoints, hold 9.3 ps TNS 0.0 ps on 0 endpoints, slew 54, cap 0
   post_route: round 3 input clock slew at TT worst 56.8 ps, 0 flop clock pins over 57.0 ps behind 0 leaf drivers
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21493/Y' and net 'net21482' at grid (294975, 56145): found route to 1 pins, expected 5

Each round repaired to +25.1 ps of setup and +10.0 ps of hold, and each
route undid part of it: round 1 read -46.4 ps once routed (71.5 ps below
its repair), round 2 read -34.7 ps (59.8 ps below). The worst path after
round 1 ran from ``u_cq_state.doorbell_select[13]`` through three placement
buffers, one of them 132.1 ps on a long wire, to the enable of an ICGx8DC
whose setup is 79.3 ps at SS. The larger margin did not keep the routed
result above zero, so the changed nets' wire load estimate, not the margin,
bounds these rounds. Round 1's route took 53 minutes (24,820 markers after
its first pass, none after its eighth), round 2's stopped once on DRT-1231
(``u_be_link_5.slice[13].held[23]/SE``) and ended clean on its retry.

The load split took the three drivers' 15 pins over 57 ps to none, and the
worst clock pin at TT from 61.5 to 56.8 ps. Round 3's repair_design left
the 54 slew pins of round 2's route (most of them loads of one net) as it
found them, and its setup repair by sizing stopped on RSZ-0074 after 11
iterations.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 823 s
         fail slew/func/SS: 54 pins over; worst _156010_/C 0.3847 ns (at most 0.32), _157924_/A1 0.375 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 831 s
         fail output_setup/func/SS: -0.037886 ns (at least 0), u_be_link_6.beat[0]$_SDFFE_PP0P_/QN to be_cmd_data[893]; 22 of 1257 endpoints miss, by 0.2678 ns in all
   FAIL  drc          3 of 4 items passed, 1724 s
         fail pending/*: nothing fails under the pending row nqe:drc: remove the row
   FAIL  routing      5 of 6 items passed, 2153 s
         fail rules/Metal_Spacing/M6: 8 in .../routing/violations.txt: _051990_ and nqe_clock_trunk_2_net at 95.523 97.696 um, ...
   FAIL  clocks       10 of 11 items passed, 2992 s
         fail pending/*: nothing fails under the pending row nqe:clocks: remove the row
   SIGNOFF FAIL nqe (not signed off): 22 passed; failed: routing, drc, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drc and clocks groups failed only on their pending rows, which had
nothing left to cover and are removed. Every register-to-register path
meets setup at SS, and the one setup miss is at 22 outputs of the back-end
command bus. The slew pins are mostly loads of net21481, which a BUFx24 of
the closure repair drives to 100 loads, and of an AND3x1 (``_156009_``) on
a long wire. The 8 M6 markers lie between signal wires and the clock
trunk's third stage: the trunk's rule keeps 64 nm of spacing at triple
width where the deck asks 72 nm beside wires wider than 33 nm. The
ECO's route raises the rule before routing (r22); the frozen flow must do so
at the tree stage.

The project's checks on the final database (``make -k own-checks``):
utilization 54.4% at the floorplan, SLVT 2.5% of 93,811 cells, clock
insertion 434.9 ps at SS (fails, limit 350 ps) with 71.7 ps of skew, 301.9
and 43.2 ps at FF, 16 chains of 982 or 983 flops that shift a 64-bit
pattern each, and no control output unknown in or after reset.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r16
     - r21
   * - setup WNS at SS
     - -82.3 ps, 518 endpoints
     - -37.9 ps, 22 outputs; register to register passes
   * - hold WNS
     - passes
     - +5.7 ps at FF
   * - data slew pins at SS
     - 120
     - 54
   * - clock slew at TT
     - 60.634 ps, 6 pins over
     - 56.831 ps, passes
   * - DRC markers
     - 1
     - 0
   * - routing rule markers
     - 0
     - 8 (M6, beside the trunk)
   * - IR drop
     - 1.90%
     - 1.90% (estimate)
   * - power at TT, workload
     - 100.83 mW
     - 100.88 mW (estimate)
   * - clock insertion at SS (own)
     - 436.4 ps
     - 434.9 ps

The hand-off views were built from this frozen database (``make -j3 views
VIEWS_ODB=build/flow/results/asap7/nqe/base/6_final.odb``); the view
sessions read a mean clock arrival of 386.7 ps at SS and 272.7 ps at FF.

ECO on r21
----------

The ECO ran with the timing bound off, seed 1 and 8 route threads. Its
reports extract each corner in a session of its own: setup at SS went from
-37.9 ps before it to -950.0 ps after it (TNS -267.8 to -618,685.5 ps), and
hold at SS from +26.1 to +17.1 ps. At FF setup went from +82.1 to -32.8 ps
and hold from +5.7 to +0.7 ps. The substitutions still hang the
coalescer's counters on late nets, as in r19.

.. code-block:: text

   eco: 80 substitutions ... mend 779 of 779 changed endpoints
   eco: 507 cells added (283 for the new flops, 224 for substitutions, 0 for 0 copied endpoints), 14 cells removed
   eco: scan chains after the patch: 986 986 986 985 985 985 985 985 985 985 985 985 985 985 985 985 flops
   eco: cells added 507, removed 14, resized 0, moved 0, of 93832 (0.56%)
   eco: the patched database matches the patched netlist at every endpoint
   eco: rule nqe_clock_trunk on M6, width 96, spacing 64 raised to 72
   eco: rule nqe_clock_trunk on M7, width 96, spacing 64 raised to 72
   eco: 0 router markers left
   eco: slack before ss setup -37.9 ps, TNS -267.8 ps, hold 26.1 ps
   eco: slack after ss setup -950.0 ps, TNS -618685.5 ps, hold 17.1 ps
   eco: slack after ff setup -32.8 ps, TNS -3030.0 ps, hold 0.7 ps

The 45 new flops went to 34 clock leaves, at most two on a leaf.

ECO sign-off
------------

``make eco-signoff`` ran ``signoff run signoff/nqe_eco.toml --record`` on
the ECO database, then the project's layout checks on it.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 571 s
         fail slew/func/SS: 1085 pins over; worst u_coalescer.disabled[43]$_SDFF_PP0_/SE 0.6036 ns (at most 0.32), ...
   FAIL  slack        38 of 42 items passed, 595 s
         fail setup/func/SS: -0.95003 ns (at least 0), u_config.context_queue[3]$_DFFE_PP_/QN to u_coalescer.vector[37].count[3]$_SDFFE_PP0P_/D; 813 of 35005 endpoints miss, by 618.4 ns in all
   PASS  frozen       7 of 7 items passed, 730 s
   FAIL  equiv        5 of 6 items passed, 1478 s
         fail registers: 51 of 15765 registers' next states differ from the synthesised netlist: u_coalescer.pending[28], u_coalescer.pending[30], u_coalescer.pending[31], u_coalescer.vector[28].count[0], u_coalescer.vector[28].count[1] and 46 more
   FAIL  rtl          5 of 6 items passed, 1981 s
         fail registers: 67 of 16099 registers' next states differ from the RTL: u_coalescer.pending[28], u_coalescer.pending[30], ...
   FAIL  routing      5 of 7 items passed, 2056 s
         fail rules/Metal_Spacing/M6: 21 in .../routing/violations.txt: _031034_ and nqe_clock_trunk_2_net at 89.769 97.664 um, ...
         fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: _075284_ and nqe_clock_trunk_2_net at 113.184 111.888 um
   FAIL  clocks       8 of 10 items passed, 2659 s
         fail slew/func/TT: 65.7 ps (at most 60), u_coalescer.disabled[41]$_SDFF_PP0_/CLK; 24 of 15765 pins over
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL nqe-eco (not signed off): 22 passed; failed: equiv, rtl, routing, slack, clocks, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check and the 2% goal pass, the first with the except list that
the patch writes. Clock slew at TT reads 65.7 ps on 24 pins at the new flops'
leaves, although no leaf took more than two of them. The project's checks on
the ECO database read SLVT 2.5% of 94,304 cells and clock insertion 436.1 ps
at SS (fails, as in the frozen design) with 68.1 ps of skew. The
equivalence check fails where r19's passed: 51 coalescer registers
(``pending[28]``, ``pending[30]``, ``pending[31]``, ``vector[28].count[0]``
and others) take a next state that differs from the patched synthesis, although the patch's own check on fresh random patterns
found every endpoint equal. The patch therefore shares or substitutes a net
that agrees with the patched netlist on random patterns and differs on a
rare one, which random patterns cannot prove; its check must become a
formal one (or the shared nets must be proven) before the ECO can stand.
The new flops' scan enable pins see 604 ps of slew at SS. Each takes the
scan enable net of the flop it follows in its chain, and the likely cause,
not yet traced, is that those nets now reach into the room. Setup fails at 813 endpoints by up to 950 ps, from the configuration
context registers into the coalescer's counters, as in r19. The ECO's
route raised the trunk rule's spacing to 72 nm, yet the routing rules found
21 M6 markers and one M7 marker beside the trunk's third stage (8 in the
frozen design): raising the rule does not move wires that the router leaves
in place, so the frozen flow must carry the wider spacing from the tree
stage on.
