set core_period 833.333
set core_func_period 833.333
set reg_period 8000
source constraints/mode_flow.sdc

# receive hold
# the sign-off counts the receive pins' minimum delay from the register nearest the mean arrival, found on its own
# parasitics; the flow finds its own on the flow's parasitics. on the grade's layouts of release 1.6 the sign-off's
# reference register arrived early up to 4.3 ps before the flow's at SS and 1.3 ps at FF (make hold-margin), so the
# flow repairs the receive pins against a minimum delay 5 ps early. the figure covers what was measured, and is no bound
set_input_delay {*}$core_outside -min -5 $rx_ports

# scan enable
# func and mbist hold scan_en at 0 by case analysis, and shift mode times it from its pin at the 100 MHz shift
# clock, where the tester changes it. the flow times scan_en only to give the shift paths their hold repair and the
# scan enable its buffer tree; against the 1.2 GHz period its setup checks at the clock gates' test enables, about
# 190 ps ahead of their registers, and at the reg_clk registers through the crossing bound drove trees of 940 to
# 1,254 buffers on the grade's layouts. the flow keeps its hold checks and builds its tree for slew and load alone.
set_false_path -setup -from [get_ports scan_en]
