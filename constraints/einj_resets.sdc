# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# core_rst_n is asserted asynchronously and released through its own synchronizer, so the
# path from the pin is bounded to one core period, whatever its input delay
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_func_period
# the assertion of core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n, bounded as core_rst_n
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $core_func_period
# the assertion of reg_rst_n has no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
