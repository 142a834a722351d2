set sram_macros {fakeram7_256x256 fakeram7_256x32}
set core_period 888.889
set core_func_period 888.889
set reg_period 8000
source constraints/mode_flow.sdc

# receive hold
# the sign-off counts the receive pins' minimum delay from the register nearest the mean arrival, found on its own
# parasitics, and the flow finds its own on the flow's parasitics; the two stood up to 4.3 ps apart at SS and 1.3 ps
# at FF on the 1.2 GHz grade's layouts of release 1.6, whose tree and port stages the derivative's flow builds the
# same way, so the flow repairs the receive pins against a minimum delay 5 ps early
set_input_delay {*}$core_outside -min -5 $rx_ports

# scan enable
# func and mbist hold scan_en at 0 by case analysis, and shift mode times it from its pin at the 100 MHz shift clock.
# the flow times scan_en only to give the shift paths their hold repair and the scan enable its buffer tree, so its
# setup at the core period, which on layout w2 drove a tree of 1,017 buffers, is left to the mode files
set_false_path -setup -from [get_ports scan_en]
