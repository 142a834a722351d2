include = ["signoff/einj_1200.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "design_1200.json"

# the 1.2 GHz grade: a layout of its own, built from rtl/ at the grade's period, with the outline and pins of the
# 1.125 GHz grade
[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[vars]
build_dir = "build/einj_1200/balance"
sdc_dir = "constraints/einj_1200"

# release 1.9: the register clock delayed at its root, so that scan capture between the two clock ports meets hold,
# and the register inputs' buffers resized to delay cells, on the derivative's own routed layout
[frozen]
start = "build/einj_1200/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a chain of delay cells is put between the reg_clk port and its tree, and the register inputs' buffers are resized, with only their nets routed again"

# scan pins in func and mbist: 30% of the 1.2 GHz core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# the chip takes either grade in the same place, so the pin table is the 1.125 GHz grade's
[[rebuilt]]
committed = "views/einj_pins.csv"
built = "$build_dir/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj_1200/einj.lef"
built = "$build_dir/views/einj.lef"

[[rebuilt]]
committed = "views/einj_1200/einj_scan_chains.txt"
built = "$build_dir/views/einj_scan_chains.txt"

# the grade's Liberty views, one corner a session, and the insertion tables that go with them
[[rebuilt]]
committed = "views/einj_1200/einj_slow.lib"
built = "$build_dir/views/einj_slow.lib"

[[rebuilt]]
committed = "views/einj_1200/einj_typical.lib"
built = "$build_dir/views/einj_typical.lib"

[[rebuilt]]
committed = "views/einj_1200/einj_fast.lib"
built = "$build_dir/views/einj_fast.lib"

[[rebuilt]]
committed = "views/einj_1200/einj_insertion_slow.csv"
built = "$build_dir/views/einj_insertion_slow.csv"

[[rebuilt]]
committed = "views/einj_1200/einj_insertion_typical.csv"
built = "$build_dir/views/einj_insertion_typical.csv"

[[rebuilt]]
committed = "views/einj_1200/einj_insertion_fast.csv"
built = "$build_dir/views/einj_insertion_fast.csv"

# power and IR drop from the virus alone, as for the 1.125 GHz grade
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# the mask store's eight banks
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
