include = ["signoff/einj.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "eco/release14_design.json"

# release 1.4: the counters cleared at the write's action, in metal on the layout of release 1.3 (signoff/einj_scan.toml),
# with its testbench, which make release14-sources takes out of tb/
[files]
synth = "build/clear/synth.v"
def = "build/clear/final.def"
gds = "build/clear/final.gds"

[frozen]
start = "build/scan/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the counters' clear decodes are rewired and one spare inverter of the base layout is used, and only the nets whose pins changed are routed again"

# hand-off views and scan chains, which the change must leave as they were
[[rebuilt]]
committed = "views/einj.lef"
built = "build/clear/views/einj.lef"

[[rebuilt]]
committed = "views/einj_pins.csv"
built = "build/clear/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj_scan_chains.txt"
built = "build/clear/views/einj_scan_chains.txt"

# mutants of the LOG_STOP logic, which the bench must catch
[[fault]]
name = "log_stop_no_hold"
build = "python3 tests/faults/log_stop_mutants.py no_hold build/release14/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_late_full"
build = "python3 tests/faults/log_stop_mutants.py late_full build/release14/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_refused_write"
build = "python3 tests/faults/log_stop_mutants.py refused_write build/release14/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_no_reset"
build = "python3 tests/faults/log_stop_mutants.py no_reset build/release14/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_no_readback"
build = "python3 tests/faults/log_stop_mutants.py no_readback build/release14/src/rtl/einj_csr.sv"
fails = "bench"

# the counter clear registered again, one edge after the write's action
[[fault]]
name = "late_clear"
build = "python3 tests/faults/counter_clear_mutants.py late_clear build/release14/src/rtl/einj_csr.sv"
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
