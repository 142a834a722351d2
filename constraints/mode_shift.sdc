source constraints/einj_clocks.sdc

# scan shift
# the scan flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode passes the reset pins straight to the logic
set_case_analysis 1 [get_ports test_mode]

source constraints/einj_ports.sdc
source constraints/einj_crossings.sdc
