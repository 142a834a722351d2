source constraints/einj_clocks.sdc
source constraints/einj_ports.sdc

# test inputs
# synthesis and layout leave scan_en and test_mode free, so that shift paths get their
# hold repair and the scan enable its buffer tree, while the mode files hold them constant
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
# test_mode is static in every mode, and each mode file holds it by case analysis, so the flow
# does not time it as a core_clk input into the reg_clk reset logic; the reset pins that it
# selects stay timed
set_false_path -from [get_ports test_mode]

source constraints/einj_crossings.sdc
source constraints/einj_resets.sdc
