include = ["signoff/einj_wide.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "design_wide.json"

# the wide-bank derivative: a layout of its own, built from its own file list at the 1.125 GHz grade's period,
# with the outline and pins of the 1.125 GHz grade
[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[vars]
build_dir = "build/einj_wide/balance"
sdc_dir = "constraints/einj_wide"

# release 1.9: the register clock delayed at its root, so that scan capture between the two clock ports meets hold,
# and the register inputs' buffers resized to delay cells, on the derivative's own routed layout
[frozen]
start = "build/einj_wide/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a chain of delay cells is put between the reg_clk port and its tree, and the register inputs' buffers are resized, with only their nets routed again"

# scan pins in func and mbist: 30% of the 1.125 GHz core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# the chip takes the derivative in the same place as the 1.125 GHz grade, so the pin table and abstract are that grade's
[[rebuilt]]
committed = "views/einj_pins.csv"
built = "$build_dir/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj.lef"
built = "$build_dir/views/einj.lef"

[[rebuilt]]
committed = "views/einj_wide/einj_scan_chains.txt"
built = "$build_dir/views/einj_scan_chains.txt"

# the derivative's Liberty views, one corner a session, and the insertion tables that go with them
[[rebuilt]]
committed = "views/einj_wide/einj_slow.lib"
built = "$build_dir/views/einj_slow.lib"

[[rebuilt]]
committed = "views/einj_wide/einj_typical.lib"
built = "$build_dir/views/einj_typical.lib"

[[rebuilt]]
committed = "views/einj_wide/einj_fast.lib"
built = "$build_dir/views/einj_fast.lib"

[[rebuilt]]
committed = "views/einj_wide/einj_insertion_slow.csv"
built = "$build_dir/views/einj_insertion_slow.csv"

[[rebuilt]]
committed = "views/einj_wide/einj_insertion_typical.csv"
built = "$build_dir/views/einj_insertion_typical.csv"

[[rebuilt]]
committed = "views/einj_wide/einj_insertion_fast.csv"
built = "$build_dir/views/einj_insertion_fast.csv"

# power and IR drop from the virus alone, as for the 1.125 GHz grade
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# the mask store's four macros
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# mutants of the mask store's read-modify-write and BIST column map
[[fault]]
name = "wide_wrong_column"
build = "python3 tests/faults/wide_mutants.py wrong_column"
fails = "bench"

[[fault]]
name = "wide_merge_staged"
build = "python3 tests/faults/wide_mutants.py merge_staged"
fails = "bench"

[[fault]]
name = "wide_dropped_write"
build = "python3 tests/faults/wide_mutants.py dropped_write"
fails = "bench"

[[fault]]
name = "wide_write_address"
build = "python3 tests/faults/wide_mutants.py write_address"
fails = "bench"

# no run of the locked bench meets a mask write with a core reset, so the unit testbench catches this one
[[fault]]
name = "wide_reset_write"
build = "python3 tests/faults/wide_mutants.py reset_write"
command = "mkdir -p build/wide_unit && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module wide_mask_store_tb --Mdir build/wide_unit -o tb tests/wide_mask_store_tb.sv rtl_wide/einj_mask_store.sv rtl_wide/einj_sram_256x256.sv sim/fakeram7_256x256.sv && build/wide_unit/tb"
says = "the wide mask store differs from the expected contents"

[[fault]]
name = "wide_bist_lower_only"
build = "python3 tests/faults/wide_mutants.py bist_lower_only"
fails = "bench"
