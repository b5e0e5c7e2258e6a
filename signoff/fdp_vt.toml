include = "signoff/fdp.limits.toml"
design = "design.json"

# about 100,000 cells: the proofs and netlist simulations need three times the default time-outs
patience = 3

# both clocks come from one root, edge-aligned, and are timed together
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
base = "build/flow/results/asap7/fdp/base"
start = "build/flow/results/asap7/fdp/base/6_final.odb"
vt = "build/flow/results/asap7/fdp/vt"

[files]
synth = "$base/1_2_yosys.v"
odb = "$vt/6_final.odb"
gds = "$vt/6_final.gds"

# the Vt step swaps masters of one footprint and touches no wire, port, pin or place
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the Vt step changes only the flavour of cells with the same footprint"

[[mode]]
name = "func"
sdc = ["constraints/fdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdp_shift.sdc"]

# the kit's models OR the written word into the old one, or are empty
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register bank answers only OKAY (0) or SLVERR (2), as the interface document's port table states"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wstrb"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and every write writes the whole register, as the interface document's port table states"

# leakage after the swap, recorded with the rest of the power figures; the Vt mix has no sign-off
# figure and is measured by make measure-vt on the same database
[[goal]]
figure = "leakage_power_mw"
