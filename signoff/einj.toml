include = ["signoff/einj.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "design.json"

# release 1.9: the register clock delayed at its root, so that scan capture between the two clock ports meets hold,
# and the register inputs' buffers resized to delay cells, on the layout of release 1.4 (signoff/einj_clear.toml)
[files]
synth = "build/balance/synth.v"
def = "build/balance/final.def"
gds = "build/balance/final.gds"

[frozen]
start = "build/clear/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a chain of delay cells is put between the reg_clk port and its tree, and the register inputs' buffers are resized, with only their nets routed again"

# hand-off views and scan chains, which the change must leave as they were
[[rebuilt]]
committed = "views/einj.lef"
built = "build/balance/views/einj.lef"

[[rebuilt]]
committed = "views/einj_pins.csv"
built = "build/balance/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj_scan_chains.txt"
built = "build/balance/views/einj_scan_chains.txt"

# mutants of the LOG_STOP logic, which the bench must catch
[[fault]]
name = "log_stop_no_hold"
build = "python3 tests/faults/log_stop_mutants.py no_hold"
fails = "bench"

[[fault]]
name = "log_stop_late_full"
build = "python3 tests/faults/log_stop_mutants.py late_full"
fails = "bench"

[[fault]]
name = "log_stop_refused_write"
build = "python3 tests/faults/log_stop_mutants.py refused_write"
fails = "bench"

[[fault]]
name = "log_stop_no_reset"
build = "python3 tests/faults/log_stop_mutants.py no_reset"
fails = "bench"

[[fault]]
name = "log_stop_no_readback"
build = "python3 tests/faults/log_stop_mutants.py no_readback"
fails = "bench"

# the counter clear registered again, one edge after the write's action
[[fault]]
name = "late_clear"
build = "python3 tests/faults/counter_clear_mutants.py late_clear"
fails = "bench"

# power and IR drop from the virus alone, from the first to the last egress beat, because the register
# set-up before it fills most of the workload run and its length follows the seed
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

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
