r20: closure rounds on the first route
======================================

The whole flow was rebuilt from synthesis on a new machine at commit 36df0f0
with ``flow/closure_repair.tcl`` and the closure targets of commit 2b4d89c
(``make route``, then ``make closure``). The post-route stage of r16 repaired
on the extracted first route and then routed every net again, so the nets it
had not touched lost the parasitics it had timed them on (r16: +9.9 ps at
repair, -82.3 ps once routed). A closure round keeps the wires of every net
it leaves alone and destroys only those of nets whose pins changed or moved,
then routes incrementally. The repair session also applies the flow's barred
cells, which ``load_design`` leaves usable (r16's worst path ran through an
HB1xp67 at 434 ps of slew).

Synthesis to the first route reproduced r16's figures (8,999 markers after
two passes, setup -67.6 ps on 805 endpoints on its extraction). The first
route took 20.8 minutes at 12 threads, peak 21.7 GB.

Rounds
------

.. code-block:: text

   post_route: round 1 input setup -67.6 ps TNS -12656.8 ps on 805 endpoints, hold -18.9 ps TNS -151.3 ps on 30 endpoints, slew 177, cap 0
   closure: 31 of 31 clock leaf drivers given a larger cell
   closure: round 1 cells 580 added, 0 removed, 616 resized, 0 moved
   closure: round 1 2739 nets changed and routed again, the other 94006 keep their wires
   post_route: round 2 input setup -25.5 ps TNS -325.0 ps on 51 endpoints, hold -1.7 ps TNS -1.7 ps on 1 endpoints, slew 18, cap 0
   post_route: round 2 input clock slew at TT worst 62.9 ps, 19 flop clock pins over 57.0 ps behind 3 leaf drivers
   closure: round 2 cells 27 added, 0 removed, 44 resized, 0 moved
   closure: round 2 177 nets changed and routed again, the other 96595 keep their wires
   post_route: after closure setup -32.3 ps TNS -199.4 ps on 18 endpoints, hold 10.1 ps TNS 0.0 ps on 0 endpoints, slew 40, cap 0
   post_route: after closure clock slew at TT worst 62.9 ps, 20 flop clock pins over 57.0 ps behind 3 leaf drivers

Round 1's route ran 20 passes from the first route's 8,999 markers and
ended with none (21,600 after pass 0, 380 after pass 3, 0 after pass 7).
Round 2's route stopped once on DRT-1231, retried with the wires of the one
named net removed, and ended with none. The closure stage took 65 minutes
in all, against 118 for r16's post-route stage.

Round 2 repaired to +10.1 ps and read -32.3 ps after its route: its 177
changed nets were timed on the wire load model (EST-0027), as in every
round. Its three leaf drivers over 57 ps were already at the top of the
ladder (``0 of 3 ... given a larger cell``), so the clock slew at TT stayed at
62.9 ps. A third round (``CLOSURE_ROUNDS=3``) was not run, and neither were
the final stage's reports, the sign-off and the project's checks on this
database, since the session ran out of time; the figures above are the flow's
own extraction, which matched sign-off's on r16.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - r16, post-route stage
     - r20, two closure rounds
   * - setup WNS, endpoints
     - -82.3 ps, 521
     - -32.3 ps, 18
   * - setup TNS
     - -10,272.7 ps
     - -199.4 ps
   * - hold WNS
     - -2.7 ps (flow), passes at sign-off
     - +10.1 ps
   * - slew pins
     - 120
     - 40
   * - clock slew at TT
     - 60.6 ps, 50 pins over 57 ps
     - 62.9 ps, 20 pins over 57 ps
   * - router markers
     - 0
     - 0
   * - stage time
     - 118 minutes
     - 65 minutes

Open: the clock leaves whose drivers are already the largest cell need a
split of their load, not a larger cell; round 2's own repair undid part of
itself once routed, so a third round, or timing changed nets on a global
route estimate, is the next step; no sign-off has run on r20.
