r29: clock trim on r28's route, and the coalescing-disable ECO written as gates
===============================================================================

r28's layout passed the whole sign-off but missed the own clock check's
skew at SS (84.2 ps against 80 ps), and the coalescing-disable ECO had not
run on it. Two changes followed.

- A trim stage after the fix stage (``flow/clock_trim.tcl``, ``make trim``,
  commit 4f3a28d) gives the clock cells that drive the latest sinks their
  SLVT twin, which has the same outline, so no wire changes.
- The ECO is written as gates on the routed database (``flow/eco/edit.tcl``,
  commits a0ce544, 3f45949 and 15f6c29) instead of the substitution search of
  ``flow/eco/compare.tcl``. On r23's layout the search rebuilt the
  counters' next state in the kept room: its new cells read 788 frozen nets,
  among them the coalescer's count and timer bits, and the ECO missed setup
  at SS by 67.6 ps with 1,167 pins over the slew limit (r26, r27). The edit
  leaves the frozen next-state logic whole. Each vector's 16 count and
  timer registers get an AND gate at their D pins with the vector's clear,
  its pending bit an OR gate with the clear, and each of the 22 counter
  clock gates an OR with the vector write. The clear is
  ``(counted && disabled_now) || flush`` of the patched RTL, built from the
  vector's own count bits, the sent vector and the new disable bit.

The frozen design
-----------------

``make -o build/flow/stamps/closure.done final`` ran in the working tree,
on r28's stage results: the fix stage's inputs had not changed in content,
so the stage did not run again, and the trim stage and the final stage ran.

.. code-block:: text

   post_route: trim input setup 3.8 ps TNS 0.0 ps on 0 endpoints, hold 6.1 ps TNS 0.0 ps on 0 endpoints, slew 0, cap 0
   trim: skew 88.5 ps over 15762 sinks, 381.6 to 470.1 ps
   trim: 31 clock cells to SLVT, 0 kept for timing; skew 80.7 ps, 381.6 to 462.3 ps
   post_route: after trim setup -1267.9 ps TNS -1391953.2 ps on 0 endpoints, hold 5.9 ps TNS 0.0 ps on 0 endpoints, slew 0, cap 0
   post_route: after trim setup 2.3 ps TNS 0.0 ps on 0 endpoints, hold 5.9 ps TNS 0.0 ps on 0 endpoints, slew 0, cap 0

The trim reads arrivals on the functional constraints, whose 5% late
derate the own check leaves out, so its 80.7 ps is 76.9 ps of the check.
The third line is the trim session's own figure after its swaps, which is
wrong (-1,267.9 ps with no failing endpoint), as the swap session's
-523.8 ps was in r28; the fresh extraction after it reads +2.3 ps. A trial
at a target of 76 ps took 65 cells and 73.3 ps of skew; its fresh
extraction read -24.1 ps on one input port path in the flow's session with
both corners loaded, where the SS corner alone read +3.1 ps. The port
budgets count from the clock arrival at the mean, and with both corners
loaded the reference is taken at another pin. The stage was committed with
the 80 ps target.

The trim took 3.8 minutes, its extraction 2.8 and the final stage 6.6.

``signoff run signoff/nqe.toml --record`` (through ``make -o
build/flow/stamps/closure.done signoff``, beside the ECO) took 31.3
minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 445 s
   PASS  slack        42 of 42 items passed, 454 s
   PASS  clocks       10 of 10 items passed, 1878 s
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - setup at SS, TT, FF (ps)
     - +0.1, +106.5, +149.3
     - +2.5, +107.8, +149.2
   * - hold at SS, TT, FF (ps)
     - +18.0, +12.9, +5.7
     - +17.7, +12.7, +5.7
   * - clock slew at TT, port register skew (ps)
     - 57.848, 37.9
     - 56.822, 32.5
   * - IR drop, power (estimates)
     - 1.90%, 101.13 mW
     - 1.90%, 101.15 mW
   * - SLVT share
     - 2.9% (2,761 cells)
     - 2.9% (2,792 cells)
   * - clock insertion and skew at SS, own check (ps)
     - 447.7, 84.2 (fails)
     - 440.3 (fails), 76.8
   * - clock insertion and skew at FF, own check (ps)
     - 311.5, 59.3
     - 311.5, 59.3

The other own checks pass as on r28: utilization 54.5%, 16 chains of 982
or 983 flops that each shift, and the four-state reset check on 6_final.v.
The release run, ``signoff run signoff/nqe.toml --release`` with its own
``--out``, then passed too (SIGNOFF PASS nqe, 29 passed, the record's 21
figures equal), in 29.3 minutes beside the ECO's route.

The ECO on r28's database
-------------------------

The first version of the edit ran on r28's database into a scratch folder,
with the recipe's commands and ``ECO_SWAP_LIMIT`` 0. The patch added 1,346
cells (1.42%), its proof found the database equal to the patched netlist
at all 21,064 endpoints, and the route of 2,610 nets took 24 minutes at 8
threads with 0 router markers. The route's extraction read -39.9 ps at SS,
and 77 SLVT swaps took it to +11.8 ps, at 1.49% of cells changed. That
database was not signed off, since the trim changed the frozen one.

The ECO on r29's database
-------------------------

The ECO ran three times on r29's database through ``make eco-signoff``
(the first beside the frozen sign-off, inside ``make signoff``), each from
the commit named, each followed by ``signoff run signoff/nqe_eco.toml
--record`` and the project's checks.

.. list-table::
   :header-rows: 1

   * - Edit (commit)
     - Cells added, changed in all
     - Setup at SS after the route, after swaps (ps)
     - Sign-off
   * - first (a0ce544)
     - 1,346; 1.46% by sign-off's count
     - -39.9, +2.7 (60 frozen and 7 new cells to SLVT)
     - SIGNOFF FAIL nqe-eco, 26 passed: 101 pins over the slew limit and 5
       over the capacitance limit at SS (open under the old rows); slack and
       routing passed but failed on the old pending rows, which were removed
   * - second (3f45949)
     - 1,559; 1.71% by the patch's count
     - -17.3, +1.2 (60 frozen and 1 new cell to SLVT)
     - stopped by hand after 20 checks: slack, hold (+5.7 ps at FF), LVS, gate-level
       simulation, equivalence and the frozen check passed; 9 pins over the
       slew limit at SS, up to 377.4 ps, all on the reset net of the new gates
   * - third (15f6c29)
     - 1,561; 1.69% by sign-off's count
     - -14.2, +7.8 (70 frozen and 1 new cell to SLVT)
     - SIGNOFF FAIL nqe-eco, 27 passed; failed clocks (clock slew at TT)
       and routing (4 M6 markers)

The first edit's electrical misses were all on wires that the edit drew
badly: the disable flops' D gates were placed at the flops' start point in
the south-west corner; each new flop joined a chain after the flop of that
chain nearest the kept room and took that flop's scan enable, which drew
long scan and scan-enable wires from the flops that the new ones follow
(u_be_link_0.slice[2].held[20]/SI read 895.3 ps, and the QN pins of two
disable flops 55 fF against 46.08 fF). The second edit placed each new flop
among its vector's registers on a free clock leaf nearby, joined it to the
nearest flop of a chain that still needs one (a repeater every 60 um where
that flop is far, 164 of them, since every chain must take two or three new
flops to stay within one flop of the others), gave it a buffer at its scan
input and the scan enable of the nearest old flop. A scratch route of that
edit before the last two changes, with the scan enable taken from the flop
before on the chain, read -2.2 ps of hold at FF at one new flop's scan
input and left 103 SE pins over the slew limit at SS. The third edit brings the reset to the new
gates over repeaters from its driver at the south-west corner.

The first edit's own checks on its database: SLVT 3.8% of 96,125 cells,
clock insertion 441.6 ps at SS (fails, the listed miss) with 76.5 ps of
skew, 312.6 and 59.2 ps at FF, 16 chains of 985 or 986 flops that each
shift, and the four-state reset check passes.

The third edit's sign-off took 25.7 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 372 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  drc          3 of 3 items passed, 972 s
   FAIL  routing      5 of 6 items passed, 1157 s
         fail rules/Metal_Spacing/M6: 4 ...: eco_net_105 and nqe_clock_trunk_2_net at 100.514 106.400 um, ...
   FAIL  clocks       8 of 10 items passed, 1540 s
         fail slew/func/TT: 76.099 ps (at most 60), u_coalescer.disabled[7]$_SDFF_PP0_/CLK; 70 of 15765 pins over
   SIGNOFF FAIL nqe-eco (not signed off): 27 passed; failed: routing, clocks; not applicable: antenna, rebuilt, levels, faults, record

Setup +7.8 ps at SS, hold +5.7 ps at FF, power 101.38 mW (estimate), and
1.69% of cells changed against the 2% goal. ``eco_net_105`` is a scan
repeater wire that runs 65 um east at y 106 um, from ``eco_scan_57_1`` to
``eco_scan_57_2``, and the ECO's detailed route laid it beside the trunk on
M6, as the earlier ECOs' routes did with frozen nets (r26, r27). The clock
slew comes from the placement of the new flops: each sits at its vector's
registers on the nearest free leaf, and the leaf's wire out to it slows the
leaf. The first edit, with each new flop halfway between its leaf's driver
and its vector, read 58.791 ps. Both misses stand in signoff/pending.

The project's checks on the third edit's database: SLVT 3.7% of 96,340
cells, clock insertion 441.8 ps at SS (fails, the listed miss) with 76.8 ps
of skew, 313.1 and 59.5 ps at FF, 16 chains of 985 or 986 flops that each
shift, and the four-state reset check passes on its netlist. ``make views``
built every view from this database (setup +7.8 ps and hold +21.2 ps at SS,
+149.1 ps and +5.7 ps at FF in the view sessions).

.. image:: r29_eco_layout.png
   :alt: the ECO database, new cells in magenta among the coalescer's registers west of and below the MSI-X macros

The picture is ``scripts/layout_picture.tcl`` on the third edit's database
with ``PICTURE_SNAPSHOT`` set to ``build/eco/results/0_cells.txt``: the new
cells are magenta. Most lie among the coalescer's registers at the top
left, around the MSI-X macros; the scan repeaters run along the channels
between the prefetch macros.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - trim, its extraction, final stage
     - 3.8, 2.8, 6.6
   * - frozen sign-off, release run
     - 31.3, 29.3
   * - ECO patch, route, swaps with GDS and reports (third edit)
     - 3.7, 21.6, 8
   * - ECO sign-off and checks (third edit)
     - 25.7, 3

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 4f3a28d, with an empty HOME, beside
the first ECO's route and sign-off: 7 passed, 0 failed in 1,135 s (the flow
1,058 s, the function checks 305 s). ``.ci/run`` now falls back to the
distribution's ``python3-pytest`` where pip may not install.

What was not run
----------------

- One ``make signoff`` from a clean checkout: r29 continued from r28's
  stage results, which had two hand steps.
- The ECO's release run, since its sign-off fails.
- A fourth ECO with the new flops at their clock leaves and new wires kept
  off the trunk's neighbouring tracks.
- The cause of the wrong worst-slack figures after ``swapMaster`` in the
  trim and swap sessions.
