include = ["signoff/einj_west.limits.toml", "signoff/einj_layout.toml", "signoff/einj_west_bumps.toml"]
design = "design.json"

# the west-edge derivative: the 1.125 GHz grade's rtl and clock, a layout of its own on the die turned a quarter,
# with the PHY pins on the west edge. the planted faults of the function run in signoff/einj.toml on the same rtl
[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[vars]
build_dir = "build/einj_west/balance"
sdc_dir = "constraints/einj_west"

# release 1.9: the register clock delayed at its root, so that scan capture between the two clock ports meets hold,
# and the register inputs' buffers resized to delay cells, on the derivative's own routed layout
[frozen]
start = "build/einj_west/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a chain of delay cells is put between the reg_clk port and its tree, and the register inputs' buffers are resized, with only their nets routed again"

# scan pins in func and mbist: 30% of the 1.125 GHz core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# the derivative's own outline, pins, abstract, scan chains and Liberty views
[[rebuilt]]
committed = "views/einj_west/einj_pins.csv"
built = "$build_dir/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj_west/einj.lef"
built = "$build_dir/views/einj.lef"

[[rebuilt]]
committed = "views/einj_west/einj_scan_chains.txt"
built = "$build_dir/views/einj_scan_chains.txt"

[[rebuilt]]
committed = "views/einj_west/einj_slow.lib"
built = "$build_dir/views/einj_slow.lib"

[[rebuilt]]
committed = "views/einj_west/einj_typical.lib"
built = "$build_dir/views/einj_typical.lib"

[[rebuilt]]
committed = "views/einj_west/einj_fast.lib"
built = "$build_dir/views/einj_fast.lib"

[[rebuilt]]
committed = "views/einj_west/einj_insertion_slow.csv"
built = "$build_dir/views/einj_insertion_slow.csv"

[[rebuilt]]
committed = "views/einj_west/einj_insertion_typical.csv"
built = "$build_dir/views/einj_insertion_typical.csv"

[[rebuilt]]
committed = "views/einj_west/einj_insertion_fast.csv"
built = "$build_dir/views/einj_insertion_fast.csv"

# power and IR drop from the virus alone, as for the 1.125 GHz grade
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# the mask store's eight banks
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
