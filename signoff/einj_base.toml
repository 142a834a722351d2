include = ["signoff/einj.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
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

# scan pins in func and mbist: 30% of the 1.125 GHz core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# the 1.125 GHz grade's constraints
[vars]
sdc_dir = "constraints"

# the mask store's eight banks
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
