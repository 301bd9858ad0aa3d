include = "signoff/nqe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/nqe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nqe/base/6_final.odb"
gds = "build/flow/results/asap7/nqe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nqe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[power]
mode = "func"
