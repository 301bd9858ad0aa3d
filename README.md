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

The picture is the routed database of run r21 without fill, taps and decaps
(macros grey, flops dark green, other cells light green, clock gates orange,
channel blockages yellow), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_route.odb`, whose cells are those of `6_final.odb`.

**Status: not signed off.** The last whole sign-off ran on the database of
run r21, built from synthesis by the flow's make targets from an empty build
folder in a clean clone (the
record gives the commits and the steps run by hand). The verdict was
SIGNOFF FAIL, with 22 checks passed: setup at 22 outputs and data slew on 54 pins are open, and the routing rules fail on 8 M6 spacing markers beside the clock trunk (the drc and clocks groups failed only on pending rows that no longer had anything to cover, since DRC and clock slew now pass). The flow's closure
stage ran two rounds of repair on the extracted route (its third stopped on
RSZ-0074 and the second round's result stands). Every register-to-register path meets setup at SS, hold passes at every corner, clock slew at TT is 56.8 ps against 60 ps, DRC has no marker (one in r16), and IR drop (1.90%) and LVS pass. Setup misses by 37.9 ps at 22 of 1,257 outputs (`be_cmd_data`), 54 pins break the data slew limit, and the clock trunk's rule keeps 64 nm of spacing on M6 where the deck asks 72 nm.

The coalescing-disable ECO ran on r21's routed database (run r21, ECO part):
507 cells added and 14 removed, 0.56% of 93,832 against the 2% bound, a match with the patched netlist at the first check, new flops spread over 34 clock leaves and the 16 scan chains (985 or 986 flops), and a detailed route with no marker, but setup at SS of -950.0 ps after it (-37.9 ps before). Its sign-off failed (SIGNOFF FAIL, 22 passed): the frozen list, the 2% goal, DRC, LVS and IR drop pass, but slack, clock slew at the new flops' leaves (65.7 ps at TT), 1,085 slew pins (worst at the new flops' scan enable), 22 routing markers beside the clock trunk, and equivalence with the patched synthesis and RTL fail, the last on 51 coalescer registers that the patch's own check on random patterns had found equal. Its substitutions still ignore arrival times, since the timing bound
tried in r22 mended too few endpoints within the 2% bound. The hand-off views
were built from r21's frozen database (`make views VIEWS_ODB=build/flow/results/asap7/nqe/base/6_final.odb`), since the ECO database was still routing. Release 1.0 is not cut: neither configuration is
signed off, and `signoff run --release` was not run in r21.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on. The
coalescing-disable change (doc/interface.rst, Change 1) is kept as a patch
set in `eco/` and is not part of the frozen RTL.

## Targets

Figures of r21 come from the flow and sign-off run described in its record,
from an empty build folder in a clean clone.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | register to register passes; -37.9 ps at 22 of 1,257 outputs (worst `be_cmd_data[893]`); r16: -82.3 ps on 518 endpoints | r21 | 8fb6afd |
| hold | WNS >= 0 | passes at SS, TT and FF in both modes | r21 | 8fb6afd |
| data slew | 320 ps | 384.7 ps, 54 pins over at SS (58 at FF), mostly the loads of one net; capacitance passes; r16: 649 ps on 120 | r21 | 8fb6afd |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | 434.9 ps and 71.7 ps at SS, 301.9 ps and 43.2 ps at FF | r21, r13 | 8fb6afd |
| static IR drop | 2.5% per rail | 1.90% (estimate, fakeram power) | r21 | 8fb6afd |
| routing, DRC, LVS | no marker | router: 0 markers; DRC: passes; routing rules: 8 M6 spacing markers beside the clock trunk; LVS passes | r21 | 8fb6afd |
| cycles per command, workload | at most 3 | 2.82 | r21 | 8fb6afd |
| doorbell to entry read | at most 8 cycles | 7 | r21 | 8fb6afd |
| back-end completion to completion write | at most 9 cycles | 8 | r21 | 8fb6afd |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan with taps | r21 | 8fb6afd |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r21 | 8fb6afd |
| cells | about 50,000 (estimate) | 89,715 after synthesis, 93,811 standard cells routed, at QUEUE_PAIRS = 44 | r21, r01 | 8fb6afd |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops; shift through every chain passes on 6_final.v | r21 | 8fb6afd |
| SLVT share of cells | at most 28% | 2.5% of 93,811 | r21 | 8fb6afd |
| four-state reset check | no control output unknown | pass on 6_final.v | r21 | 8fb6afd |
| clock slew at the flops | 60 ps at TT | 56.8 ps, passes; port register skew passes | r21 | 8fb6afd |
| power, workload at 900 MHz | not specified | 100.88 mW (estimate, fakeram views) | r21 | 8fb6afd |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass; survivors listed in r06 | r21 | 8fb6afd |
| ECO instances changed | below 2% | 0.56% (507 added, 14 removed, of 93,832) on r21's routed database, routed with no marker; setup -950.0 ps at SS after it | r21, r22 | 8fb6afd |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

Figures are r21's sign-off unless noted.

- Setup at SS: -37.9 ps at 22 of 1,257 outputs, worst `u_be_link_6.beat[0]` to `be_cmd_data[893]`; every register-to-register path passes. The closure rounds read -34.7 ps on 19 endpoints
  by the flow's extraction, against -67.6 ps on 805 on the first route.
  Each round's repair times the nets it changes on the wire load model
  (EST-0027), and its route undid 60 to 72 ps of what it reached in r21.
- Data slew: 54 pins over 320 ps at SS (worst 384.7 ps at `_156010_/C`), 58 at FF. The second round's route left 54 pins over the limit
  by the flow's count, most of them loads of one net, and the third round's
  repair_design left them as they were before it stopped.
- Routing rules (DRC passes): the check fails on 8 M6 spacing markers between signal wires and `nqe_clock_trunk_2_net`, because the trunk's rule keeps 64 nm of spacing at triple width where the deck asks 72 nm beside wires wider than 33 nm. The tree stage now gives the rule triple spacing (96 nm), which no run has tried yet; the ECO's route raises it to 72 nm.
- Clock insertion at SS, 434.9 ps against 350 ps (own check, r21), after
  six trees (r13); skew and the FF figures pass. The registers at the
  north-east corner lie 480 um from the clock pin.
- The third closure round stopped in setup repair on RSZ-0074 (a net whose
  global route reached 1 of its 5 pins). The stage now keeps the last
  finished round's result when a later round fails.
- The coalescing-disable ECO: on r21 the patch changes 0.56% of the cells and routes with no marker, but its substitutions ignore arrival times (-933.2 ps of setup on 4_cts.odb's placement estimate, r22), and the timing bound tried in r22 mended 85 of 779 endpoints, so copies took the change to 4.24%. On r21 it read -950.0 ps of setup at SS after its route, and its sign-off found 51 coalescer registers not equivalent to the patched synthesis, which the patch's random-pattern check had passed; that check must become a formal one.
- `signoff run --release` has not run on either configuration, and v1.0 is
  not tagged.
- Stage times of r21 on this machine: synthesis to the first route 2 hours
  4 minutes (the first route 41.5 minutes at 12 threads), closure 3 hours 13
  minutes (round 1 92 minutes, round 2 66 minutes with one DRT-1231 retry,
  round 3 35 minutes to its failure), final 10 minutes, sign-off 50 minutes (its timing audit beside the ECO's route).
  The whole `make signoff` took longer than the 8 hours it must fit in, and
  the ECO's sign-off was not run.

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
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make closure`, `make final` | the flow stages, in `build/flow` (detailed routing at `ROUTE_CORES`, 12 threads); `closure` runs `CLOSURE_ROUNDS` rounds of repair on the extracted routed design, each routing the changed nets again |
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run --record` and the project's own checks, beside the ECO and its sign-off (`eco-signoff`), outside CI; in r21 synthesis to the first route took 2 hours 4 minutes, the closure rounds 3 hours 12, the final stage 10 minutes and the sign-off 50 |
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
rules judge them. The last CI on record took 35.6 minutes, with the function
checks sharing the cores.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), the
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
