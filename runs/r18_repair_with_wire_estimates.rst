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

The whole detailed route from these guides, at 12 threads, had not ended
when this record was first written; its result is added below when it is
in. No sign-off has run on r18.
