# Harrier-NQE

Harrier-NQE is the NVMe queue engine of a Gen6 x4 SSD controller. It takes
doorbell and MSI-X table writes from the PCIe transaction layer, fetches
submission queue entries into a four-bank prefetch buffer, arbitrates between
44 queue pairs (admin, urgent, then weighted round robin) and sends each
command to one of eight flash back ends over 128-bit credit links. Back-end
completions return on a 64-bit link, from which the engine writes completion
entries with SQ head and phase tag and raises coalesced MSI-X interrupts.
Firmware configures it with typed packets on the same return link. It is one
flat ASAP7 block, `nqe`, at 900 MHz with 21 fakeram macros.

![Routed layout](doc/nqe_layout.png)

The picture is the routed database of run r23 without fill, taps and decaps
(macros grey, flops dark green, other cells light green, clock gates orange,
channel blockages yellow), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_route.odb`, whose cells are those of `6_final.odb`.

**Status: release 1.0 (tag v1.0). The frozen design is signed off by one
`make signoff` from a clean checkout (run r27: SIGNOFF PASS nqe, 27 checks
passed; `signoff run --release` SIGNOFF PASS nqe, 28 passed, the record
check among them). The coalescing-disable ECO is not signed off (SIGNOFF
OPEN nqe-eco with 25 checks passed on its record run, and SIGNOFF FAIL
nqe-eco with 26 passed on its release run, which admits nothing open).** Run r27 built everything from an empty build folder
in a fresh clone of commit 086df66, at the flow's pinned thread counts,
with nothing run by hand inside `make signoff`: the frozen design from
synthesis to GDS in 3 hours 2 minutes, its sign-off in 28 minutes, and the
ECO beside that sign-off in 82 minutes before its own sign-off. Every figure
repeated those of r23, and the record wrote the same figures to
`runs/signoff.csv`. On the frozen database setup is +5.0 ps at SS, hold
+5.7 ps at FF, no data slew pin is over 320 ps, clock slew is 56.737 ps at
TT, there is no DRC or routing marker, LVS, equivalence, gate-level
simulation, coverage and mutants pass, and IR drop is 1.90% (estimate). The
project's own checks pass except clock insertion at SS, 441.0 ps against
350 ps, a listed miss after six trees (r13).

The coalescing-disable ECO is proven, routed and through its whole
sign-off, which it misses on setup, data slew and routing (runs r26, r27).
Its patch proves its result formally before the route (`flow/eco/prove.tcl`);
for every endpoint that a proof leaves, SAT gives a pattern on which the
two sides differ (`flow/eco/counterexample.py`), and the next attempt's
search draws those patterns. The second attempt is proven equal at every
endpoint with 695 cells added and 77 removed. The new cells are placed by
their connections in bins of the kept room, sized with every other cell
held, and the route has no marker. After the route, `flow/eco/swap.tcl`
gives cells on failing paths their SLVT twin on the route's own
extraction, and `flow/eco/apply.tcl` sets its choices on the routed
database as read, since a database written after extraction lost the
router's patch shapes (r26). In r27 equivalence to the patched RTL, the
frozen-layout check at 1.94% of the cells changed (bound 2%), DRC, LVS,
clocks, hold, bench, mutants and coverage on the patched design pass.
Setup at SS misses by 67.6 ps on 389 endpoints, 1,167 pins at SS are over
the 320 ps slew limit, one pin is over the capacitance limit, and 24 M6 and
M7 spacing markers lie beside the clock trunk (Open items). `make views`
built the hand-off views from the ECO database in r27, and from the frozen
database into a folder of their own; the frozen design's views are the ones
that are signed off.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on. The
coalescing-disable change (doc/interface.rst, Change 1) is kept as a patch
set in `eco/` and is not part of the frozen RTL.

## Targets

Figures of r27 come from the sign-off run of one `make signoff` from a clean
checkout (commit 086df66), described in its record; they equal those of r23,
whose record describes the fix stage.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | +5.0 ps at SS, +133.2 ps at TT, +173.8 ps at FF; r21: -37.9 ps at 22 outputs; r16: -82.3 ps on 518 endpoints | r27 | 086df66 |
| hold | WNS >= 0 | +26.1 ps at SS, +13.5 ps at TT, +5.7 ps at FF, both modes | r27 | 086df66 |
| data slew | 320 ps | no pin over at SS, TT or FF; capacitance passes; r21: 54 pins, r16: 120 | r27 | 086df66 |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | 441.0 ps and 71.7 ps at SS, 307.5 ps and 43.2 ps at FF | r27, r13 | 086df66 |
| static IR drop | 2.5% per rail | 1.90% (estimate, fakeram power) | r27 | 086df66 |
| routing, DRC, LVS | no marker | router: 0 markers; DRC: passes; routing rules: pass (r21: 8 M6 markers beside the trunk); LVS passes | r27 | 086df66 |
| cycles per command, workload | at most 3 | 2.82 | r27 | 086df66 |
| doorbell to entry read | at most 8 cycles | 7 | r27 | 086df66 |
| back-end completion to completion write | at most 9 cycles | 8 | r27 | 086df66 |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan with taps; 55.6% placed (sign-off) | r21, r27 | 086df66 |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r27 | 086df66 |
| cells | about 50,000 (estimate) | 89,715 after synthesis, 93,820 standard cells placed, at QUEUE_PAIRS = 44 | r27, r01 | 086df66 |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops; shift through every chain passes on 6_final.v | r27 | 086df66 |
| SLVT share of cells | at most 28% | 2.5% of 93,820 | r27 | 086df66 |
| four-state reset check | no control output unknown | pass on 6_final.v | r27 | 086df66 |
| clock slew at the flops | 60 ps at TT | 56.737 ps, passes; port register skew 40.2 ps, passes | r27 | 086df66 |
| power, workload at 900 MHz | not specified | 100.88 mW (estimate, fakeram views) | r27 | 086df66 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 99.8% and 99.5%; 96.7% and 90% of mutants; survivors listed in r06 | r27 | 086df66 |
| ECO instances changed | below 2% | 1.94% by sign-off's count (695 added, 77 removed, 1,057 resized, of 93,841 by the patch's), proven equal at every endpoint, equivalence and frozen-layout checks pass; the ECO's sign-off fails on setup at SS (-67.6 ps, 389 endpoints), data slew (1,167 pins at SS) and 24 routing markers beside the clock trunk | r26, r27 | 086df66 |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- Clock insertion at SS, 441.0 ps against 350 ps (own check, r23 and r27), after
  six trees (r13); skew and the FF figures pass. The registers at the
  north-east corner lie 480 um from the clock pin. Re-routing the trunk at
  the deck's spacing added 6.1 ps to r21's 434.9 ps.
- `make signoff` from a clean checkout takes 5 hours 4 minutes (r27): synthesis
  to the first route 74 minutes, two closure rounds 82 minutes, the fix
  stage 20, the final stage 6, then the frozen design's sign-off (28
  minutes) beside the ECO (82 minutes) and the ECO's sign-off (31
  minutes and 8 for its checks), 5 hours 4 minutes in all. The closure rounds and their routes are the
  longest part. The release runs come after it (35 minutes for the frozen
  design).
- The closure rounds time the nets they change on the wire load model and
  lost 60 to 72 ps once routed (r21); the fix stage now mends what they
  leave. The third round stopped on RSZ-0074 (a net whose global route
  reached 1 of its 5 pins); the stage keeps the last finished round's
  result when a later round fails.
- The coalescing-disable ECO (r26, repeated in r27): setup at SS misses by
  67.6 ps on 389 endpoints and 1,167 pins at SS are over the 320 ps slew
  limit on 183 nets, with 1.94% of the cells changed. The worst setup path
  runs from `u_config.context_queue` through the frozen vector decode into
  the room and back to the coalescer's counters, and every combinational
  cell on it is SLVT already. A query of r27's ECO database (a scratch
  script, not part of the flow) found the new cells reading 788 frozen
  nets: 156 coalescer timer bits, 126 count bits and 105
  `u_sq_state.bound_count` bits among them. The slew pins lie mostly on
  the nets of `bound_count` flops, SDFHx1 (the largest scan flop the flow
  allows) with 8 to 10 frozen loads and one new AND4 in the room 60 to
  100 um away, and on two placement buffers with 30 and 23 new loads.
  A buffer in the room cannot shorten those wires, and the flops cannot
  take a larger drive. The 779 endpoints that the change alters are
  mostly the count and timer registers of the vectors, and the new cells
  read those registers' own bits, which points to their next state being
  built again in the room; a clear term at those registers, with one net a
  vector out of the room, has not been tried. Larger drives in place (`flow/eco/upsize.tcl`,
  off) and a register for the decoded vector in the RTL patch made setup
  worse (r26). One pin is over the capacitance limit (94.7 fF at TT against
  92.16 fF), and 23 M6 and 1 M7 spacing markers lie beside the clock trunk
  on frozen nets that the ECO's route moved.
- Release 1.0 is tagged on the commit that records r27, with the ECO's
  misses above open; the ECO's release run fails for them.

## Building and testing

The test command is

    make ci

which runs `signoff run signoff/nqe.toml --only lock,design,bench,mutants,coverage`,
the model unit tests, the flow through global placement, `signoff run --early`
on the placed database and the floorplan rules with their failing
demonstration. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make closure`, `make fix`, `make final` | the flow stages, in `build/flow` (detailed routing at `ROUTE_CORES`, 12 threads); `closure` runs `CLOSURE_ROUNDS` rounds of repair on the extracted routed design, each routing the changed nets again; `fix` is a scripted ECO on the closed route that mends the nets over the slew limit and routes the clock trunk at the deck's spacing (`flow/fix.tcl`) |
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run --record` and the project's own checks, beside the ECO and its sign-off (`eco-signoff`), outside CI; stage times are under Open items |
| `make check-clock-grt` | clock insertion and skew on the global route, ahead of the detailed route |
| `make eco-rtl`, `make eco-test` | the coalescing-disable patch applied to a copy of the tree in `build/eco/src`, and its directed test on the frozen and patched RTL |
| `make eco` | the ECO on the routed database: patched synthesis, comparison, patch in the kept room, route, GDS and slack (`ECO_ODB`) |
| `make views` | the hand-off views in `build/views` from the routed database named by `VIEWS_ODB` (doc/integration.rst, Views) |
| `make check-floorplan` | floorplan, pin, layer, supply and scan rules on the placed database |
| `make model`, `make model-faults` | the Murphi protocol and pipeline models, and their seeded faults |
| `make own-checks`, `make own-check-faults` | utilization, Vt mix, clock insertion and skew, scan shift and four-state reset checks, and their failing demonstrations |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a folder elsewhere. The detailed route needs about
41 GB at its 12 threads, so nothing large should run beside it.

CI is one chain, the flow to global placement, with the function checks, the
model tests and then the three checks on the placed database beside it. The
chain holds CI at its length: in a rehearsal of `.ci/run` in a fresh clone
with an empty HOME (r27), synthesis, floorplan and global placement took
661 s, and the whole run 745 s (12.4 minutes), with the function checks
(192 s) beside it. The chain cannot stop earlier, because the scan chains
are stitched after global placement and the scan rules judge them. The
last landed CI took 1,920 s on the machine of r26, which ran every flow
stage at about half this machine's speed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in, and its
`yosys-abc` for the ECO's proof), the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and Rumur with a C compiler for the protocol
models.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the fakeram macros |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode: `nqe_func.sdc`, `nqe_shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models and the Python reference model |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) and the checks' failing demonstrations |
