#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
import netlist as netlist_reader

# scan_out is shift data: outside shift it shows the last flop of each chain,
# which may be a data register that reset leaves alone
DATA_OUTPUTS = "pcie_tx_hdr pcie_tx_data be_cmd_data ret_evt_data scan_out"
DATA_INPUTS = "pcie_rx_hdr pcie_rx_data ret_data"
RESET_CYCLES = 12
SETTLE_CYCLES = 6
RUN_CYCLES = 20


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:<12} {detail}")
    return passed


# the top's header must be ANSI style with constant widths
def rtl_ports(files, top):
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
        if not match:
            continue
        ports = {}
        for declaration in match.group(2).split(","):
            found = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", declaration)
            if not found:
                raise ValueError(f"{path}: cannot read port '{declaration.strip()}' of {top}")
            direction, msb, lsb, name = found.groups()
            size = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, size, min(int(msb), int(lsb)) if msb else None)
        return ports
    raise ValueError(f"no module {top} in {' '.join(files)}")


def bench(top, ports, clock, reset, data_inputs, control, period, path):
    half = period / 2
    lines = ["`timescale 1ns/1ps", "module reset_check_bench;", "  reg [8*12:1] phase;"]
    for name, (direction, size, low) in sorted(ports.items()):
        declared = f"[{low + size - 1}:{low}] " if low is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in sorted(ports))});")
    lines.append("  task check;\n  begin")
    for name in control:
        lines.append(f"    if ((^{name}) === 1'bx) $display(\"UNKNOWN %0s {name} %0.3f\", phase, $realtime);")
    lines.append("  end\n  endtask")
    lines.append("  integer cycle;\n  initial begin")
    lines.append(f"    {clock} = 0;\n    phase = \"start\";")
    for name, (direction, _, _) in sorted(ports.items()):
        if direction == "input" and name != clock:
            lines.append(f"    {name} = 'x;")
    lines.append(f"    #{period};")
    for name, (direction, _, _) in sorted(ports.items()):
        if direction == "input" and name not in (clock, reset) and name not in data_inputs:
            lines.append(f"    {name} = 0;")
    lines.append(f"    {reset} = 0;\n    phase = \"in_reset\";")
    lines.append(f"    for (cycle = 0; cycle < {RESET_CYCLES + RUN_CYCLES}; cycle = cycle + 1) begin")
    lines.append(f"      if (cycle == {RESET_CYCLES}) begin\n        {reset} = 1;\n        phase = \"after_reset\";\n      end")
    lines.append(f"      #{half} {clock} = 1;\n      #{half} {clock} = 0;")
    lines.append(f"      if (cycle >= {SETTLE_CYCLES}) check;\n    end")
    lines.append("    $display(\"DONE\");\n    $finish;\n  end\nendmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation: no control output unknown after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top")
    parser.add_argument("--files", nargs="*", help="RTL in place of the design's own")
    parser.add_argument("--macros", default="rtl/macros/*.sv")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--cells", nargs="*", help="cell models for the netlist; default: the kit's")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--period", type=float, default=1.111)
    parser.add_argument("--data-outputs", default=DATA_OUTPUTS)
    parser.add_argument("--data-inputs", default=DATA_INPUTS, help="inputs left unknown throughout")
    parser.add_argument("--work", default="build/checks/reset_check")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    try:
        design = json.load(open(options.design)) if not (options.files and options.top) else {}
        top = options.top or design["top"]
        macros = sorted(glob.glob(options.macros))
        if options.netlist:
            netlist = netlist_reader.read(options.netlist, top)
            ports = netlist.ports
            sources = [options.netlist] + macros
            if options.cells:
                sources += options.cells
            else:
                models = os.path.join(options.work, "cells.v")
                masters = {master for master, _ in netlist.instances.values()}
                unknown = [m for m in asap7_models.write_models(masters, models) if not m.startswith("fakeram")]
                if unknown:
                    raise ValueError(f"no model for {' '.join(sorted(unknown)[:5])}")
                sources.append(models)
        else:
            files = options.files or design["files"]
            ports = rtl_ports(files, top)
            sources = files + (macros if not options.files else [])
        for path in sources:
            if not os.path.exists(path):
                raise ValueError(f"no file {path}")
    except (OSError, ValueError, KeyError) as error:
        return check("readable", False, str(error))

    data_outputs = options.data_outputs.split()
    control = [name for name, (direction, _, _) in sorted(ports.items())
               if direction == "output" and name not in data_outputs]
    for name in [options.clock, options.reset]:
        if name not in ports:
            return check("readable", False, f"{top} has no port {name}")
    bench_path = os.path.join(options.work, "reset_check_bench.sv")
    bench(top, ports, options.clock, options.reset, options.data_inputs.split(), control, options.period, bench_path)

    binary = os.path.join(options.work, "reset_check.vvp")
    log = os.path.join(options.work, "iverilog.log")
    try:
        with open(log, "w") as handle:
            subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_check_bench", bench_path] + sources,
                           check=True, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.CalledProcessError:
        return check("simulation", False, f"iverilog failed, see {log}")
    except (subprocess.TimeoutExpired, OSError) as error:
        return check("simulation", False, str(error))
    if "DONE" not in run.stdout:
        return check("simulation", False, f"the run did not finish: {run.stdout[-300:]} {run.stderr[-300:]}")

    unknown = {"in_reset": {}, "after_reset": {}}
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            _, phase, name, time = line.split()
            unknown[phase].setdefault(name, float(time))
    passed = True
    for phase, what in (("in_reset", f"in reset cycles {SETTLE_CYCLES + 1} to {RESET_CYCLES}"),
                        ("after_reset", f"in the {RUN_CYCLES} cycles after release")):
        for name, time in sorted(unknown[phase].items(), key=lambda item: item[1]):
            print(f"unknown {name} {phase.replace('_', ' ')}, first at {time:.3f} ns")
        passed &= check(phase, not unknown[phase],
                        f"{len(unknown[phase])} of {len(control)} control outputs unknown {what}")
    return passed


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
