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

The picture is the routed database of run r16 without fill, taps and decaps
(macros grey, flops dark green, other cells light green, clock gates orange,
channel blockages yellow), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_route.odb`, whose cells are those of `6_final.odb`.

**Status: not signed off.** The last whole sign-off ran on the database of
run r16: the flow with the triple-width clock trunk, the post-route stage
(`make postroute`: repair on the extracted first route, then the whole
design routed again) and the final stage, in a clone at commit 3eb005b. The
verdict was SIGNOFF FAIL, with 22 checks passed. The trunk and the whole
route are now clean (no router marker, where r14 had 24), DRC is down to one
via-spacing marker (27 in r14), hold passes at every corner (-17.1 ps at FF
in r14), and clock slew at TT is 60.634 ps on 6 pins (72.3 ps on 198). Setup
at SS is -82.3 ps on 518 endpoints (-69.3 ps on 755 in r14), and 120 pins
break the data slew limit: the post-route repair timed the nets it changed
without their wires (the resizer had no estimate source, EST-0027), so
repair buffers on the reset fan-out to the clock gates turned out weak once
routed. A version that strips the wires first, estimates changed nets
from their placement and routes the repaired design globally as a whole
(commit 1360085, run r18) read worse after its route, -119.7 ps of setup
and 74.8 ps of clock slew at TT, and was not signed off; r16 stays the best
routed database. Clock insertion at SS stays at 436.4 ps against 350 ps (own check), a
listed miss. The coalescing-disable ECO ran to its GDS on r16 (run r19,
0.55% of instances changed, no router marker), but its setup at SS is
-1,010.2 ps, since its substitutions ignore arrival times; the hand-off views
were built from r14 (run r11). Release 1.0 is not cut.

The post-route stage has since been replaced by closure rounds (`make
closure`, commit 2b4d89c), which repair on the extracted route and route
again only the nets whose pins changed. On a whole rebuild of the flow (run
r20) two rounds took setup from -67.6 ps on 805 endpoints to -32.3 ps on
18, hold to +10.1 ps, slew pins from 177 to 40, with no router marker and
62.9 ps of clock slew at TT on 20 pins, by the flow's extraction. No
sign-off has run on r20 yet, so the targets below still give r16.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on. The
coalescing-disable change (doc/interface.rst, Change 1) is kept as a patch
set in `eco/` and is not part of the frozen RTL.

## Targets

Figures of r16 come from the flow at commit 3eb005b in a clone, its
synthesis to placement from r14 (commit 14d2bab, run from a clean checkout
with `make signoff`) and its tree and global route from r15b; the record
says which stages ran where.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | -82.3 ps in func at SS (518 endpoints, 10.15 ns in all); -45.6 ps at 8 outputs; r14: -69.3 ps on 755 | r16 | 3eb005b |
| hold | WNS >= 0 | +0.4 ps, passes at SS, TT and FF in both modes; r14: -17.1 ps at FF | r16 | 3eb005b |
| data slew | 320 ps | 649 ps, 120 pins over at SS, and 3 pins over the capacitance limit (27.9 fF against 23.04), at repair buffers; r14: 391 ps on 252 | r16 | 3eb005b |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | 436.4 ps and 70.0 ps at SS, 303.4 ps and 41.7 ps at FF | r16, r13 | 3eb005b |
| static IR drop | 2.5% per rail | 1.90% VDD, 1.85% VSS (estimate, fakeram power); passes again in r16 | r14, r12, r16 | 14d2bab |
| routing, DRC, LVS | no marker | router: 0 markers; DRC: 1 marker (V1.S.2, corner spacing of two V1 cuts); LVS passes | r16 | 3eb005b |
| cycles per command, workload | at most 3 | 2.82 | r16 | 3eb005b |
| doorbell to entry read | at most 8 cycles | 7 | r16 | 3eb005b |
| back-end completion to completion write | at most 9 cycles | 8 | r16 | 3eb005b |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan with taps | r14 | 14d2bab |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r14 | 14d2bab |
| cells | about 50,000 (estimate) | 89,715 after synthesis, 92,086 routed in r08, at QUEUE_PAIRS = 44 | r08, r01 | 0b6c23f |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops, restitched by clock leaf after the tree; shift through every chain passes on 6_final.v | r16 | 3eb005b |
| SLVT share of cells | at most 28% | 1.9% of 93,752 | r16 | 3eb005b |
| four-state reset check | no control output unknown | pass on 6_final.v | r16 | 3eb005b |
| clock slew at the flops | 60 ps at TT | 60.634 ps, 6 of 15,720 pins over; port register skew passes; r14: 72.3 ps on 198 | r16 | 3eb005b |
| power, workload at 900 MHz | not specified | 100.83 mW (estimate, fakeram views) | r16 | 3eb005b |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass; survivors listed in r06 | r16 | 3eb005b |
| ECO instances changed | below 2% | 0.55% (505 added, 14 removed, of 93,773) on r16's routed database, routed with no marker; setup -1,010.2 ps at SS after it | r19 | 8ccdcb7 |
| repair after the detailed route | not specified | on r16's first route: setup -67.6 ps to +9.9 ps and hold -18.9 to +10.0 ps as the repair timed it, 556 cells added and 662 resized; after the whole route -82.3 ps, since changed nets were timed without their wires | r16 | 3eb005b |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- Setup at SS, -82.3 ps on 518 endpoints, and -45.6 ps at 8 outputs (r16).
  The worst paths run from the reset synchronizer through weak repair
  buffers (BUFx2 and an HB1xp67 of 198 ps) to clock-gate enables, and from
  `be_cmd_credit[4]` through a hold buffer of 160 ps. The post-route repair
  had read +9.9 ps: it timed the nets it changed on wire load models, that
  is without wires (EST-0027). The stage now strips the wires first, reads
  the SPEF, estimates changed nets from their placement and routes the
  repaired design globally as a whole (commit 1360085). Run on r16's first
  route (r18), it repaired to +10.3 ps, and read -119.7 ps on 596 endpoints,
  hold -12.1 ps, 196 slew violations and 74.8 ps of clock slew at TT after
  its route, worse than r16; the new guides for every net and 101 enlarged
  clock leaf drivers were not separated as causes.
- Data slew, 120 pins over 320 ps at SS, and capacitance, 3 pins over, at the
  same repair buffers (r16).
- DRC, one V1.S.2 marker at (297.00, 49.58) on r16's route; the clock trunk,
  now triple width on M6 and M7, routed clean, as did the whole design (no
  router marker).
- Clock slew at TT, 60.634 ps on 6 flop clock pins (r16). The post-route
  stage now enlarges leaf drivers over 52 ps at TT, not 57.
- Clock insertion at SS, 436.4 ps against 350 ps (r16), after six trees
  (r13). The trunk's rule on the H-tree's first three levels cut the root's
  net from 77.6 to 43.1 ps at global route, but the latest sink stayed at
  431.0 ps and the skew rose to 110.8 ps, because the stage balance sizes on
  the M5 estimate (r17). The registers at the north-east corner lie 480 um
  from the clock pin, and the wire alone costs about 170 ps. Skew and the FF
  insertion pass.
- The coalescing-disable ECO ran to its GDS on r16's routed database (r19):
  505 cells added and 14 removed, 0.55% of 93,773 instances against the 2%
  bound, and the route ended with no marker. Its setup at SS is -1,010.2 ps
  (-82.3 ps before it): the substitution search picks nets by function and
  cell count, not by arrival, and hung the coalescer's counters on a late
  net of the configuration decode. Its sign-off (`signoff/nqe_eco.toml`)
  failed: `equiv` and the 2% goal pass, and slack, slew, clock slew at the
  new flops' leaf, 9 M6 spacing markers beside the trunk, the frozen list
  and the scan balance (982 to 1,028 flops a chain) fail. It needs a timing
  bound or the changed cones copied with their registers, buffering, new
  flops spread over chains and leaves, and a search that repeats (its
  patterns are random). `make signoff` now runs the ECO and its
  sign-off after the frozen design (`eco-signoff`). Release 1.0 is not
  tagged, since neither configuration is signed off.
- `make signoff` from a clean checkout is estimated at about 6 hours from
  r14's and r16's stage times (synthesis to global route about 1 hour 30
  minutes in r14,
  first route 54 minutes, post-route stage 1 hour 58 minutes, final 10
  minutes, sign-off 61 minutes), before the ECO. In r20, on another
  machine, synthesis to the first route took 1 hour 26 minutes and the
  closure rounds 65 minutes; `make signoff` has not been run whole with
  them.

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
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run --record` and the project's own checks (outside CI); 5 hours 25 minutes from a clean checkout in r14, 2 hours 46 of them in the detailed route, before the post-route stage; with the post-route stage about 6 hours by r14's and r16's stage times (not yet run whole), and `eco-signoff` after it |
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
