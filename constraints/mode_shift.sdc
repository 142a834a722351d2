source constraints/einj_clocks.sdc

# test mode passes the reset pins straight to the logic
set_case_analysis 1 [get_ports test_mode]

source constraints/einj_ports.sdc
source constraints/einj_resets.sdc

# the chip drives both clock ports from its one shift clock, so the paths between core_clk and reg_clk
# are timed as paths of one clock, setup and hold, with the crossing bounds of the functional modes left out

# scan enable
# the tester changes scan_en with the shift clock running, between the last shift and capture, so scan_en
# is timed from its pin with the scan ports' budget against core_clk, whose registers and clock gates hold
# most of its loads
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
