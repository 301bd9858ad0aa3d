r23: the fix stage on r21's closed route, and SIGNOFF PASS
===========================================================

The run continued r21's build folder on the same machine. The stage hashes
of synthesis to the closure stage matched the committed files (commit
f141ea4 keeps the tree stage's double trunk spacing, with which r21 was
built), so ``make fix`` and ``make final`` ran only the new fix stage and
the final stage, at 8 threads for the stages and 12 for the detailed route.
Nothing was run by hand between them.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
   * - ``make fix`` (edits 4 minutes, detailed route 26.5 minutes, extraction and clock check 6 minutes)
     - f141ea4
     - 37 minutes
   * - ``make final``
     - f141ea4
     - 30 minutes, beside an ECO trial
   * - ``make signoff-only`` (``signoff run signoff/nqe.toml --record``, then the project's checks)
     - 6ce3138
     - 48 minutes, then the checks
   * - ``signoff run signoff/nqe.toml --record`` again, with the three pending rows removed
     - 6ce3138
     - 64 minutes, beside ECO trials
   * - ``signoff run signoff/nqe.toml --release``
     - b051d8d
     - 73 minutes, beside ECO trials
   * - ``make -j2 views VIEWS_ODB=build/flow/results/asap7/nqe/base/6_final.odb``
     - b051d8d
     - 10 minutes

The fix stage
-------------

``flow/fix.tcl`` reads the closure's database with its extraction
(``5_5_closed.spef``), lists the pins over the slew limit from the timer's
report and mends each net at its cause, then raises the clock trunk rule's
spacing to the deck's value (``flow/ndr_spacing.tcl``). Unchanged cells stay
locked; nets whose pins changed lose their wires, and the closure's detailed
route script routes them again with the DRT-1231 retry.

.. code-block:: text

   post_route: fix input setup -34.7 ps TNS -203.4 ps on 19 endpoints, hold 9.3 ps TNS 0.0 ps on 0 endpoints, slew 54, cap 0
   fix: 54 pins over the slew limit on 3 nets
   fix: net _027379_, 2 loads over 34.6 x 2.7 um, driver _156009_ (AND3x1_ASAP7_75t_R)
   fix: driver _156009_ enlarged from AND3x1_ASAP7_75t_R to AND3x4_ASAP7_75t_R
   fix: net net21481, 100 loads over 8.5 x 26.2 um, driver place21492 (BUFx24_ASAP7_75t_SL)
   fix: net net21481 parted into groups of at most 24 loads behind BUFx12f_ASAP7_75t_SL
   fix: net _000921_, 6 loads over 24.0 x 7.6 um, driver u_cq_state.queue\[11\].free\[10\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   fix: net _000921_ parted into groups of at most 24 loads behind BUFx12f_ASAP7_75t_SL
   fix: 1 drivers enlarged, 2 nets parted behind 9 buffers
   fix: rule nqe_clock_trunk on M6, width 96, spacing 64 raised to 72
   fix: rule nqe_clock_trunk on M7, width 96, spacing 64 raised to 72
   fix: 1 rules raised, 3 nets under them lose their wires
   fix: cells 9 added, 1 resized, 0 moved
   fix: 15 nets changed and routed again
   post_route: 0 router markers left
   post_route: after fix clock slew at TT worst 56.7 ps, 0 flop clock pins over 57.0 ps behind 0 leaf drivers
   post_route: after fix setup 5.0 ps TNS 0.0 ps on 0 endpoints, hold 9.3 ps TNS 0.0 ps on 0 endpoints, slew 0, cap 0

The slew on net21481 also made r21's only setup miss: its far loads saw
385 ps of slew, and the NAND2 on the way to ``be_cmd_data[893]`` took
186.5 ps. The flop ``u_cq_state.queue[11].free[10]`` is an SDFHx1, the
largest scan flop that the flow allows, so its six loads got a buffer. The
register-to-register setup misses that the flow's own timing read (19
endpoints, -34.7 ps) are gone as well; the worst path after the fix runs
from ``u_poster.post_cq[0]`` to ``u_cq_state.queue[10].tail[10]`` at
+5.0 ps.

Sign-off
--------

The first call of ``make signoff-only`` ended SIGNOFF FAIL with 25 passed:
slack, electrical and routing failed only because their pending rows had
nothing left to cover. The rows were removed and the whole run was made
again.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 823 s
   PASS  slack        42 of 42 items passed, 837 s
   PASS  routing      6 of 6 items passed, 1759 s
   PASS  clocks       10 of 10 items passed, 3841 s
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r21
     - r23
   * - setup WNS at SS
     - -37.9 ps, 22 outputs
     - +5.0 ps (TT +133.2, FF +173.8)
   * - hold WNS
     - +5.7 ps at FF
     - +5.7 ps at FF (SS +26.1, TT +13.5)
   * - data slew pins
     - 54 at SS
     - 0
   * - clock slew at TT
     - 56.831 ps
     - 56.737 ps
   * - routing rule markers
     - 8 (M6, beside the trunk)
     - 0
   * - DRC markers
     - 0
     - 0 (113 of 561 windows, as the tool draws them)
   * - IR drop
     - 1.90%
     - 1.90% (estimate)
   * - power at TT, workload
     - 100.88 mW
     - 100.88 mW (estimate)
   * - clock arrival at SS, sign-off
     - not given in r21's record
     - 402.1 ps, skew 68.2 ps, port skew 40.2 ps

The project's checks on the final database (``make -k own-checks`` in the
first call): SLVT 2.5% of 93,820 cells, clock insertion 441.0 ps at SS
(fails, limit 350 ps) with 71.7 ps of skew, 307.5 and 43.2 ps at FF, 16
chains of 982 or 983 flops that each shift a 64-bit pattern, and no control
output unknown in or after reset. The insertion rose 6.1 ps from r21's
434.9 ps once the trunk was routed again at the wider spacing.

``signoff run signoff/nqe.toml --release --out build/signoff-runs/release-nqe``
ran after the record (73 minutes, beside ECO trials) and compared its
figures with it:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
