include = ["signoff/einj.limits.toml", "signoff/einj_layout.toml", "signoff/einj_bumps.toml"]
design = "eco/release13_design.json"

# release 1.3: the LOG_STOP register on a scan chain, in metal on the layout of release 1.2 (signoff/einj_log_stop.toml),
# with its rtl and testbench, which make release13-sources takes out of rtl/ and tb/
[files]
synth = "build/scan/synth.v"
def = "build/scan/final.def"
gds = "build/scan/final.gds"

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the scan mux of LOG_STOP uses spare cells of the base layout, and only the nets whose pins it changed are routed again"

# hand-off views that the change must leave as they were, and the chains, which a later change must leave alone
[[rebuilt]]
committed = "views/einj.lef"
built = "build/scan/views/einj.lef"

[[rebuilt]]
committed = "views/einj_pins.csv"
built = "build/scan/views/einj_pins.csv"

[[rebuilt]]
committed = "views/einj_scan_chains.txt"
built = "build/scan/views/einj_scan_chains.txt"

# mutants of the LOG_STOP logic, which the bench must catch
[[fault]]
name = "log_stop_no_hold"
build = "python3 tests/faults/log_stop_mutants.py no_hold build/release13/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_late_full"
build = "python3 tests/faults/log_stop_mutants.py late_full build/release13/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_refused_write"
build = "python3 tests/faults/log_stop_mutants.py refused_write build/release13/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_no_reset"
build = "python3 tests/faults/log_stop_mutants.py no_reset build/release13/src/rtl/einj_csr.sv"
fails = "bench"

[[fault]]
name = "log_stop_no_readback"
build = "python3 tests/faults/log_stop_mutants.py no_readback build/release13/src/rtl/einj_csr.sv"
fails = "bench"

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
