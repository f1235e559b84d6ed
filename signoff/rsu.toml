# The 1.1 GHz grade of the layout that is closed at 1.2 GHz
include = ["signoff/rsu.limits.toml", "signoff/rsu_common.toml"]
design = "$grade_design"

[vars]
grade_design = "design.json"

[files]
synth = "build/synth/rsu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
