# The patch writes the frozen check's except list (its new flops and every
# cell it removed) beside its database, since the removals follow from the
# database and netlist that it starts from.
include = ["signoff/nqe.limits.toml", "build/eco/results/1_patch_frozen.toml"]
name = "nqe-eco"
# make eco-rtl writes it beside the patched copy of the tree, with every path
# counted from the project's root
design = "build/eco/src/design_eco.json"
# 92,000 cells: every tool gets three times its usual time
patience = 3

[vars]
eco = "build/eco"

[files]
synth = "$eco/flow/results/asap7/nqe/base/1_2_yosys.v"
odb = "$eco/results/6_final.odb"
gds = "$eco/results/6_final.gds"

# the frozen layout keeps its ports, pins, outline, placement and clock tree.
# except comes from the included list
[frozen]
start = "build/flow/results/asap7/nqe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the coalescing-disable bits and their packet register are new flops on existing clock leaves, and the patch removes the gates that it leaves without loads"

# changed instances are the cells that the frozen check counts as added,
# removed, resized or moved, over the placed cells of the ECO layout, which
# leave out fill, decap and taps
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 2.0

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

# interface bits that the specification holds constant or leaves unused

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_data[128]", "pcie_tx_data[129]", "pcie_tx_data[130]", "pcie_tx_data[131]", "pcie_tx_data[132]", "pcie_tx_data[133]",
    "pcie_tx_data[134]", "pcie_tx_data[135]", "pcie_tx_data[136]", "pcie_tx_data[137]", "pcie_tx_data[138]", "pcie_tx_data[139]",
    "pcie_tx_data[140]", "pcie_tx_data[141]", "pcie_tx_data[142]", "pcie_tx_data[143]", "pcie_tx_data[144]", "pcie_tx_data[145]",
    "pcie_tx_data[146]", "pcie_tx_data[147]", "pcie_tx_data[148]", "pcie_tx_data[149]", "pcie_tx_data[150]", "pcie_tx_data[151]",
    "pcie_tx_data[152]", "pcie_tx_data[153]", "pcie_tx_data[154]", "pcie_tx_data[155]", "pcie_tx_data[156]", "pcie_tx_data[157]",
    "pcie_tx_data[158]", "pcie_tx_data[159]", "pcie_tx_data[160]", "pcie_tx_data[161]", "pcie_tx_data[162]", "pcie_tx_data[163]",
    "pcie_tx_data[164]", "pcie_tx_data[165]", "pcie_tx_data[166]", "pcie_tx_data[167]", "pcie_tx_data[168]", "pcie_tx_data[169]",
    "pcie_tx_data[170]", "pcie_tx_data[171]", "pcie_tx_data[172]", "pcie_tx_data[173]", "pcie_tx_data[174]", "pcie_tx_data[175]",
    "pcie_tx_data[176]", "pcie_tx_data[177]", "pcie_tx_data[178]", "pcie_tx_data[179]", "pcie_tx_data[180]", "pcie_tx_data[181]",
    "pcie_tx_data[182]", "pcie_tx_data[183]", "pcie_tx_data[184]", "pcie_tx_data[185]", "pcie_tx_data[186]", "pcie_tx_data[187]",
    "pcie_tx_data[188]", "pcie_tx_data[189]", "pcie_tx_data[190]", "pcie_tx_data[191]", "pcie_tx_data[192]", "pcie_tx_data[193]",
    "pcie_tx_data[194]", "pcie_tx_data[195]", "pcie_tx_data[196]", "pcie_tx_data[197]", "pcie_tx_data[198]", "pcie_tx_data[199]",
    "pcie_tx_data[200]", "pcie_tx_data[201]", "pcie_tx_data[202]", "pcie_tx_data[203]", "pcie_tx_data[204]", "pcie_tx_data[205]",
    "pcie_tx_data[206]", "pcie_tx_data[207]", "pcie_tx_data[208]", "pcie_tx_data[209]", "pcie_tx_data[210]", "pcie_tx_data[211]",
    "pcie_tx_data[212]", "pcie_tx_data[213]", "pcie_tx_data[214]", "pcie_tx_data[215]", "pcie_tx_data[216]", "pcie_tx_data[217]",
    "pcie_tx_data[218]", "pcie_tx_data[219]", "pcie_tx_data[220]", "pcie_tx_data[221]", "pcie_tx_data[222]", "pcie_tx_data[223]",
    "pcie_tx_data[224]", "pcie_tx_data[225]", "pcie_tx_data[226]", "pcie_tx_data[227]", "pcie_tx_data[228]", "pcie_tx_data[229]",
    "pcie_tx_data[230]", "pcie_tx_data[231]", "pcie_tx_data[232]", "pcie_tx_data[233]", "pcie_tx_data[234]", "pcie_tx_data[235]",
    "pcie_tx_data[236]", "pcie_tx_data[237]", "pcie_tx_data[238]", "pcie_tx_data[239]", "pcie_tx_data[240]", "pcie_tx_data[241]",
    "pcie_tx_data[242]", "pcie_tx_data[243]", "pcie_tx_data[244]", "pcie_tx_data[245]", "pcie_tx_data[246]", "pcie_tx_data[247]",
    "pcie_tx_data[248]", "pcie_tx_data[249]", "pcie_tx_data[250]", "pcie_tx_data[251]", "pcie_tx_data[252]", "pcie_tx_data[253]",
    "pcie_tx_data[254]", "pcie_tx_data[255]",
]
reason = "no outbound packet carries more than 16 bytes of payload (interface, Outbound packets)"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_data[32]", "pcie_tx_data[33]", "pcie_tx_data[34]", "pcie_tx_data[35]", "pcie_tx_data[36]", "pcie_tx_data[37]",
    "pcie_tx_data[38]", "pcie_tx_data[39]", "pcie_tx_data[40]", "pcie_tx_data[41]", "pcie_tx_data[42]", "pcie_tx_data[43]",
    "pcie_tx_data[44]", "pcie_tx_data[45]", "pcie_tx_data[46]", "pcie_tx_data[47]", "pcie_tx_data[48]", "pcie_tx_data[49]",
    "pcie_tx_data[50]", "pcie_tx_data[51]", "pcie_tx_data[52]", "pcie_tx_data[53]", "pcie_tx_data[54]", "pcie_tx_data[55]",
    "pcie_tx_data[56]", "pcie_tx_data[57]", "pcie_tx_data[58]", "pcie_tx_data[59]", "pcie_tx_data[60]", "pcie_tx_data[61]",
    "pcie_tx_data[62]", "pcie_tx_data[63]",
]
reason = "dword 1 of a completion entry is zero, and an MSI-X message carries data in bits 31:0 only (interface, Completion entry)"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[0]", "pcie_tx_hdr[1]", "pcie_tx_hdr[2]", "pcie_tx_hdr[3]", "pcie_tx_hdr[4]", "pcie_tx_hdr[5]",
    "pcie_tx_hdr[7]",
]
reason = "the engine sends only MRd (20h) and MWr (60h), which differ in bit 6 alone"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[9]", "pcie_tx_hdr[11]", "pcie_tx_hdr[15]", "pcie_tx_hdr[16]", "pcie_tx_hdr[17]", "pcie_tx_hdr[18]",
    "pcie_tx_hdr[19]", "pcie_tx_hdr[20]", "pcie_tx_hdr[21]", "pcie_tx_hdr[22]", "pcie_tx_hdr[23]",
]
reason = "lengths are 1, 4 or 16 to 64 dwords in steps of 16, and bits 23:18 are reserved"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[30]", "pcie_tx_hdr[31]",
]
reason = "the tag is the submission queue number, below 44"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[32]", "pcie_tx_hdr[33]", "pcie_tx_hdr[34]", "pcie_tx_hdr[35]", "pcie_tx_hdr[36]", "pcie_tx_hdr[37]",
    "pcie_tx_hdr[38]", "pcie_tx_hdr[39]", "pcie_tx_hdr[40]", "pcie_tx_hdr[41]", "pcie_tx_hdr[42]", "pcie_tx_hdr[43]",
    "pcie_tx_hdr[44]", "pcie_tx_hdr[45]", "pcie_tx_hdr[46]", "pcie_tx_hdr[47]", "pcie_tx_hdr[48]", "pcie_tx_hdr[49]",
    "pcie_tx_hdr[50]", "pcie_tx_hdr[51]", "pcie_tx_hdr[52]", "pcie_tx_hdr[53]", "pcie_tx_hdr[54]", "pcie_tx_hdr[55]",
    "pcie_tx_hdr[56]", "pcie_tx_hdr[57]", "pcie_tx_hdr[58]", "pcie_tx_hdr[59]",
]
reason = "status, reserved and byte count fields are zero on requests"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[60]", "pcie_tx_hdr[61]", "pcie_tx_hdr[62]", "pcie_tx_hdr[63]",
]
reason = "first dword byte enables are Fh on every packet the engine sends"

[[allow]]
what = "constant_output"
names = [
    "pcie_tx_hdr[64]", "pcie_tx_hdr[65]",
]
reason = "every address the engine sends is dword aligned"

[[allow]]
what = "unread_input"
names = [
    "pcie_rx_hdr[18]", "pcie_rx_hdr[19]", "pcie_rx_hdr[20]", "pcie_rx_hdr[21]", "pcie_rx_hdr[22]", "pcie_rx_hdr[23]",
    "pcie_rx_hdr[35]", "pcie_rx_hdr[36]", "pcie_rx_hdr[37]", "pcie_rx_hdr[38]", "pcie_rx_hdr[39]", "pcie_rx_hdr[40]",
    "pcie_rx_hdr[41]", "pcie_rx_hdr[42]", "pcie_rx_hdr[43]", "pcie_rx_hdr[44]", "pcie_rx_hdr[45]", "pcie_rx_hdr[46]",
    "pcie_rx_hdr[47]",
]
reason = "reserved header fields"

[[allow]]
what = "unread_input"
names = [
    "pcie_rx_hdr[48]", "pcie_rx_hdr[49]", "pcie_rx_hdr[50]", "pcie_rx_hdr[51]", "pcie_rx_hdr[52]", "pcie_rx_hdr[53]",
    "pcie_rx_hdr[54]", "pcie_rx_hdr[55]", "pcie_rx_hdr[56]", "pcie_rx_hdr[57]", "pcie_rx_hdr[58]", "pcie_rx_hdr[59]",
]
reason = "the byte count of a completion is not needed: each read's entries are counted by beats against the read record"

[[allow]]
what = "unread_input"
names = [
    "ret_data[58]", "ret_data[59]",
]
reason = "no return link packet type uses bits 59:58"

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
