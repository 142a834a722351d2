source constraints/einj_clocks.sdc

# functional mode
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers drive the resets, not the reset pins
set_case_analysis 0 [get_ports test_mode]

source constraints/einj_ports.sdc
source constraints/einj_crossings.sdc
source constraints/einj_resets.sdc
