r19: the coalescing-disable ECO on r16's routed database
========================================================

``make eco ECO_THREADS=8`` ran in a clone at commits 1547097 and 8ccdcb7,
with r16's ``6_final.odb`` and r16's synthesis netlist as the frozen
design, and the patched tree synthesized by the flow's own step. It is the
first ECO taken through its detailed route and GDS.

Two faults in the ECO scripts came up first, and were fixed:

- The comparison stopped at the first flop behind a clock gate's clone
  (``u_cq_state.queue[0].tail[0]``): the tree clones gates whose flops lie far
  apart (``NAME_clone_N``), and the clock source was taken by instance name.
  A clone now counts as its gate (commit da3d6c7).
- On the first full attempt the check of the patched database on fresh
  patterns found two coalescer count bits still wrong
  (``u_coalescer.vector[20].count[3]``, ``vector[22].count[7]``): the
  substitution search and the check draw their own random patterns, and a
  substitution passed the one and failed the other. The make rule now runs
  the patch again with the cones of such endpoints copied (commit 1547097).
  In this run the first attempt passed the check.
- The GDS step stopped on a missing log folder of its flow variant after the
  route had finished (commit 8ccdcb7).

Patch
-----

.. code-block:: text

   eco: 15720 flops paired, 0 classes paired by name order
   eco: 779 endpoints differ, 45 flops added, 0 flops removed
   eco: 79 substitutions (or 57 and 14 replace 8) mend 779 of 779 changed endpoints, 1986 nets flipped, 79 trials, 419 s
   eco: 505 cells added (283 for the new flops, 222 for substitutions, 0 for 0 copied endpoints), 14 cells removed
   eco: cells added 505, removed 14, resized 0, moved 0, of 93773 (0.55%)
   eco: the patched database matches the patched netlist at every endpoint

The comparison pairs flops by name and simulates both netlists on random
patterns; it proves nothing, and ``equiv`` in the ECO's sign-off is the proof.
Changed instances, counted as cells added, removed, resized or moved over
the placed cells without fill, decap and taps, are 0.55% against the 2%
bound.

Route
-----

The wires of 473 nets were removed and 978 nets routed again. The detailed
route at 8 threads read every pin again (15.2 minutes) and ran its passes
over the whole die: 6,114 markers after the first (14.9 minutes), 524 after
the second (12.8), then 365, 80, 9, 4, 4 and 0, about 48 minutes in all with pin access,
with a peak of 19.9 GB. No DRT-1231 stop.

Slack
-----

The report sessions (one corner each, ``flow/eco/report.tcl``) read at SS
setup -82.3 ps (TNS -10.2 ns) and hold +12.1 ps before the ECO, as r16's
sign-off did, and setup -1,010.2 ps (TNS -678.1 ns) and hold -9.8 ps after
it. The worst
path runs from ``u_config.context_queue[2]`` through the frozen logic, which
already arrives at 1,460 ps, then through eight new cells of a substitution
(``eco_103559_`` to ``eco_gate_1``), frozen logic again and a second new
``OR2`` (``eco_gate_40``) into ``u_coalescer.vector[41].count[7]``. The
substitution search chooses nets by function and cost in cells, not by
arrival: here it hung the coalescer's counters on a net of the
configuration decode that arrives at 1,460 ps. Which patched net the
substitution stands for was not traced. The ECO is
therefore not signable as built; the search needs a timing bound (a
candidate's arrival against the endpoint's required time) or the changed
cones copied from the patched netlist with their registers. That is open.

Sign-off
--------

``make eco-signoff`` ran ``signoff run signoff/nqe_eco.toml`` (without
``--record``, which the target now passes) and the project's layout checks
on the ECO database, in 64 minutes:

.. code-block:: text

   SIGNOFF FAIL nqe-eco (not signed off): 22 passed; failed: frozen, routing,
   drc, slack, clocks, electrical, record

- ``equiv`` passes: the ECO database is equivalent to the resynthesized
  patched RTL. ``goals`` passes (changed instances under 2%), as do ``bench``,
  ``mutants``, ``coverage``, ``lvs``, ``gatesim`` and ``ir``.
- ``slack``: setup -1,010.2 ps at SS on 1,565 endpoints and -334.1 ps at TT,
  as above; hold -9.8 ps at SS, from ``u_poster.side[1][6]`` to a scan input
  in the coalescer.
- ``electrical``: 969 pins over the slew limit at SS, worst 654.5 ps at new
  cells (``eco_134838_``), and r16's 3 capacitance misses plus one.
- ``clocks``: 161.6 ps of clock slew at TT on ``u_config.vector_write`` and
  70 more flop clock pins: the 45 new flops hang on the clock leaf of their
  nearest flop of the same clock source, which then drives too much.
- ``routing``: 9 M6 spacing markers between two new nets and
  ``nqe_clock_trunk_2_net``; the ECO's router reported none.
- ``drc``: r16's V1.S.2 marker.
- ``frozen``: 14 removed cells are not listed under ``except`` (the removals
  depend on the random patterns of the search, so a list would hold for one
  run only), and ``FILLER_*`` matched no change.
- ``record``: ``runs/signoff.csv`` had no row for ``nqe-eco``.

Own checks on the ECO database: SLVT 1.9% of 94,243 cells; clock insertion
476.5 ps and skew 101.5 ps at SS (both fail), 325.9 and 60.0 ps at FF; scan
shift passes on all 16 chains, but the chains hold 982 to 1,028 flops, since
the new flops all joined one chain (balance fails); the reset check passes.
