r22: a timing bound in the ECO's substitution search
====================================================

The coalescing-disable ECO of r19 mended every changed endpoint with 79
substitutions and 505 cells, but read -1,010.2 ps of setup at SS after its
route against -82.3 ps before it. The substitution search chose its nets by
function and by the cells it had to copy, and hung the coalescer's counters
on a configuration net that already arrived at 1,460 ps. r19 also put the 45
new flops on one clock leaf (161.6 ps of clock slew at TT) and on one scan
chain, and its frozen check failed on 14 removed cells that ``except`` did
not name.

Changes
-------

The patch now times its input once, before the search, at SS with the
functional constraints and propagated clocks, on the input's SPEF when the
database is routed and on the placement estimate otherwise. Each routed
net keeps the worst arrival at its driver and the required time that its
worst setup slack leaves. A net of the patched netlist is estimated from the
routed net that will carry it (a port, a paired flop, a macro pin or its
first shareable twin), from a typical clock-to-Q arrival for a new flop,
or else from its latest input plus 30 ps for the copied gate. A candidate
stands only if each source, plus 30 ps for each gate added for it, arrives
40 ps before the target's required time. An OR, AND or XOR also needs the
target's own arrival plus 30 ps to meet that bound. The search stops after
``ECO_SEARCH_SECONDS`` and the endpoints left are copied whole.

The other changes are smaller. The random patterns come from a seeded key
stream (``ECO_SEED``). The report times a database without signal wires on
the placement estimate. New flops are spread over the clock leaves of their
clock source nearest the kept room, at most two on a leaf, and join the
shortest scan chains after each chain's flop nearest the room. The patch
writes its new flops and removed cells to ``1_patch_frozen.toml``, which the
ECO's sign-off configuration includes. Before the detailed route, a
non-default rule's spacing is raised to what the spacing table asks beside
its width.

Trial on 4_cts.odb
------------------

The patch ran on a copy of ``4_cts.odb`` from the full flow run then in
progress, with the flow's synthesis of the patched RTL,
``ECO_GLOBAL_ROUTE=0``, seed 1 and a search limit of 600 s. The report timed the placement
estimate at SS.

.. code-block:: text

   eco: parasitics before ss estimated from placement, no routed signal wire
   eco: slack before ss setup -6.9 ps, TNS -36.6 ps, hold 11.2 ps
   eco: timing windows of 95144 nets, 95064 with a required time; clock to Q 553.8 ps, 30 ps a gate, 40 ps margin
   eco: 21 substitutions (and 9 or 12) mend 85 of 779 changed endpoints, 2517 nets flipped, 21 trials, 601 s
   eco: the timing bound refused 871924 candidates, and 0 targets that no new net reaches in time
   eco: scan chains before the patch: 983 983 983 983 983 983 982 982 982 982 982 982 982 982 982 982 flops
   eco: scan chains after the patch: 986 986 986 985 985 985 985 985 985 985 985 985 985 985 985 985 flops
   eco: cells added 2559, removed 1386, resized 0, moved 0, of 92954 (4.24%)
   eco: the patched database still differs from the patched netlist at 6 endpoints

The six endpoints were coalescer timer bits (``u_coalescer.vector[6].timer[3]``
and others). The make rule ran the patch again with their cones copied, and
the check then found ten timer bits wrong, the first six among them, so no
``1_patch.odb`` was written. Both attempts shared the earliest of several
twins of a net, which commit b6d3922 withdrew. A last run with the first
twin and a 420 s search mended no endpoint before its limit, copied all 779
(4.41%, 2,648 added and 1,451 removed, each removed cell in the except
list), and its check still found 13 timer bits wrong. The twin choice is
therefore not the cause. The likely cause is a shared net that agrees with
a timer net on every pattern of the search but not on fresh ones, which was
not traced.

.. list-table::
   :header-rows: 1

   * - 4_cts.odb, SS, placement estimate
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Changed cells
   * - before the patch
     - -6.9
     - -36.6
     - 11.2
     -
   * - after, unbounded search (earlier measurement)
     - -830
     -
     -
     -
   * - after, bound off (r22)
     - -933.2
     - -596,391
     - -4.3
     - 0.56% (507 added, 14 removed)
   * - after, bounded search (r22)
     - not measured
     - not measured
     - not measured
     - 4.24% (2,559 added, 1,386 removed)

Result
------

The bound does what it was written for, but on this database it leaves the
search too little to work with. It refused 871,924 candidates. How many of
them arrived late and how many met a target with less than the 70 ps that a
combining gate needs was not counted. In 600 s the search mended 85 of the
779 changed endpoints, against all 779 in 257 s with the bound off (r22 on
3_place.odb, whose timing without a clock tree means nothing). The other 694
endpoints were copied whole (2,192 cells), and the change came to 4.24% of
the placed cells, over the 2% goal. With few endpoints mended early, each
pass of the search flips most targets again, where the unbounded search
mended 748 endpoints with its first substitution, so the patch took about 16
minutes an attempt with a 600 s search, and about 31 with the second attempt
that the failed check started. The ECO is therefore not signable yet. The
search needs cheaper candidates near the endpoints (a new gate at the flop
input rather than on a shared net) or a slower-growing estimate of copied
gates, and the false twins must be traced before the after-figures can be
taken.

The scan and clock changes worked on this trial. The 45 new flops went to
34 free clock leaves of 21 or 22 pins, 11 of which took two, and the chains
ended at 985 and 986 flops. The generated except list passed
``signoff validate signoff/nqe_eco.toml``.

Bound off
---------

The bound is therefore off by default (``ECO_TIMING_BOUND=0``). With it off
and seed 1, the patch ran twice on the same copy of ``4_cts.odb`` and gave
the same result both times: 80 substitutions mending all 779 endpoints in
340 s, 507 cells added (283 for the 45 new flops and their inputs, 224 for
the substitutions) and 14 removed, 0.56% of 92,954 cells, and a match with
the patched netlist at the first check. The report of the patched database
at SS on the placement estimate read setup -933.2 ps against -6.9 ps before,
so the timing miss of r19 stands.

.. code-block:: text

   eco: 80 substitutions (or 57 and 15 replace 8) mend 779 of 779 changed endpoints, 1988 nets flipped, 80 trials, 340 s
   eco: cells added 507, removed 14, resized 0, moved 0, of 92954 (0.56%)
   eco: the patched database matches the patched netlist at every endpoint
   eco: slack after ss setup -933.2 ps, TNS -596390.6 ps, hold -4.3 ps

Not run
-------

Nothing was routed. The detailed route, fill, GDS, the reports at FF and
the ECO's sign-off were not run, and the spacing change was checked only
by reading the rule on that flow run's ``5_3_fillcell.odb`` (M6 and M7 of
``nqe_clock_trunk`` from 64 to 72 nm). The timing windows on a routed input
(its SPEF) were not exercised. Repeatability with one seed was shown for the
random patterns alone, because the trial's search ends on its time limit,
and a search cut by time can end at a different substitution.
