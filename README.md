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

![Placed layout](doc/nqe_layout.png)

The picture is the globally routed database of run r07, cells only (macros
grey, flops dark green, other cells light green, clock gates orange, channel
blockages yellow, pins red), drawn by `scripts/layout_picture.tcl` with
`PICTURE_ODB` set to `5_1_grt.odb`.

**Status: not signed off.** The design has been taken through the clock tree
and global routing (run r07). Detailed routing was started and left 48,156
markers after its first pass; it has not finished, so there is no GDS and no
whole sign-off run yet. The figures below are what has been measured so far.

**RTL freeze.** The RTL is frozen at commit eddfd6a (the content of `rtl/`
since then). The die outline at freeze is 320.976 x 161.730 um (51,911 um2,
core 50,615 um2). A later RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI from the freeze on.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 5% OCV, 33 ps setup uncertainty | 1.111 ns, WNS >= 0 | WNS +4.7 ps, TNS 0 after placement and setup repair (ideal clock, estimated wires); -47.7 ps after the clock tree (function mode, estimated wires); -338.4 ps, TNS -227,610 ps at global route | r05, r07 |
| cycles per command, workload | at most 3 | 2.82 | r06 (`signoff run --only bench`) |
| doorbell to entry read | at most 8 cycles | 7 | r06 |
| back-end completion to completion write | at most 9 cycles | 8 | r06 |
| utilization of cells and macros over the core | 54% at RTL freeze | 54.4% at the floorplan, 54.8% placed, 55.2% after the clock tree | r05, r07 |
| SLVT share of cells | at most 28% | 0.2% (225 of 92,086 cells) at global route | r07 |
| die outline | about twice as wide as tall | 320.976 x 161.730 um (core 50,615 um2) | r05 |
| cells | about 50,000 (estimate) | 89,736 after synthesis, 90,541 placed, at QUEUE_PAIRS = 44 | r05, r01 |
| clock insertion, skew | 350 ps, 80 ps | 522 ps, 146 ps at SS; 347 ps, 109 ps at FF (clock tree, estimated wires) | r07 |
| hold | WNS >= 0 | -95.4 ps, 3,217 endpoints after the clock tree; -153.0 ps at global route; no hold repair yet | r07 |
| routing | no marker | 48,156 markers after the first detailed-routing pass (not finished) | r07 |
| coverage of lines, branches | 90%, 90% | 99.8%, 99.5% | r07 (`signoff run --only coverage`) |
| static IR drop | 2.5% per rail | not measured | |
| scan | 16 balanced chains | 16 chains of 982 or 983 flops; a shift through every chain passes on the clock-tree netlist | r05, r07 |
| mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | r06 |

Runs and their records are in `runs/` (`runs/index.rst`). The cell count is
well above the estimate because the requirements keep every queue's pointers,
occupancy and interrupt state in flops and the arbiter reads all of it each
cycle. QUEUE_PAIRS is 44, the smallest count that holds the rate (r01, r03).
Figures that rest on the fakeram views (one Liberty view for every corner) are
estimates.

## Open items

- The clock tree misses insertion and skew, and the gates' output nets are
  unbuffered. The tree is to be built over every flop, with each gate standing
  in for the leaf buffer of its own flops and a trunk from the southwest pin.
- Hold is not repaired (r07); it is left to an ECO on the routed database.
- Detailed routing, antenna repair, fill and GDS.
- A whole `signoff run signoff/nqe.toml` in both modes at every corner, with
  `signoff/pending` listing its misses.
- The project's clock, scan and Vt checks on the routed database, and the
  four-state reset check on the final netlist (it passes on the RTL and on the
  clock-tree netlist).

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
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, in `build/flow` (detailed routing at `ROUTE_CORES`, 14 threads) |
| `make signoff` | the flow to GDS from a clean checkout, then the whole `signoff run` and the project's own checks (outside CI) |
| `make check-floorplan` | floorplan, pin, layer, supply and scan rules on the placed database |
| `make model`, `make model-faults` | the Murphi protocol and pipeline models, and their seeded faults |
| `make own-checks`, `make own-check-faults` | utilization, Vt mix, clock insertion and skew, scan shift and four-state reset checks, and their failing demonstrations |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a folder elsewhere.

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
