import glob
import os
import re

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# the kit's flops are UDPs, which update at once and race against a buffered
# clock in a zero-delay run, so these update with nonblocking assignments
SEQUENTIAL = {
    "DFFHQN": ("QN, D, CLK", "input D, CLK; output reg QN;",
               "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "input D, CLK; output reg Q;",
              "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "input D, CLK; output reg QN;",
               "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "input D, CLK; output reg Q;",
              "always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK", "input D, RESETN, SETN, CLK; output reg QN;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "  if (!RESETN) QN <= 1'b1;\n"
                  "  else if (!SETN) QN <= 1'b0;\n"
                  "  else QN <= ~D;"),
    "DHL": ("Q, D, CLK", "input D, CLK; output reg Q;",
            "always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("Q, D, CLK", "input D, CLK; output reg Q;",
            "always @(CLK or D) if (!CLK) Q <= D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "input ENA, SE, CLK; output GCLK; reg enable;",
            "always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
            "assign GCLK = CLK & enable;"),
}


def kit_modules(folder):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        name = os.path.basename(path)
        if "_SEQ_" in name or name == "dff.v":
            continue
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^`ifdef\s+_udp_def_(\w+)_.*?^`endif", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, list(primitives.values())


# the kit has Verilog for RVT cells only, so other flavours get renamed copies
def write_models(masters, path, folder=None):
    folder = folder or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                    "platforms/asap7/verilog/stdcell")
    modules, primitives = kit_modules(folder)
    if not modules:
        raise RuntimeError(f"no cell models in {folder}")
    missing = []
    out = ["`timescale 1ns/10ps"] + primitives
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            missing.append(master)
            continue
        base = match.group(1)
        family = re.sub(r"x\w*$", "", base)
        if family in SEQUENTIAL:
            ports, declarations, body = SEQUENTIAL[family]
            out.append(f"module {master} ({ports});\n{declarations}\n{body}\nendmodule")
        elif f"{base}_ASAP7_75t_R" in modules:
            text = modules[f"{base}_ASAP7_75t_R"]
            out.append(text.replace(f"{base}_ASAP7_75t_R", master, 1))
        else:
            missing.append(master)
    with open(path, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    return missing
