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

The picture is the routed database of run r14 without fill, taps and decaps
(macros grey, flops dark green, other cells light green, clock gates orange,
channel blockages yellow), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_route.odb`, whose cells are those of `6_final.odb`.

**Status: not signed off.** The last whole sign-off ran on the database of
run r14, built by `make signoff` from a clean checkout with tree E. Against
the first pass (r08), setup at SS went from -304.0 to -69.3 ps, hold at FF
from -133.3 to -17.1 ps, data slew from 524 to 391 ps, clock slew at TT from
308 to 72.3 ps, clock insertion at SS from 565.6 to 440.0 ps and skew from
202.1 to 74.1 ps, and the static drop from 2.74% to 1.90%, which passes. The
verdict was SIGNOFF FAIL: setup, hold, data and clock slew, the clock trunk's
router and DRC markers and the clock insertion at SS stay open, each in
`signoff/pending` and below.

Since then the flow has a post-route stage (`make postroute`, run r15): it
repairs clock leaf slew at TT, data slew, setup and hold on the extracted
routed design and routes the design again. On r14's routed database
the repair took setup from -69.3 to 0.0 ps and hold from -18.3 to +10.0 ps
(the stage's own extraction, which read r14 exactly as sign-off did), but its
route of the changed nets stopped twice on DRT-1231 at pins the repair had
not touched, after 50 and 110 minutes, so no repaired database has been
routed or signed off. The stage now routes the repaired design whole from
its guides instead, which has not been run to its end. The clock trunk's rule
is now triple width and double spacing on M6 and M7 (r15): at global route
the trunk stages take 27 ps as before and the skew at SS fell from 64.3 to
54.8 ps, but it has not been routed in detail. The coalescing-disable ECO and the
hand-off views have their scripts (runs r10, r11); the views were built from
r14, the ECO has been placed on the r14 placement but not routed or signed
off, so release 1.0 is not cut.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on. The
coalescing-disable change (doc/interface.rst, Change 1) is kept as a patch
set in `eco/` and is not part of the frozen RTL.

## Targets

Figures of r14 come from the flow at commit 14d2bab, run from a clean
checkout with `make signoff`.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | -69.3 ps in func at SS (755 endpoints, TNS -15.3 ns); -27.1 ps at 38 back-end outputs; -22.0 ps at global route | r14 | 14d2bab |
| hold | WNS >= 0 | -17.1 ps at FF (35 endpoints), -12.1 ps at TT, -2.6 ps at SS, worst at a `scan_in` port | r14 | 14d2bab |
| data slew | 320 ps | 391 ps, 252 pins over at SS | r14 | 14d2bab |
| clock insertion, skew (own check, extracted) | 350 ps, 80 ps at SS and FF | 440.0 ps and 74.1 ps at SS, 315.5 ps and 60.0 ps at FF | r14, r13 | 14d2bab |
| static IR drop | 2.5% per rail | 1.90% VDD, 1.85% VSS (estimate, fakeram power) | r14, r12 | 14d2bab |
| routing, DRC, LVS | no marker | router: 26 markers, all at the clock trunk buffers; DRC: 27 markers in 7 width and bend rules; LVS passes | r14 | 14d2bab |
| cycles per command, workload | at most 3 | 2.82 | r14 | 14d2bab |
| doorbell to entry read | at most 8 cycles | 7 | r14 | 14d2bab |
| back-end completion to completion write | at most 9 cycles | 8 | r14 | 14d2bab |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan with taps | r14 | 14d2bab |
| die outline | about twice as wide as tall, at most 51,912 um2 | 320.976 x 161.730 um (51,911 um2) | r05, r14 | 14d2bab |
| cells | about 50,000 (estimate) | 89,715 after synthesis, 92,086 routed in r08, at QUEUE_PAIRS = 44 | r08, r01 | 0b6c23f |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops, restitched by clock leaf after the tree; shift through every chain passes on 6_final.v | r14 | 14d2bab |
| SLVT share of cells | at most 28% | 1.2% (1,073 of 93,025) | r14 | 14d2bab |
| four-state reset check | no control output unknown | pass on 6_final.v | r14 | 14d2bab |
| clock slew at the flops | 60 ps at TT | 72.3 ps, 198 of 15,720 pins over; port register skew passes | r14 | 14d2bab |
| power, workload at 900 MHz | not specified | 100.65 mW (estimate, fakeram views) | r14 | 14d2bab |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass; survivors listed in r06 | r14 | 14d2bab |
| ECO instances changed | below 2% | 0.57% (505 added, 14 removed) on the placed database of r14, not routed | r11 | 5c952e5 |
| repair after the detailed route | not specified | setup -69.3 to 0.0 ps, hold -18.3 to +10.0 ps, 33 clock leaf drivers enlarged, 632 cells added and 384 resized, on r14's routed database before the route of the changed nets, which stopped on DRT-1231 | r15 | 6c47d9c |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- Setup at SS, -69.3 ps on 755 endpoints in the last sign-off (r14). The
  post-route stage repairs it on the extracted routed design (r15: 0.0 ps,
  by 343 resizes, 318 of them to another threshold voltage), but its route
  has not completed.
- Hold, -17.1 ps at FF on 35 endpoints (r14), worst from `scan_in[7]`; the
  post-route stage's hold repair reached +10.0 ps before its route (r15).
- Data slew, 252 pins over 320 ps at SS (r14). The stage's `repair_design`
  inserted 79 buffers on 75 nets; before the route, the stage still counted
  49 slew violations, and a report on the same database listed 113 pins over
  the limit, 19 of them at the inputs of the new buffers (r15). Changed nets
  there are timed on the old extracted wires or on estimates, so the count
  after routing is what will decide; it was not reached.
- The post-route stage's route of the changed nets read every pin again and
  routed the whole die in its first two passes, about 95 minutes at 8
  threads, and stopped twice on DRT-1231 (a pin without an access point) at
  flops that the repair had not touched (r15). The stage now strips every
  signal net and routes the repaired design whole from its guides, and the
  flow's first route stops after one pass, since it only gives the wires that
  the repair extracts. The whole route after repair ran its first pass on
  r14's route (34.9 minutes, 34,008 markers, against 47,809 in r14's first
  pass) and was stopped in its second; it has not been run to its end.
- DRC and routing markers on the clock trunk in r14, whose double width on
  every layer broke the width and bend rules at its buffer pins. The trunk now
  has triple width (an odd multiple, which the deck allows) and double spacing
  on M6 and M7 only, which has not been routed. Two M7 width markers away from
  the trunk are not yet traced.
- Clock slew at TT, 72.3 ps on 198 flop clock pins behind 18 gates (r14). The
  post-route stage gives each leaf driver over 57 ps at TT a larger cell (33
  in r15), not yet routed.
- Clock insertion at SS, 440.0 ps against 350 ps, after six trees (r13); with
  the triple-width trunk, 431.9 ps and 54.8 ps of skew at global route (r15,
  r14: 430.6 and 64.3). The
  registers at the north-east corner lie 480 um from the clock pin, the wire
  alone costs about 170 ps, and the first H-tree net and the two lowest
  stages are where a next tree can gain (doc/plan.rst, Clock). Skew and the
  FF insertion pass.
- The coalescing-disable ECO: its patch is placed on the r14 placement
  (0.57% of instances), but its route, GDS and `signoff run
  signoff/nqe_eco.toml` have not run, and `make signoff` does not yet run it.
  Release 1.0 is not tagged, since neither configuration is signed off.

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
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make postroute`, `make final` | the flow stages, in `build/flow` (detailed routing at `ROUTE_CORES`, 12 threads); `postroute` repairs the extracted routed design and routes the changed nets again |
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run --record` and the project's own checks (outside CI); 5 hours 25 minutes from a clean checkout in r14, 2 hours 46 of them in the detailed route, before the post-route stage; with the first route cut to one pass, the repair and a second whole route, about 6 hours 40 minutes by r14's and r15's stage times (not yet run) |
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
