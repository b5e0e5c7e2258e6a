include = "signoff/fdp.limits.toml"
design = "design.json"

# both clocks come from one root, edge-aligned, and are timed together
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
build = "build/flow/results/asap7/fdp/base"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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
