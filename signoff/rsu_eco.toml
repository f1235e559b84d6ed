# A metal-only ECO on the released layout, signed off at the 1.2 GHz grade, at
# which the layout is closed. The ECO's design file is the grade's with the
# patched RTL (scripts/eco_design.py); the constraints read the period from the
# grade's own design file.
include = ["signoff/rsu_1200.limits.toml", "signoff/rsu_common.toml"]
name = "rsu-eco-$eco"
design = "build/eco/$eco/design.json"

[vars]
eco = "trial"
grade_design = "build/grades/rsu_1200/design.json"
base = "build/pnr/final"

[files]
synth = "build/eco/$eco/synth/rsu.v"
def = "build/eco/$eco/final.def"
gds = "build/eco/$eco/final.gds"

# A metal-only change: cells, fill, pins and the clock tree stay where the
# base layout has them. Sign-off holds the layers it is given unchanged, so
# these are the supply layers above the signal layers. The change itself is
# routed on M1 to M7 and the cuts V1 to V6 between them.
[frozen]
start = "$base.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on spare cells, whose signal routing on M1 to M7 is the only change; the supply mesh on M8 and M9 and its cuts keep their masks"
