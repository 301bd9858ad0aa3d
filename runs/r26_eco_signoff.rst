r26: the ECO's sign-off on r25's route
======================================

The coalescing-disable ECO of r25 (r23's signed-off database, 695 cells
added, 77 removed, routed with no router marker) went through the swap pass
on its own extraction and through the whole sign-off,
``signoff run signoff/nqe_eco.toml --record``, twice. Two attempts at its
setup miss were tried on the way and are not kept.

.. image:: r26_eco_layout.png
   :alt: the ECO database, new cells in magenta in the kept room east of the MSI-X macros

The picture is ``scripts/layout_picture.tcl`` on the signed-off ECO database
with ``PICTURE_SNAPSHOT`` set to ``build/eco/results/0_cells.txt``: the cells
that the ECO added are magenta, in the room at the top left, east of the
MSI-X macros.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - RTL patch with the vector of a type 9 packet kept decoded in
       registers (one-hot in eights and in units, 14 more flops), so that
       the coalescer's bypass would start at registers in the room; scratch
       trial of ``eco/coalescing_disable_rtl.patch``
     - attempt 1: 187 endpoints not proven, all with counterexamples;
       attempt 2 proven equal at all 21,355 endpoints with 928 cells added
       (631 for substitutions) and 67 removed. On the placement estimate at
       SS: -1,204.4 ps before sizing, -772.3 ps after it, -568.5 ps after
       800 SLVT swaps. Synthesis of the changed RTL reshaped the shared count
       compare, and the substitution search rebuilt part of it in the room
       (``u_tx.sent_vector`` to a chain of new MAJ and AO gates, into the
       frozen compare). Stopped before the route; the RTL patch stays as
       committed
   * - ``flow/eco/swap.tcl`` on r25's routed database: frozen cells of each
       round taken by the number of failing endpoints whose worst path runs
       through them, after the worst path's own; the patch's swaps with more
       than 40 ps of slack go back first
     - 1 swap went back; six rounds, 49 new and 258 frozen cells to SLVT;
       setup -67.6 ps, TNS -6,087.0 ps on 390 endpoints, hold 23.1 ps at SS
       (r25's order: -73.2 ps, TNS -17,726.8 ps); 1.95% of cells changed
       by the patch's count
   * - first sign-off (r26a), database written by the swap pass
     - SIGNOFF FAIL nqe-eco, 24 passed; failed routing, drc, lvs, slack,
       electrical (see below). The DEF that the pass wrote was 70.7 MB
       against 140.2 MB for the route's
   * - ``flow/eco/apply.tcl``: the swap pass writes its choices to
       ``2_swap.txt``, and a session that did not extract sets them on the
       routed database as read
     - DEF 140.2 MB again; same cells changed
   * - second sign-off (r26b)
     - see below
   * - ``flow/eco/upsize.tcl``, scratch trials on r25's route: the patch's
       800 swaps back, then larger drives of the same kind that fit in place
       for cells on failing paths and drivers of nets over the slew limit
     - with the 800 swaps back, -341.6 ps. Judged by the slack at each
       cell's own output, 157 choices took setup to -587.7 ps before any
       route, since a larger cell loads its driver. Judged by the block's
       total negative slack, each trial took about 30 s, and 566 candidates
       would have taken hours; stopped after 4. Judged by the slack at the
       cell's output while keeping the worst slack at its pins and at its
       drivers' outputs, 109 choices gave -531.1 ps, TNS -81,602.5 ps before
       their route (TNS -131,090.3 ps with the swaps back). That database was
       routed: 2,002 nets, whose wires the first ``flow/eco/apply.tcl``
       removed for every changed cell (it now removes them only where the
       outline changed), 45 minutes at 8 threads, 0 router markers; the run
       then stopped in fill (DPL-0050, no filler for LVTN), because the
       scratch script had passed an empty fill list, so no slack was read
       after that route. ``make eco`` leaves the step off
       (``ECO_UPSIZE_LIMIT`` = 0)

Why the first sign-off failed on the layout
-------------------------------------------

OpenRCX's extraction re-encodes the database's wires, and the router's patch
shapes (the short M2 and M4 rectangles that give a via its end enclosure)
were gone from the database that the swap pass wrote after extracting. The
net ``_000000_`` shows it: the route's DEF has ``NEW M2 ( 54765 103221 ) RECT
( -23 -9 0 9 )``, the swap pass's has no RECT. Sign-off then found, over the
whole block, 27,236 V1.M2.EN.2 markers (enclosure of V1 by M2 on one side,
5 nm), 3,622 M3.S.6 and 812 M2.S.6 corner spacing markers in the GDS deck's
113 windows, 1,789 to 9,950 corner spacing markers a layer in the routing
check, and 9 wires of the database missing from the GDS. The frozen r23 GDS
passed the same deck again in a scratch run (``--only drc``, 113 windows).
``flow/eco/apply.tcl`` now sets the chosen masters on the routed database in
a session of its own.

Second sign-off (r26b)
----------------------

``signoff run signoff/nqe_eco.toml --record`` on the database as routed, with
the swap pass's masters set by ``flow/eco/apply.tcl``: **SIGNOFF FAIL
nqe-eco, 26 checks passed; failed routing, slack, electrical.** It took
3,562 s. Passed: lock, design, bench, mutants and coverage on the patched
design, equivalence to the resynthesized patched RTL (equiv) and to the
patched RTL (rtl), the frozen-layout check (outline, pins, pin order,
placement and clock tree kept; 1.94% of cells changed against the 2%
goal), gate-level simulation, DRC (the deck's 113 windows, no judged
marker), LVS, macros, IR drop, power, parasitics, corners, hold, clocks
(clock slew at the leaves with the new flops), SDC, exceptions and
constraints.

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
     slew/func/SS: 1167 pins over; worst eco_116353_/A 0.7684 ns (at most 0.32)
     slew/func/TT: 122 pins over; slew/func/FF: 68 pins over
     capacitance/func/TT: 1 pins over; worst place16251/Y 94.71 fF (at most 92.16)
   FAIL  slack        41 of 42 items passed
     setup/func/SS: -0.067588 ns, u_config.context_queue[1]$_DFFE_PP_/QN to
     u_coalescer.vector[19].count[1]$_SDFFE_PP0P_/D; 389 of 35005 endpoints miss, by 6.087 ns in all
   FAIL  routing      5 of 7 items passed
     rules/Metal_Spacing/M6: 23, _001460_ and nqe_clock_trunk_2_net at 110.712 112.704 um, ...
     rules/Metal_Spacing/M7: 1, _008529_ and nqe_clock_trunk_2_net at 98.688 112.538 um

The routing markers lie beside the clock trunk, which r23 routed at 72 nm
spacing: the ECO's detailed route moved frozen nets with a new load in the
room (``_001460_``, ``_008460_``, ``_008529_``) next to it, as r21's ECO
did (21 on M6, 1 on M7). The sign-off holds them to the LEF's spacing.

The project's own checks on the same database (first run, whose masters are
the same): SLVT 3.9% of 94,438 cells; clock insertion at SS 443.0 ps against
350 ps (skew 62.7 ps), at FF 310.7 ps (skew 40.8 ps); 16 scan chains of 985
or 986 flops traced, balanced and shifted; the four-state reset check
passes on the ECO netlist.

Setup at SS
-----------

.. code-block:: text

   u_config.context_queue[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    503.9
   place21447, place21445, place21444 (BUFx6f, BUFx2, BUFx2)       684.1
   _087203_/Y (NOR2x2_ASAP7_75t_SL)                          77.6  761.7
   place19586, place19584, _089374_, place17339             1032.8
   place17338/Y (BUFx2_ASAP7_75t_SL)                        142.9 1175.7
   _151230_/Y (INVx1_ASAP7_75t_SL, 23.1 fF, 262.6 ps slew)  117.2 1292.9
   eco_107520_/Y (OA33x2_ASAP7_75t_SL)                       72.5 1365.4
   eco_107521_/Y (OA21x2_ASAP7_75t_SL)                       54.7 1420.2
   _103504_, place15335, _103559_                                 1528.2
   u_coalescer.vector[19].count[1]$_SDFFE_PP0P_/D              slack -67.6

Every combinational cell on this path is SLVT already. 389 endpoints miss,
the count and timer registers of about 25 vectors, each behind its own
frozen decode cell that now drives a wire into the room.

Data slew
---------

1,167 pins over 320 ps at SS lie on 183 nets. The worst, ``net16240``
(768.4 ps), has 69 loads, the ECO's new gates among them; 38 lie on
``net18377``; most others are frozen nets with about 12 loads over the
limit, each with a new load in the room. The patch gives a new buffer only
to the new flops' scan enable.

Still open
----------

- Setup at SS (-67.6 ps) and data slew (1,167 pins at SS): both come from
  frozen drivers whose nets now reach into the room. Larger drives in place
  need a selection that weighs the driver's own load (``flow/eco/upsize.tcl``
  as written is too slow with that weight), and the change budget (1.94% by
  sign-off's count) leaves little room; buffers in the room on the nets with
  many new loads would mend the slew without counting frozen cells.
- Capacitance: ``place16251/Y`` 94.7 fF at TT against 92.16 fF.
- Routing: 23 M6 and 1 M7 spacing markers beside ``nqe_clock_trunk_2_net``,
  on frozen nets that the ECO's route moved.
