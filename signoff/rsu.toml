include = "signoff/rsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rsu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsu.sdc"]
vars = { RSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsu.sdc"]
vars = { RSU_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Ports the specification gives no budget: scan ports, clocks, resets and
# test controls in func, and every port in shift, where the functional ports
# are held by case analysis and timed against the same budgets at 10 ns.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
