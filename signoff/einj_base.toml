include = "signoff/einj_layout.toml"
design = "eco/base_design.json"

[files]
synth = "build/einj/synth.v"
def = "build/einj/final.def"
gds = "build/einj/final.gds"

# hand-off views, committed from this layout
[[rebuilt]]
committed = "views/einj.lef"
built = "build/einj/views/einj.lef"

[[rebuilt]]
committed = "views/einj_pins.csv"
built = "build/einj/views/einj_pins.csv"
