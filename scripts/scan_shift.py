#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
import netlist as netlist_reader

RESULTS = "build/flow/results/asap7/nqe/base"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PATTERN_BITS = 64


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:<10} {detail}")
    return passed


def verilog_from_odb(database, work):
    path = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {path}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                   check=True, timeout=600, stdout=subprocess.DEVNULL)
    return path


# scan inputs and scan_out ports that a net reaches through buffers and inverters
def successors(design, loads, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.scan_out_nets.get(net, []):
            found.append(("port", port, inverted))
        for name, pin in loads.get(net, []):
            master, pins = design.instances[name]
            if SEQUENTIAL.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif PASS_THROUGH.match(master) and pin == "A" and "Y" in pins:
                queue.append((design.net(pins["Y"]), inverted ^ master.startswith("INV")))
    return found


def trace(design, chains):
    loads = {}
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            loads.setdefault(design.net(net), []).append((name, pin))
    design.scan_out_nets = {}
    for chain in range(chains):
        design.scan_out_nets.setdefault(design.net(f"scan_out[{chain}]"), []).append(chain)

    traced = []
    for chain in range(chains):
        flops = []
        visited = set()
        inverted = 0
        net = design.net(f"scan_in[{chain}]")
        problem = None
        while problem is None:
            found = successors(design, loads, net)
            if len(found) != 1:
                problem = f"breaks after {len(flops)} flops ({len(found)} successors)"
                break
            kind, item, inversion = found[0]
            inverted ^= inversion
            if kind == "port":
                if item != chain:
                    problem = f"ends at scan_out[{item}]"
                break
            if item in visited:
                problem = "loops"
                break
            visited.add(item)
            flops.append(item)
            inverted ^= 1
            net = design.net(design.instances[item][1].get("QN", ""))
        traced.append((flops, inverted, problem))
    return traced


def bench(design, cycles, patterns, path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    connections = []
    for name, (direction, size, low) in sorted(design.ports.items()):
        declared = f"[{low + size - 1}:{low}] " if low is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
        connections.append(f".{name}({name})")
    chains = len(patterns)
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  {design.top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for name, (direction, size, low) in sorted(design.ports.items()):
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines.append("    rst_n = 1;\n    scan_en = 1;\n    scan_mode = 1;")
    for cycle in range(cycles):
        bits = "".join(str(patterns[chain][cycle]) for chain in reversed(range(chains)))
        lines.append(f"    pattern[{cycle}] = {chains}'b{bits};")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      scan_in = pattern[cycle];\n      #5 clk = 1;\n      #4 $display(\"SHIFT %b\", scan_out);\n      #1 clk = 0;")
    lines.append("    end\n    $display(\"DONE\");\n    $finish;\n  end\nendmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", f"{RESULTS}/6_final.v"),
                        help="Verilog netlist after scan stitching, or an .odb to write one from")
    parser.add_argument("--top", default="nqe")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--macros", default="rtl/macros/*.sv")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--keep-out", default="u_reset_sync", help="flops left off the chains, by name")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    path = options.netlist
    try:
        if not os.path.exists(path):
            raise ValueError(f"no file {path}")
        if path.endswith(".odb"):
            path = verilog_from_odb(os.path.abspath(path), options.work)
        design = netlist_reader.read(path, options.top)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        return check("netlist", False, f"cannot read: {error}")
    print(f"netlist {options.netlist}: {len(design.instances)} instances")

    width_in = design.ports.get("scan_in", ("input", 0, 0))[1]
    traced = trace(design, min(width_in, options.chains))
    for chain, (flops, inverted, problem) in enumerate(traced):
        state = problem or ("inverting" if inverted else "not inverting")
        print(f"chain {chain:2}: {len(flops)} flops, {state}")

    passed = True
    whole = [entry for entry in traced if entry[2] is None]
    passed &= check("chains", width_in >= options.chains and len(whole) == options.chains,
                    f"{len(whole)} of {options.chains} chains traced from scan_in to scan_out "
                    f"({width_in} scan_in ports)")

    lengths = [len(flops) for flops, _, _ in whole]
    spread = max(lengths) - min(lengths) if lengths else -1
    passed &= check("balance", 0 <= spread <= 1,
                    f"{min(lengths, default=0)} to {max(lengths, default=0)} flops a chain" if lengths else "no chain")

    on_chain = {flop for flops, _, _ in traced for flop in flops}
    flops = [name for name, (master, _) in design.instances.items() if SEQUENTIAL.match(master)]
    left_out = [name for name in flops if name not in on_chain and options.keep_out in name]
    missing = [name for name in flops if name not in on_chain and options.keep_out not in name]
    passed &= check("coverage", not missing,
                    f"{len(on_chain)} of {len(flops) - len(left_out)} flops on chains, "
                    f"{len(left_out)} {options.keep_out} flops left out {' '.join(missing[:5])}")

    if not lengths:
        return check("shift", False, "no whole chain to shift through")

    # shift
    cycles = max(lengths, default=0) + PATTERN_BITS
    generator = random.Random(1)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width_in)]
    masters = {master for master, _ in design.instances.values()}
    models = os.path.join(options.work, "cells.v")
    unknown = [m for m in asap7_models.write_models(masters, models) if not m.startswith("fakeram")]
    if unknown:
        return check("shift", False, f"no model for {' '.join(sorted(unknown)[:5])}")
    bench_path = os.path.join(options.work, "scan_shift_bench.v")
    bench(design, cycles, patterns, bench_path)
    binary = os.path.join(options.work, "scan_shift.vvp")
    try:
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench", bench_path, models, path]
                       + sorted(glob.glob(options.macros)), check=True, timeout=options.timeout)
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=options.timeout)
    except (subprocess.SubprocessError, OSError) as error:
        return check("shift", False, f"simulation did not run: {error}")
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if "DONE" not in run.stdout or len(samples) != cycles:
        return check("shift", False, f"simulation stopped after {len(samples)} of {cycles} cycles")

    lost = []
    for chain, (flops, inverted, problem) in enumerate(traced):
        if problem:
            lost.append(chain)
            continue
        seen = [samples[cycle][width_in - 1 - chain] for cycle in range(cycles)]
        wanted = [str(bit ^ inverted) for bit in patterns[chain]]
        delay = len(flops) - 1
        if seen[delay:] != wanted[:cycles - delay]:
            lost.append(chain)
            print(f"chain {chain:2}: pattern lost")
    passed &= check("shift", not lost,
                    f"{len(traced) - len(lost)} of {len(traced)} chains return a {PATTERN_BITS}-bit pattern "
                    f"after their length {'lost on ' + ' '.join(map(str, lost)) if lost else ''}")
    return passed


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
