include = "signoff/rsu_design.toml"
design = "design.json"

[files]
synth = "build/synth/rsu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
