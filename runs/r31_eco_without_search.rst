r31: the coalescing-disable ECO from ``make eco`` with the hand-written change alone
==================================================================================

Commit e817fba takes the earlier substitution search and its upsize step out
of ``make eco``: the patch always sources ``flow/eco/edit.tcl``, and the
search's settings, branches and procedures leave what make runs or sources.
The search's own files move to ``flow/eco/search/``, which no target runs;
they run whole at commit 086df66. r31 is ``make eco-signoff`` from commit
e817fba on r29's frozen database, which did not change.

What changed in what the ECO does
---------------------------------

Before commit e817fba each new flop first took the clock leaf nearest the
kept room, for the search, and the edit then moved it to a free leaf near
its vector. Both leaves counted as touched, so the leaves that the flops
left had their wires removed and routed again. Now a new flop has no clock
leaf until the edit gives it one. Everything else that the edit path ran
is unchanged. The patch's log:

.. code-block:: text

   eco: 779 endpoints differ, 45 flops added, 0 flops removed
   eco: new flops beside a register of their clock leaf, 56.9 um from their vector at most
   eco: new flops stitched into chains 309.3 um from their neighbour at most, 152 scan repeaters
   eco: 1549 cells added (45 of them new flops), 0 cells removed
   eco: scan chains after the patch: 986 986 986 985 985 985 985 985 985 985 985 985 985 985 985 985 flops
   eco: prove: 21064 of 21064 endpoints proven equal, 0 differ or are undecided
   eco: setup -20.4 ps, TNS -20.4 ps, hold 14.3 ps at SS on the placement estimate after sizing
   eco: wires of 1272 nets removed, 2821 nets to route

r30's patch removed the wires of 1,295 nets and routed 2,844.

Results
-------

The route and the swaps:

.. code-block:: text

   eco: 176 nets to route on M6 or M7 take rule eco_trunk_spacing (M7 72 nm, M6 72 nm)
   eco: 0 router markers left
   eco: swap: setup -11.9 ps, TNS -171.8 ps, hold 17.5 ps at SS on the extraction; 299 frozen cells may still change
   eco: swap: 1 new and 60 frozen cells to SLVT; setup 2.5 ps, TNS 0.0 ps, hold 17.5 ps at SS
   eco: cells added 1549, removed 0, resized 60, moved 0, of 94800 (1.70%)

``signoff run signoff/nqe_eco.toml --record``, in ``make eco-signoff``,
took 29.7 minutes with the CI rehearsal below running beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 565 s
   PASS  slack        42 of 42 items passed, 573 s
   PASS  lvs          7 of 7 items passed, 733 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  routing      6 of 6 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1213 s
   PASS  clocks       10 of 10 items passed, 1782 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nqe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (report.json)
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - cells changed (sign-off's count)
     - 1,549 added, 60 resized, 1.67%
     - 1,549 added, 60 resized, 1.67%
   * - nets rerouted (sign-off's count)
     - 3,149
     - 3,128
   * - setup at SS, TT, FF (ps)
     - +2.5, +107.9, +149.3
     - +2.5, +107.9, +149.3
   * - hold at FF, SS, TT (ps)
     - +5.7, +17.5, +12.6
     - +5.7, +17.5, +12.6
   * - clock slew at TT (ps)
     - 56.83
     - 56.83
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - port register skew at SS (ps)
     - 32.3
     - 32.3
   * - IR drop, power (estimates)
     - 1.90%, 101.27 mW
     - 1.90%, 101.27 mW
   * - wire length (um)
     - 1,082,275.6
     - 1,082,274.8

The record in ``runs/signoff.csv`` changed only in power (101.271 mW) and
wire length (1.08227e+06 um).

The project's checks on r31's database: SLVT 3.7% of 96,328 cells; clock
insertion 440.5 ps at SS (fails, the listed miss) with 76.9 ps of skew;
311.9 and 59.4 ps at FF; 16 chains of 985 or 986 flops that each shift;
the four-state reset check passes on its netlist.

The release run, ``signoff run signoff/nqe_eco.toml --release`` with its
own ``--out``, was started after the record run and had not finished when
the machine was shut down; its results were lost with the build folder, and
it was not run again, so r31 has no release verdict.

``make views`` built every view from r31's database in 7.5 minutes. Its
view sessions read +5.1 ps of setup and +17.5 ps of hold at SS, +149.3 ps
and +5.7 ps at FF, and a mean clock arrival of 386.2 ps at SS and 271.1 ps
at FF, counted without a driver on ``clk``, as r30's did.

.. image:: r30_eco_layout.png
   :alt: the ECO database, new cells in magenta among the coalescer's registers at the top left

``scripts/layout_picture.tcl`` on r31's database, with
``PICTURE_SNAPSHOT`` set to ``build/eco/results/0_cells.txt``, drew a file
byte for byte equal to ``r30_eco_layout.png``, shown above: the cells and
their places are those of r30.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - ECO patch with its proof
     - 4.3
   * - ECO route (pin access 5.8, detailed route 30.0)
     - 36.8
   * - swaps, GDS and reports
     - 13.4
   * - ECO sign-off (with CI beside it), own checks
     - 29.7, 3

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit e817fba, with an empty HOME, while
the ECO's sign-off ran beside it: 7 passed, 0 failed in 1,230 s.

Correction
----------

r30's record gave setup at TT and FF as +148.8 and +229.0 ps. Its
sign-off report reads +107.9 ps at TT and +149.3 ps at FF, and the record
now gives those.

What was not run
----------------

- The frozen database's sign-off: neither the database nor its
  configuration changed after r29's SIGNOFF PASS nqe and release run.
- One ``make signoff`` from a clean checkout (about five hours).
- The ECO database's release run to its end (above).
