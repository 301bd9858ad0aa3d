r18: the post-route repair with estimated wires on the nets it changes
======================================================================

The post-route stage ran again on r16's first route (``5_3_fillcell.odb``,
the same SPEF), in the same clone, at commit 1360085. The stage was changed
three times before it ran through:

- With ``estimate_parasitics -global_routing`` before ``read_spef``,
  ``repair_design`` stopped at once: ``EST-0104 inconsistent parasitics
  state``.
- With the SPEF read and the estimate source set to the detailed route
  (``est::set_parasitics_src detailed_routing``, whose changed nets fall
  back to the global route), ``repair_design`` stopped on ``RSZ-0074``
  (a net whose guides reach one of its four pins).
- With the wires stripped first, the SPEF read and the source set to
  placement, ``repair_design`` ran, but setup repair stopped inside the
  incremental global route (``GRT-0703``, no segment connects to the pin
  position). The incremental global route was then replaced by a whole global
  route after the repair, with the flow's settings (commit 1360085).

The hashes of the global route and the first route were written again by
hand after a comment in ``flow/config_route.mk`` changed, so that only the
post-route stage ran.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - r16 (wire load models on changed nets)
     - r18 (placement estimate on changed nets)
   * - clock leaf drivers enlarged
     - 31 (over 57 ps at TT)
     - 101 (over 52 ps; 1,841 flop clock pins)
   * - ``repair_design``
     - 146 buffers on 132 nets, 22 slew violations left
     - 146 buffers on 132 nets, 10 cells resized, 47 s; 10 slew violations left after setup repair
   * - setup repair (10 ps margin)
     - 1,124 endpoints, 689 resized (600 VT), 22.7 min, +9.9 ps
     - 1,269 endpoints, 536 resized (488 VT, 48 up), 3 buffers, 14.0 min, +10.3 ps
   * - hold repair (10 ps margin)
     - 426 endpoints, 74 buffers, +10.0 ps
     - 457 endpoints, 11 buffers, 2.5 min, +10.0 ps
   * - cells added, removed, resized (stage's count)
     - 556, 0, 662
     - 581, 1, 624
   * - nets changed
     - 2,897
     - 2,695

No ``EST-0027`` warning was written this time. The whole global route after
the repair took 26.3 minutes by its own count, with 20 extra
iterations, and ended with no overflow: 1,259,438 um.

Route and result
----------------

The whole detailed route from the new guides, at 12 threads, converged to
no marker after eight passes (47,462, 9,354, 7,467, 368, 32, 9, 9, 0) in
69.7 minutes, with a peak of 20.8 GB: 1,063,695 um of wire and 1,250,740
vias. The stage's extraction after the route, with the SPEF read back:

.. list-table::
   :header-rows: 1

   * - Check
     - r16 (sign-off)
     - r18 (stage's extraction, no sign-off)
   * - setup, SS
     - -82.3 ps, 518 endpoints
     - -119.7 ps, 596 endpoints, TNS -11.03 ns
   * - hold
     - passes
     - -12.1 ps, 14 endpoints
   * - slew violations, SS
     - 120
     - 196
   * - clock slew at TT
     - 60.6 ps, 50 pins over 57 ps
     - 74.8 ps, 275 pins over 52 ps behind 28 drivers
   * - router markers
     - 0
     - 0

r18 is worse than r16 on every timing figure, and the final stage and
sign-off were not run on it. Its worst setup path ends at a clock-gate
clone's enable; the first H-tree stage now takes 69.9 ps on that path, and
two weak gates on it take 230.4 ps (``AND4x1``) and 192.0 ps (``AO21x1``).
Two differences from r16 may account for it, and neither was separated:
the whole global route after the repair gave every net, the clock nets
included, new guides, where r16 kept the first route's guides for unchanged
nets; and 101 clock leaf drivers got larger cells (31 in r16), whose
5.9 fF clock inputs load the tree's region nets. The placement estimate on
changed nets did remove the wire-load-model fault of r16, but the stage in
its present form (commit 1360085) does not close timing. The next step is to
keep the first route's guides for unchanged nets and the 57 ps threshold,
and to judge the repair's estimate against the routed result net by net.
