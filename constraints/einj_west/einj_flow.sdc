set core_period 888.889
set core_func_period 888.889
set reg_period 8000
source constraints/mode_flow.sdc

# early figures of the receive and scan inputs
# the sign-off counts the minimum delay of the receive pins and of the core_clk scan inputs from the register
# nearest the mean arrival, found on its own parasitics, and the flow finds its own on the flow's parasitics. on
# layout w4 the sign-off's reference stood 0.71 ps earlier at FF and 1.59 ps earlier at SS than the flow's, so the
# flow repairs both against a minimum delay 2 ps early
set_input_delay {*}$core_outside -min -2 $rx_ports
set_input_delay {*}$core_outside -min -2 [get_ports $core_scan_in]

# scan enable
# func and mbist hold scan_en at 0 by case analysis, and shift mode times it from its pin at the 100 MHz shift clock.
# the flow times scan_en only to give the shift paths their hold repair and the scan enable its buffer tree, so its
# setup at the core period, which drove a tree of 1,017 buffers on the wide-bank derivative's layout w2, is left to
# the mode files
set_false_path -setup -from [get_ports scan_en]
