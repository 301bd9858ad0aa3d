"""Counterexamples for the endpoints that the ECO's proof left.

flow/eco/prove.tcl writes the miter (miter.v), its output list (outputs.txt)
and the names of its inputs (names.txt). For each output named on the command
line, this script cuts the cone of that output out of the miter and asks
Yosys's SAT solver for an input pattern that sets it with the guard input at
0, which is a pattern on which the patched database and the patched netlist
differ at that endpoint. Each pattern is written to standard output as
lines of "BIT LEVEL KEY", where KEY is the random-pattern key of the input
(flow/eco/netlist.tcl, eco::anchor) and BIT is the pattern's position; the
next substitution search then draws that pattern at that position, so that a
substitution that fails on it is not taken again. A line
"# OUTPUT BIT INPUTS" follows each pattern, and "# OUTPUT none" stands for an
output that SAT cannot set, which gives no pattern. An
output whose SAT run fails or prints nothing parseable stops the script.

No make target runs this script now. It runs at commit 086df66, where it
stands as flow/eco/counterexample.py and flow/eco/patch.tcl's substitution
search calls it; the paths above are those of that commit.

usage: counterexample.py WORK FIRST_BIT JOBS OUTPUT [OUTPUT ...] > patterns
"""

import concurrent.futures
import os
import re
import subprocess
import sys


def read_miter(work):
    body = open(os.path.join(work, "miter.v")).read()
    assigns = dict(re.findall(r"^  assign (\S+) = (.*);$", body, re.M))
    if not assigns:
        raise SystemExit(f"counterexample: no assignment in {work}/miter.v")
    keys = {}
    for line in open(os.path.join(work, "names.txt")):
        kind, name, key = line.rstrip("\n").split(" ", 2)
        if kind == "i":
            keys[name] = key
    return assigns, keys


def cone(assigns, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigns:
            stack.extend(re.findall(r"\b([ion]\d+)\b", assigns[net]))
    return seen


def solve(work, output, assigns, keys):
    match = re.fullmatch(r"\((\S+) \^ (\S+)\) \| (\S+)", assigns.get(output, ""))
    if not match:
        raise SystemExit(f"counterexample: output {output} is not a guarded difference in miter.v")
    left, right, guard = match.groups()
    nets = cone(assigns, [left, right])
    leaves = sorted(net for net in nets if net not in assigns and re.fullmatch(r"i\d+", net))
    path = os.path.join(work, f"cone_{output}.v")
    with open(path, "w") as file:
        file.write("module cone(%s, output d);\n" % ", ".join(["input " + leaf for leaf in leaves] or ["input unused"]))
        for net in sorted(nets):
            if net in assigns:
                file.write(f"  wire {net};\n")
        for net in sorted(nets):
            if net in assigns:
                file.write(f"  assign {net} = {assigns[net]};\n")
        file.write(f"  assign d = {left} ^ {right};\nendmodule\n")
    result = subprocess.run(
        ["yosys", "-p", f"read_verilog {path}; hierarchy -top cone; proc; flatten; sat -set d 1 -show-inputs"],
        capture_output=True, text=True)
    text = result.stdout + result.stderr
    os.remove(path)
    if result.returncode != 0:
        if "SAT solving finished - no model found" in text or "SAT problem is unsatisfiable" in text:
            return output, None
        raise SystemExit(f"counterexample: yosys failed on {output}:\n{text[-2000:]}")
    if "SAT solving finished - model found" not in text:
        if "no model found" in text:
            return output, None
        raise SystemExit(f"counterexample: no SAT verdict for {output}:\n{text[-2000:]}")
    values = dict(re.findall(r"\\(i\d+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M))
    missing = [leaf for leaf in leaves if leaf not in values]
    if missing:
        raise SystemExit(f"counterexample: SAT model of {output} lacks {len(missing)} inputs, first {missing[0]}")
    return output, {keys[leaf]: int(values[leaf]) for leaf in leaves if leaf in keys}


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    work = sys.argv[1]
    first_bit = int(sys.argv[2])
    jobs = int(sys.argv[3])
    outputs = sys.argv[4:]
    assigns, keys = read_miter(work)
    bit = first_bit
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for output, pattern in pool.map(lambda name: solve(work, name, assigns, keys), outputs):
            if pattern is None:
                print(f"# {output} none")
                continue
            for key in sorted(pattern):
                print(f"{bit} {pattern[key]} {key}")
            print(f"# {output} {bit} {len(pattern)}")
            bit += 1


if __name__ == "__main__":
    main()
