# The 1.2 GHz grade, at which the layout is closed. Its design file is
# design.json with the core clock's period from the grade's limits, written by
# scripts/grade_design.py (make grade-designs).
include = ["signoff/rsu_1200.limits.toml", "signoff/rsu_common.toml"]
design = "$grade_design"

[vars]
grade_design = "build/grades/rsu_1200/design.json"

[files]
synth = "build/synth/rsu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
