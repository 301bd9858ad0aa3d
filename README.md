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

**Status: the frozen design is signed off (SIGNOFF PASS nqe, 28 checks
passed, run r23); the coalescing-disable ECO is not.** Run r23 built on
r21's build folder, whose stages from synthesis to the closure rounds match
the committed files: the new fix stage (`flow/fix.tcl`) mended the three
nets over the slew limit on the closed route and routed the clock trunk
again at the deck's 72 nm spacing, then the final stage wrote the GDS. The
whole `signoff run signoff/nqe.toml --record` on it passed: setup +5.0 ps at
SS, hold +5.7 ps at FF, no data slew pin over 320 ps, clock slew 56.737 ps
at TT, no DRC or routing marker, LVS, equivalence, gate-level simulation,
coverage and mutants pass, and IR drop is 1.90% (estimate). The project's
own checks pass except clock insertion at SS, 441.0 ps against 350 ps, a
listed miss after six trees (r13). `make signoff` from a clean checkout has
not run with the fix stage in one piece: r21 took the flow to the closure
rounds from an empty folder, and r23 added the fix and final stages to it.

The coalescing-disable ECO is open: it is proven, routed and through its
whole sign-off, which it fails on setup and data slew (run r26). Its patch
proves its result formally before the route (`flow/eco/prove.tcl`); for
every endpoint that a proof leaves, SAT gives a pattern on which the two
sides differ (`flow/eco/counterexample.py`), and the next attempt's search
draws those patterns. On r23's database (run r25) the second attempt was
proven equal at all 21,434 endpoints with 695 cells added and 77 removed.
The new cells are placed by their connections in bins of the kept room,
sized with every other cell held, and the route has no marker. After the
route, `flow/eco/swap.tcl` gives cells on failing paths their SLVT twin on
the route's own extraction, and `flow/eco/apply.tcl` sets its choices on the
routed database as read, since a database written after extraction lost the
router's patch shapes (r26's first sign-off: 27,236 V1 enclosure markers).
The second sign-off of r26 gave SIGNOFF FAIL nqe-eco with 26 checks
passed: equivalence to the patched RTL, the frozen-layout check at 1.94% of
the cells changed (bound 2%), DRC, LVS, clocks, hold, bench, mutants and
coverage on the patched design pass; 24 M6 and M7 spacing markers lie
beside the clock trunk, on frozen nets that the ECO's route moved; setup at SS misses by 67.6 ps on 389 endpoints, on the same-cycle
disable bypass from the configuration registers through the frozen vector
decode into the room, and 1,167 pins at SS are over the 320 ps slew limit on
183 nets, mostly frozen nets that now reach into the room. The hand-off
views were built from r23's signed-off frozen database. `signoff run --release` ran on the frozen configuration after the
record and gave SIGNOFF PASS nqe with 29 checks passed, the record check
among them; it has not run on the ECO. Release 1.0 is not tagged.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on. The
coalescing-disable change (doc/interface.rst, Change 1) is kept as a patch
set in `eco/` and is not part of the frozen RTL.

## Targets

Figures of r23 come from the sign-off run described in its record, on the
database that the fix and final stages built on r21's closure rounds
(r21 ran the flow to those rounds from an empty build folder in a clean
clone).

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | +5.0 ps at SS, +133.2 ps at TT, +173.8 ps at FF; r21: -37.9 ps at 22 outputs; r16: -82.3 ps on 518 endpoints | r23 | f141ea4 |
| hold | WNS >= 0 | +26.1 ps at SS, +13.5 ps at TT, +5.7 ps at FF, both modes | r23 | f141ea4 |
| data slew | 320 ps | no pin over at SS, TT or FF; capacitance passes; r21: 54 pins, r16: 120 | r23 | f141ea4 |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | 441.0 ps and 71.7 ps at SS, 307.5 ps and 43.2 ps at FF | r23, r13 | f141ea4 |
| static IR drop | 2.5% per rail | 1.90% (estimate, fakeram power) | r23 | f141ea4 |
| routing, DRC, LVS | no marker | router: 0 markers; DRC: passes; routing rules: pass (r21: 8 M6 markers beside the trunk); LVS passes | r23 | f141ea4 |
| cycles per command, workload | at most 3 | 2.82 | r23 | f141ea4 |
| doorbell to entry read | at most 8 cycles | 7 | r23 | f141ea4 |
| back-end completion to completion write | at most 9 cycles | 8 | r23 | f141ea4 |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan with taps; 55.6% placed (sign-off) | r21, r23 | f141ea4 |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r23 | f141ea4 |
| cells | about 50,000 (estimate) | 89,715 after synthesis, 93,820 standard cells placed, at QUEUE_PAIRS = 44 | r23, r01 | f141ea4 |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops; shift through every chain passes on 6_final.v | r23 | f141ea4 |
| SLVT share of cells | at most 28% | 2.5% of 93,820 | r23 | f141ea4 |
| four-state reset check | no control output unknown | pass on 6_final.v | r23 | f141ea4 |
| clock slew at the flops | 60 ps at TT | 56.737 ps, passes; port register skew 40.2 ps, passes | r23 | f141ea4 |
| power, workload at 900 MHz | not specified | 100.88 mW (estimate, fakeram views) | r23 | f141ea4 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 99.8% and 99.5%; 96.7% and 90% of mutants; survivors listed in r06 | r23 | f141ea4 |
| ECO instances changed | below 2% | 1.94% by sign-off's count (695 added, 77 removed, 1,057 resized, of 93,841 by the patch's), proven equal at every endpoint, equivalence and frozen-layout checks pass; the ECO's sign-off fails on setup at SS (-67.6 ps, 389 endpoints), data slew (1,167 pins at SS) and 24 routing markers beside the clock trunk | r26 | a42bf5e |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- Clock insertion at SS, 441.0 ps against 350 ps (own check, r23), after
  six trees (r13); skew and the FF figures pass. The registers at the
  north-east corner lie 480 um from the clock pin. Re-routing the trunk at
  the deck's spacing added 6.1 ps to r21's 434.9 ps.
- `make signoff` from a clean checkout has not run in one piece with the
  fix stage. Stage times on this machine: synthesis to the first route
  2 hours 4 minutes (r21), closure 3 hours 12 minutes (r21: round 1
  92 minutes, round 2 66 minutes, round 3 35 minutes to its failure), the
  fix stage 37 minutes and the final stage 30 minutes beside an ECO trial
  (r23), the sign-off 48 to 64 minutes. The whole chain takes longer than
  the 8 hours it must fit in; the closure rounds hold it there, because each
  routes its changed nets again for 30 to 53 minutes.
- The closure rounds time the nets they change on the wire load model and
  lost 60 to 72 ps once routed (r21); the fix stage now mends what they
  leave. The third round stopped on RSZ-0074 (a net whose global route
  reached 1 of its 5 pins); the stage keeps the last finished round's
  result when a later round fails.
- The coalescing-disable ECO (r26): its sign-off fails on setup at SS,
  -67.6 ps on 389 endpoints, and on data slew, 1,167 pins over 320 ps at
  SS on 183 nets, with 1.94% of the cells changed. Both come from frozen
  drivers whose nets now reach into the kept room: the same-cycle disable
  bypass runs from `u_config.context_queue` through the frozen vector decode
  into the room and back to the coalescer's counters, and every
  combinational cell of its worst path is SLVT already. The patch buffers
  only the new flops' scan enable. Larger drives in place
  (`flow/eco/upsize.tcl`, off) made setup worse when judged by each cell's
  own output and were too slow when judged by the total negative slack
  (r26); buffers in the room on the nets with many new loads have not been
  tried. A register for the decoded vector in the RTL patch made the patch
  itself far slower (-568.5 ps on the placement estimate, r26) and was not
  kept. One pin is over the capacitance limit (94.7 fF at TT against
  92.16 fF), and 23 M6 and 1 M7 spacing markers lie beside the clock
  trunk on frozen nets that the ECO's route moved.
- v1.0 is not tagged: the release asks for a recorded run of `make signoff`
  from a clean checkout, which has not run in one piece (see above).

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
chain holds CI at its length: on an idle machine synthesis took 6.3 minutes,
the floorplan 2.2 and placement to the global placement 11.7 (r14), and the
early sign-off run on that database 3.6. The chain cannot stop earlier,
because the scan chains are stitched after global placement and the scan
rules judge them. The last CI on record took 21.7 minutes (1,299 s), with the
function checks sharing the cores.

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
