r05: placement after the RTL timing changes
===========================================

The RTL at commit eddfd6a (QUEUE_PAIRS = 44, two rounds of path changes) was
taken through synthesis, floorplan, placement and the flow's setup repair on
the legal placement with `make place` at 8 threads, in a clean checkout. Timing
is at SS with 5% derates, 33 ps setup uncertainty, scan flops and clock gates
in place, an ideal clock and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (first RTL)
     - r05
   * - cells after synthesis
     - 88,738
     - 89,736
   * - standard cells placed, taps apart
     - 93,264
     - 90,541
   * - scan flops, chains
     - 15,204, 16 of 950 or 951
     - 15,718, 16 of 982 or 983
   * - die (um)
     - 318.168 x 160.650
     - 320.976 x 161.730
   * - core area (um2)
     - 49,828
     - 50,615
   * - utilization at floorplan, placed
     - 54.0%, 55.6%
     - 54.4%, 54.8%
   * - WNS, TNS after detailed placement (ps)
     - -280.9, -338,244
     - -4.1, -8.1
   * - WNS, TNS after setup repair (ps)
     - -7.7, -156.7
     - +4.7, 0
   * - cells swapped to SLVT by repair
     - 1,659
     - 2
   * - SLVT share of standard cells
     -
     - 0.0%

From the repair log::

   0*    | ... |  -4.071 | -15343.3 |  -8.1 | 8 | u_cq_state.add_amount\[11\]$_DFFE_PP_/D
   final | ... |   4.671 | -15338.0 |   0.0 | 0 | be_cmd_data[189]
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

From the project's checks on 3_place.odb::

   PASS utilization  54.0% of the core at the floorplan (target 54%), 54.8% placed
   PASS supplies     0 supply pins off their net , grid VDD and VSS connected
   PASS scan_chains  16 chains of 982 983 flops, 15718 of 15718 flops stitched
   PASS vt_mix SLVT 0.0% of 90541 standard cells (limit 28.0%)

The repair also inserted 125 hold buffers against the ideal clock; these are
not a hold result, because hold is judged only after the clock tree.

Not run here: clock tree, routing, timing at the fast corner with a built
tree, IR drop and the whole sign-off. The die outline moves with the netlist
until RTL freeze, because the floorplan sizes it from the synthesized area.
