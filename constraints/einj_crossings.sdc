# clock crossings
# core_clk and reg_clk are asynchronous in the functional modes, and every crossing goes through a
# two-flop synchronizer or carries data held stable from request to acknowledge, so one core period
# bounds the wires from core_clk to reg_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_func_period
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# reg_clk to core_clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_func_period
# no hold check from reg_clk to core_clk, as above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
