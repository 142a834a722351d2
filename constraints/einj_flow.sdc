set core_period 888.889
set reg_period 8000
source constraints/einj_clocks.sdc
source constraints/einj_ports.sdc

# test inputs
# synthesis and layout leave scan_en and test_mode free, so that shift paths get their
# hold repair and the scan enable its buffer tree, while the mode files hold them constant
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

source constraints/einj_crossings.sdc
