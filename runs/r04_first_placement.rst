r04: first placement of the full design
=======================================

The RTL at QUEUE_PAIRS = 44, before any timing change, was taken through
synthesis, floorplan and placement with the project's flow (8 and 6 threads,
build folders build/flow and build/flow-real), and then through the flow's
setup repair on the legal placement (4 threads). Timing is at SS with 5%
derates, 33 ps setup uncertainty, scan flops and clock gates in place, an ideal
clock and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 88,738
   * - cells placed
     - 93,264
   * - die, core (um)
     - 318.168 x 160.650, 315.468 x 157.950
   * - utilization, floorplan and placed
     - 54.0%, 55.6%
   * - scan chains
     - 16 of 950 or 951 flops
   * - WNS, TNS after detailed placement (ps)
     - -280.9, -338,244
   * - WNS, TNS after setup repair (ps)
     - -7.7, -156.7

From the repair log::

   0* | ... | -280.894 |  -72625.9 | -338243.9 | 3743 | u_sq_state.bound_count\[242\]$_SDFFE_PP0P_/D
   final | ... |  -7.736 |  -15354.0 |   -156.7 |   52 | u_coalescer.vector\[2\].count\[1\]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 2038 instances: 379 up, 0 up match, 0 down, 1659 VT

The failing paths fell into a few structures, each a 44-way decode or mux
followed by an update of per-queue state in the same cycle: the tail doorbell
check gating the drain report and the bound-SQ counts (-281 ps), the grant
update of SQ head, command count and CQ free count (-189 ps), the read
completion arrival into the fetch pointers (-152 ps), and the head doorbell
into the CQ state (-107 ps). These were changed in the RTL (registered one-hot
selects, per-queue checks, registered error events) before the next run.

The floorplan check (scripts/check_floorplan.tcl) passed every rule but the
new supply rule, which found 24,866 supply pins of repair buffers left off
VDD and VSS. Every placement step of the flow now ends with global_connect.

Not run here: clock tree, routing, hold repair, and timing at the fast corner.
