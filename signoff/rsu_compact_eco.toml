# A metal-only ECO on the compact derivative's layout, at the 1.1 GHz grade at
# which the derivative is closed
include = ["signoff/rsu_compact.limits.toml", "signoff/rsu_common.toml"]
name = "rsu-compact-eco-$eco"
design = "build/compact/eco/$eco/design.json"

[vars]
eco = "trial"
grade_design = "build/grades/rsu_compact/design.json"
base = "build/compact/pnr/final"

[files]
synth = "build/compact/eco/$eco/synth/rsu.v"
def = "build/compact/eco/$eco/final.def"
gds = "build/compact/eco/$eco/final.gds"

# Sign-off holds the layers it is given unchanged, so these are the supply
# layers above the signal layers, as for the release's ECO.
[frozen]
start = "$base.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on spare cells, whose signal routing on M1 to M7 is the only change; the supply mesh on M8 and M9 and its cuts keep their masks"
