# clock crossings
# core_clk and reg_clk are asynchronous, and every crossing goes through a two-flop synchronizer
# or carries data held stable from request to acknowledge, so one core period bounds the
# wires from core_clk to reg_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_func_period
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# reg_clk to core_clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_func_period
# no hold check from reg_clk to core_clk, as above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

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
