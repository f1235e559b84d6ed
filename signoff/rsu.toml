include = "signoff/rsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rsu.v"
def = "build/pnr/placed.def"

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
