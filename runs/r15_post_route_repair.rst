r15: repair after the detailed route, and the tree with the trunk's new rule
============================================================================

Two things ran side by side. The post-route stage (``make postroute``,
``flow/post_route_*.tcl``) was written and run on r14's routed database
(``5_3_fillcell.odb`` of r14, commit 14d2bab), in a work folder of its own,
and the result was finished and signed off (r15a). The clock tree was built
again on r14's placed database, whose stage inputs are unchanged, in five
trials of the tree and the trunk's rule (r15b), the last of them routed
globally.

r15a: the post-route stage on r14
---------------------------------

The stage runs in five sessions of the flow's own set-up (``make run``):

#. extraction of the routed design into a SPEF, in a session that writes no
   database, since ``extract_parasitics`` rewrites the wires it reads
   (OpenROAD issue 11471, "extract_parasitics corrupts the routing it
   measures");
#. clock slew at every flop clock pin at TT, with the TT libraries alone, as
   sign-off reads it; leaf drivers with a pin over 57 ps (sign-off's 60 ps
   less 3) are listed;
#. the repair on that SPEF: listed clock gates become ICGx8DC and listed
   buffers two sizes larger, then ``repair_design``, ``repair_timing -setup``
   over every failing endpoint and ``repair_timing -hold`` with the flow's
   10 ps margin; unchanged cells are locked for the legalizer; every net whose
   pins changed or moved loses its wires and gets an incremental global route;
#. the detailed route of those nets, at the route's 12 threads in the flow
   (8 here), with a retry that strips the nets named by DRT-1231, then antenna
   check, fill and supplies;
#. extraction and the TT clock slew again, for the figures after.

The first step read exactly what sign-off read on r14's final database:
setup -69.3 ps at SS, 252 pins over the slew limit and 72.3 ps of clock slew
at TT.

.. list-table:: Repair on r14's routed database (``5_4_1_repair.log``)
   :header-rows: 1

   * - Step
     - Setup WNS, TNS (ps), failing endpoints
     - Hold WNS (ps), endpoints
     - Slew violations counted
   * - routed, before repair
     - -69.3, -16,237.7, 820
     - -18.3, 70
     - 252
   * - after ``repair_design`` and setup repair
     - 0.0, 0, 0
     - -18.3, 71
     - 49
   * - after hold repair
     - 0.0, 0, 0
     - +10.0, 0
     - 49

The clock step listed 33 leaf drivers behind 391 flop clock pins over 57 ps
at TT (worst 72.3 ps). The slew count is the stage's (``sta`` violation
count); a report on ``5_4_1_repair.odb`` with the routed SPEF listed 113 pins
over 320 ps, 19 of them at the inputs of buffers that ``repair_design`` had
just inserted, whose nets still carry the extracted wire of the net they were
cut from. Changed nets are timed on such stale or estimated parasitics until
they are routed and extracted again. ``repair_design`` inserted 79 buffers on 75 nets;
setup repair resized 343 cells, 318 of them to another threshold voltage, and
swapped pins on 20, with no new buffer, in 12 minutes; hold repair inserted
about 420 buffers in 3 minutes. In all 632 cells were added and 384 resized
(the clock drivers among them), and none moved; about 2,100 nets were
routed again.

The first detailed route (8 threads) read every pin again (12.6 minutes) and
ran its first pass over the whole die (37 minutes, 6,693 markers at 90%,
40.3 GB), so a route after repair costs about what the first pass of the
flow's own route costs, however few nets changed. It then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_be_link_5.slice\[13\].held\[23\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_be_link_3.slice\[3\].held\[12\]$_DFF_P_/SE does not have access point
   Error: post_route_droute.tcl, 59 post_route: DRT-1231 names no net of the design: DRT-1231

Both flops sit beside gates that the clock step had made ICGx8DC, which are
2.6 um wide against 1.1 um. The error that ``detailed_route`` returns names
only the code, so the retry found no net to strip. The retry now takes the
pins from the route's log (commit 6c47d9c). The second attempt, with the
wires of the two pins' nets removed, stopped the same way two passes later:

.. list-table:: Detailed route after repair, second attempt (8 threads)
   :header-rows: 1

   * - Step
     - Minutes
     - Markers after it
   * - pin access of every instance
     - 15
     -
   * - pass 0, whole die
     - 40.2
     - 7,608
   * - pass 1
     - 41.0
     - 866
   * - pass 2
     - stopped at 20%
     - 916 at 20%

.. code-block:: text

   [ERROR DRT-1231] Pin u_be_link_4.slice\[3\].held\[14\]$_DFF_P_/D does not have access point
   post_route: retry after DRT-1231

The peak was 40.5 GB. The three pins belong to flops in the back-end link
slices. Within 3 um of them in their rows and the rows beside, no cell is new,
resized or moved by the repair (read from ``5_4_1_repair.odb``), and their
nets had not been stripped: as the closing notes of ``signoff help closing``
say, the route stops on nets that the change did not touch. The flow's own
route of the same database (r14) met no DRT-1231.

What it costs: a route after repair reads every pin again and routes the
whole die in its first two passes, about 95 minutes at 8 threads, whatever
the size of the change, and each retry costs that again. A third attempt
could not end inside this session, so r15a was not routed, finished or signed
off, and the stage's figures after routing were not measured.

A probe on ``5_4_1_repair.odb`` ran ``pin_access`` and found a preferred
access point on every pin of every signal net, the three above included, so
the stop cannot be foreseen from the pin-access step. Every one of the 96,513
signal nets of that database carries its guides.

Changed after r15 (commit bfe8e66): the stage strips the wires of every
signal net once the changed nets have their global route, and routes the
whole repaired design from the guides with the bound of 20 passes, as the
flow's own route did in r14 without a DRT-1231 stop. That version ran once on
r14's route: the repair read as above (632 cells added, 384 resized, 2,245
nets changed, the wires of all 94,267 routed signal nets removed), and the
route at 12 threads read every pin (about 11 minutes) and finished its first
pass in 34.9 minutes with 34,008 markers and a peak of 39.0 GB, against
47,809 markers in 37.4 minutes for r14's first pass. It was stopped in its
second pass at the end of this work, so its end, and whether DRT-1231 stays
away, are not known. The flow's first
route now stops after its first pass (``DETAILED_ROUTE_END_ITERATION = 1``),
since it only gives the wires that the repair extracts. From r14's stage
times, ``make signoff`` would then take about 6 hours 40 minutes: the first
route about 45 minutes, the repair about 30, the second route about
155.

The repair figures above stand on the extracted database with the changed
nets estimated; they are not sign-off figures.

r15b: the tree with the trunk's new rules
-----------------------------------------

The tree was built five times from r14's placed database. The first four were
read only by the tree stage's own estimate (clock wires on M5); the fourth
was stopped in global routing after its first ten extra passes, to leave the
memory to r15a's route.

.. list-table:: Balance targets at the tree stage, SS, wires estimated
   :header-rows: 1

   * - Trial (commit)
     - Change against r14
     - Last branch stage (ps)
     - Gates (ps)
     - Latest free leaf (ps)
   * - r14 (14d2bab)
     - double width and spacing on every layer for the trunk
     - 338.1
     - 383.5
     - 382.9
   * - 1 (e63effd)
     - trunk at double spacing on M6 and M7 only (863f6d7); gates on more
       than 8 flops placed as ICGx8DC, DC sizes in the balance, 55 ps limit
       on gates and leaves
     - 368.1
     - 406.1
     - stopped before
   * - 2 (536343e)
     - gates placed as ICGx4 again
     - 358.3
     - 411.6
     - 434.2
   * - 3 (3488ab8)
     - free leaves back at 75 ps
     - 358.3
     - 411.6
     - 434.2
   * - 4 (3bc8b0f)
     - gate balance as in r14; only the trunk rule differs
     - 358.3
     - 403.8
     - 403.1
   * - 5 (5c058ef)
     - trunk at triple width and double spacing on M6 and M7
     - 358.3
     - 403.8
     - 403.1

Trials 2 and 3 read the same: the 55 ps limit on free leaves was not the
cause of their late leaves, as commit 3488ab8 says. The cause is the
whole-stage trial of ``flow/clock_balance.tcl``, which swaps every gate to one
size at a time: with the ICGx8DC, whose clock input is 5.9 fF against 2.2 fF,
every branch is loaded at once and the targets rise. Gate slew therefore
moved to the post-route stage (r15a).

The trunk's rule alone (trial 4) moved the last branch stage from 338.1 to
358.3 ps. ``scripts/check_clock.tcl`` on trial 4's ``4_cts.odb`` read
462.9 ps of insertion and 43.3 ps of skew at SS (r14: 419.6 and 43.3), with
about 50 ps a trunk stage against r14's 37. The estimate puts every clock
wire on M5, where r14's rule doubled the width and the new rules do not, and
triple width on M6 and M7 (trial 5) reads the same there.

Trial 5 was then routed globally (46 minutes at 8 threads, 10 extra passes
for overflow as in r14) and measured with ``scripts/check_clock.tcl`` on its
global-route parasitics. The triple-width trunk took 26.5 to 27 ps a stage,
as r14's double width did (27 to 28), and the skew fell at both corners:

.. list-table:: Clock at global route (``scripts/check_clock.tcl``)
   :header-rows: 1

   * - Tree
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
   * - r14, double width on every layer
     - 430.6, 64.3
     - 303.6, 52.4
   * - r15b trial 5, triple width on M6 and M7
     - 431.9, 54.8
     - 295.6, 37.1

The latest sink is behind the gate ``u_cq_state.queue[40].u_gate_size`` (an
ICGx3 on 13 flops, 60.8 ps of slew at SS); the first H-tree net again takes
the longest stage, 79 ps, with 171 ps of slew at its loads. Setup after the
flow's repair at global route read -41.0 ps (TNS -2.0 ns) and hold -7.1 ps,
against -22.0 ps (TNS -0.8 ns) and -6.7 ps in r14; the bounded setup repair
(the worst tenth of 2,077 failing endpoints) took 18.7 minutes. Trial 5 was
not routed in detail, so the DRC of the triple-width trunk is not yet known.
