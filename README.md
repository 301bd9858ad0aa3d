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

The picture is the routed database of run r29 without fill, taps and decaps
(macros grey, flops dark green, other cells light green, clock gates orange,
channel blockages yellow), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_route.odb`, whose cells are those of `6_final.odb`.
`runs/r30_eco_layout.png` shows the cells that the coalescing-disable ECO
adds; r31's database draws the same picture.

**Status: not signed off.** The project's clock insertion check fails
at SS on both databases: 440.3 ps on the frozen database of run r29 and
440.5 ps on the coalescing-disable ECO database of run r31, against
350 ps, a listed miss after six clock trees (r13) and later attempts
(signoff/pending). The committed flow has not run in one piece from a clean
checkout (Open items). What passes: the frozen database's whole
`signoff run signoff/nqe.toml --record` (SIGNOFF PASS nqe, 28 checks
passed) and its release run; the ECO database's whole
`signoff run signoff/nqe_eco.toml --record` (SIGNOFF PASS nqe-eco,
29 checks passed) with 1.67% of the cells changed (its release run did
not finish, so it has no release verdict); and on both
databases every other own check (utilization, the SLVT share, clock skew,
scan shift through all 16 chains and the four-state reset check). No
release is tagged; the last results are those of the latest commit on
main.

The frozen design's RTL is that of commit 7863b5a, laid out in the outline
frozen at RTL freeze. Its database comes from r28's stage results up to the
fix stage, a trim stage that gives the clock cells of the latest sinks
their SLVT twin, and the final stage (r29). On the frozen database setup
is +2.5 ps at SS, hold +5.7 ps at FF, no data slew pin is over 320 ps,
clock slew is 56.822 ps at TT, there is no DRC or routing marker, LVS,
equivalence, gate-level simulation, coverage and mutants pass, and IR drop
is 1.90% (estimate).

The coalescing-disable ECO is written as gates on the routed database
(`flow/eco/edit.tcl`). Each vector's count and timer registers are cleared,
and its pending bit set, at their D pins, so the frozen next-state logic
stays whole. Each new flop sits beside a register of a free clock leaf
near its vector, one new flop on a leaf. The patch proves its result equal
to the patched netlist at every endpoint before the route
(`flow/eco/prove.tcl`); the route gives the nets it lays on M6 or M7, the
clock trunk's layers, the spacing that the deck asks beside wide wires,
and after the route `flow/eco/swap.tcl` gives cells on failing paths their
SLVT twin on the route's own extraction. On r31's database setup is
+2.5 ps at SS, hold +5.7 ps at FF, clock slew 56.83 ps at TT, and there
is no routing or DRC marker. The earlier substitution
search and its upsize step are kept in `flow/eco/search/`; no make target
runs or sources them, and they run whole at commit 086df66 (`make eco`
there, with `ECO_UPSIZE_LIMIT` above 0 for the upsize step).

**RTL freeze.** The RTL was frozen at commit eddfd6a; the frozen design's
RTL is that of commit 7863b5a. The die outline at freeze is 320.976 x
161.730 um (51,911 um2, core 50,615 um2), and `flow/die.tcl` keeps it. A
later RTL change needs a reason from a report, a review or a failing test,
and coverage runs in CI from the freeze on. The coalescing-disable change
(doc/interface.rst, Change 1) is kept as a patch set in `eco/` and is not
part of the frozen RTL.

## Targets

Figures of r29 come from `signoff run signoff/nqe.toml --record` and the
project's own checks on the database of runs/r29_clock_trim_and_eco_gates.rst,
built from the RTL of commit 7863b5a with the flow of commit 4f3a28d (r28's
stage results up to the fix stage, commit 182f62c). The ECO rows come from
`signoff run signoff/nqe_eco.toml --record` and the project's checks on the
ECO database of runs/r31_eco_without_search.rst, made by `make eco-signoff` at
commit e817fba on r29's database.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | +2.5 ps at SS, +107.8 ps at TT, +149.2 ps at FF | r29 | 4f3a28d |
| hold | WNS >= 0 | +17.7 ps at SS, +12.7 ps at TT, +5.7 ps at FF, both modes | r29 | 4f3a28d |
| data slew | 320 ps | no pin over at SS, TT or FF; capacitance passes | r29 | 4f3a28d |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | insertion 440.3 ps at SS (fails), skew 76.8 ps at SS; 311.5 ps and 59.3 ps at FF | r29, r13 | 4f3a28d |
| static IR drop | 2.5% per rail | 1.90% (estimate, fakeram power) | r29 | 4f3a28d |
| routing, DRC, LVS | no marker | router: 0 markers; DRC: passes; routing rules: pass; LVS passes | r29 | 4f3a28d |
| cycles per command, workload | at most 3 | 2.82 | r29 | 4f3a28d |
| doorbell to entry read | at most 8 cycles | 7 | r29 | 4f3a28d |
| back-end completion to completion write | at most 9 cycles | 8 | r29 | 4f3a28d |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.5% at the floorplan with taps (judged within one point); 55.8% placed (sign-off) | r29 | 4f3a28d |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r29 | 4f3a28d |
| cells | about 50,000 (estimate) | 90,874 after synthesis, 94,779 standard cells placed, at QUEUE_PAIRS = 44 | r29, r01 | 4f3a28d |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops; shift through every chain passes on 6_final.v | r29 | 4f3a28d |
| SLVT share of cells | at most 28% | 2.9% of 94,779 | r29 | 4f3a28d |
| four-state reset check | no control output unknown | pass on 6_final.v | r29 | 4f3a28d |
| clock slew at the flops | 60 ps at TT | 56.822 ps, passes; port register skew 32.5 ps, passes | r29 | 4f3a28d |
| power, workload at 900 MHz | not specified | 101.15 mW (estimate, fakeram views) | r29 | 4f3a28d |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 99.8% and 99.5%; 96.7% and 90% of mutants; survivors listed in r06 | r29, r32 | 4f3a28d, d370c77 |
| ECO instances changed | below 2% | 1.67% by sign-off's count (1,549 cells added, 60 resized, of 96,328 placed), proven equal to the patched netlist at every endpoint | r31 | e817fba |
| ECO database, same limits | as above | SIGNOFF PASS nqe-eco: setup +2.5 ps at SS, hold +5.7 ps at FF, no data slew or capacitance miss, clock slew 56.83 ps at TT, port register skew 32.3 ps, no routing or DRC marker, LVS, equivalence, gate-level simulation and the frozen check pass, IR drop 1.90% (estimate), 101.27 mW (estimate); own checks: insertion 440.5 ps at SS (fails), skew 76.9 ps, SLVT 3.7%, scan shift through 16 chains of 985 or 986 flops and the reset check pass | r31 | e817fba |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- Clock insertion at SS, 440.3 ps against 350 ps on the frozen database
  (own check, r29) and 440.5 ps on the ECO's (r31); the FF figures pass at
  311.5 and 311.9 ps, and the skew passes at both corners. The
  registers at the north-east corner lie 480 um from the clock pin, and six
  trees were tried (r13); SLVT twins for the clock cells of the latest
  sinks took 7.4 ps off r28's figure.
- The committed flow has not run in one piece from a clean checkout: r28
  ran two steps by hand with the commands that the recipes now run, and r29
  continued from r28's stage results. One `make signoff` of the present
  flow takes about five hours (r27).
- Gate-level simulation has not run on the bench of commit d370c77, which
  adds the fetch-order phase and the drains after a reset (r32): the
  netlists of r29 and r31 are no longer on the machine. Bench, mutants and
  coverage pass with it.
- The flow's sessions read stale worst-slack figures after `swapMaster`,
  and each stage extracts again and reports from that extraction; the
  ECO's swap rounds (`flow/eco/swap.tcl`) read the same figure. The scripts
  are unchanged, since the databases that passed sign-off were built with
  them.
- With both corners loaded the flow's sessions take the port budgets'
  reference at another pin than sign-off does one corner at a time, so
  their setup figures on input and output paths read up to 27 ps lower
  (r29's trim trial: -24.1 ps in the flow, +3.1 ps at SS alone).

## Building and testing

The test command is

    make ci

which runs `signoff run signoff/nqe.toml --only lock,design,bench,mutants,coverage`,
the model unit tests, the bench's seeded RTL faults (`make bench-faults`), the
flow through global placement, `signoff run --early` on the placed database
and the floorplan rules with their failing demonstration. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | the testbench on the RTL through `signoff` |
| `make bench-faults` | the testbench built with Verilator on copies of the tree, each with one RTL fault from `tests/cases/bench/`; each named run must fail with its stated message, and pass without the fault |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make closure`, `make fix`, `make trim`, `make final` | the flow stages, in `build/flow` (detailed routing at `ROUTE_CORES`, 12 threads); `closure` runs `CLOSURE_ROUNDS` rounds of repair on the extracted routed design, each routing the changed nets again; `fix` is a scripted ECO on the closed route that mends the nets over 288 ps of slew and routes the clock trunk at the deck's spacing (`flow/fix.tcl`), then gives cells on paths under 5 ps of slack their SLVT twin (`flow/fix_swap.tcl`); `trim` then gives the clock cells of the latest sinks their SLVT twin (`flow/clock_trim.tcl`) |
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run --record` and the project's own checks, beside the ECO and its sign-off (`eco-signoff`), outside CI; stage times are in the run records |
| `make check-clock-grt` | clock insertion and skew on the global route, ahead of the detailed route |
| `make eco-rtl`, `make eco-test` | the coalescing-disable patch applied to a copy of the tree in `build/eco/src`, and its directed test on the frozen and patched RTL |
| `make eco` | the ECO on the routed database: patched synthesis, comparison, the change as gates (`flow/eco/edit.tcl`) with its proof, route, SLVT swaps, GDS and slack (`ECO_ODB`) |
| `make views` | the hand-off views in `build/views` from the routed database named by `VIEWS_ODB` (doc/integration.rst, Views) |
| `make check-floorplan` | floorplan, pin, layer, supply and scan rules on the placed database |
| `make model`, `make model-faults` | the Murphi protocol and pipeline models, and their seeded faults |
| `make own-checks`, `make own-check-faults` | utilization, Vt mix, clock insertion and skew, scan shift and four-state reset checks, and their failing demonstrations |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a folder elsewhere. The detailed route needs about
41 GB at its 12 threads, so nothing large should run beside it.

CI is one chain, the flow to global placement, with the function checks, the
model tests and then the checks on the placed database beside it. In a
rehearsal of `.ci/run` in a fresh clone of commit 568966b with an empty
HOME, with nothing else running, the whole run took 646 s (10.8 minutes):
the flow to global placement 581 s, the checks on the placed database 65 s
after it, and the function checks 190 s beside the flow. A rehearsal of
commit e817fba, with the ECO's sign-off running beside it, took 1,230 s
(r31). A rehearsal of commit 40fa278, which adds the seeded RTL faults beside
the function checks, took 836 s with nothing else running; its eight steps
passed (r32). The
chain cannot stop earlier, because the scan chains are stitched after
global placement and the scan rules judge them.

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
| `flow/` | ORFS configuration and the project's Tcl hooks; `flow/eco/` the ECO's scripts, and `flow/eco/search/` the earlier substitution search, which no target runs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models and the Python reference model |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) and the checks' failing demonstrations |
