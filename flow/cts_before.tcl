# clock wires priced on M5
set_wire_rc -clock -layer M5

# the tree is built to 45 ps, because its routed nets extract slower than the estimate that it is
# built on; the repair after it reads the constraints' 60 ps again
set_max_transition -clock_path 45 [all_clocks]

# a grade's clock gates among their registers
if {[info exists ::env(GATE_SPLIT_UM)] && $::env(GATE_SPLIT_UM) ne ""} {
    source $::env(FLOW_DIR)/gate_split.tcl
}
