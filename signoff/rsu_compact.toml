# The compact derivative at the 1.1 GHz grade, on its own outline and layout
include = ["signoff/rsu_compact.limits.toml", "signoff/rsu_common.toml"]
design = "$grade_design"

[vars]
grade_design = "build/grades/rsu_compact/design.json"

[files]
synth = "build/compact/synth/rsu.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"
