# a unit alone, for trial synthesis at the core clock
set core_period 888.889
set clock_port [get_ports clk]
create_clock -name core_clk -period $core_period $clock_port

# a quarter period on each side, so a path that passes straight through a unit, as the
# patch does, keeps half the period
set_input_delay [expr {$core_period / 4}] -clock core_clk [all_inputs]
set_output_delay [expr {$core_period / 4}] -clock core_clk [all_outputs]

set_clock_uncertainty -setup 27 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
