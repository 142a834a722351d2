include = ["signoff/einj.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "eco/release12_design.json"

# release 1.2: the LOG_STOP register in metal on the signed-off base of signoff/einj_base.toml, with its rtl and
# testbench, which make release12-sources makes from rtl/ and tb/
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/einj/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the change uses spare cells of the base layout and reroutes only the nets whose pins it changed"

# hand-off views that the change must leave as they were
[[rebuilt]]
committed = "views/einj.lef"
built = "build/eco/views/einj.lef"

[[rebuilt]]
committed = "views/einj_pins.csv"
built = "build/eco/views/einj_pins.csv"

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
