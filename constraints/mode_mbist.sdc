source constraints/einj_clocks.sdc

# memory bist
# scan shift is off while the bist runs
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers drive the resets, not the reset pins
set_case_analysis 0 [get_ports test_mode]

# bist select
# a single register steers every SRAM input mux to the bist side, and after the scan swap it
# has only an inverted output, so that pin is held at 0.
set bist_select [get_cells u_mbist.active_q*]
set inverted [get_pins -quiet -of_objects $bist_select -filter "name == QN"]
if {[llength $inverted]} {
    # bist select held at 1, through its inverted output
    set_case_analysis 0 $inverted
} else {
    # bist select held at 1 on a true output
    set_case_analysis 1 [get_pins -of_objects $bist_select -filter "name == Q"]
}

source constraints/einj_ports.sdc
source constraints/einj_crossings.sdc
source constraints/einj_resets.sdc
