set core_period 833.333
set core_func_period 833.333
set reg_period 8000
source constraints/mode_flow.sdc

# receive hold
# the sign-off counts the receive pins' minimum delay from the register nearest the mean arrival, found on its
# own parasitics. on the grade's layout that register's early arrival stood 6.9 ps before that of the register
# found on the flow's parasitics, so the flow repairs the receive pins against a minimum delay 7 ps early
set_input_delay {*}$core_outside -min -7 $rx_ports
