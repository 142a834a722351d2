# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk buffers sized for their routed load
# the estimate reads a trunk net (one that feeds further tree buffers) up to a third under its routed
# and extracted slew, so a trunk driver goes up one size, among the buffers that the tree already uses,
# while its net reads over 36 ps here
set trunk_aim 36.0
set tree_buffers [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set cell [get_lib_cells -quiet */[$master getName]]
        if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
            dict set tree_buffers [$master getName] [get_property [lindex $cell 0] area]
        }
    }
}
set sizes [dict keys [lsort -real -index 1 -stride 2 $tree_buffers]]
set resized 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [sta::find_all_clk_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        set size [lsearch -exact $sizes [$master getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set trunk 0
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $sizes [[[$iterm getInst] getMaster] getName]] >= 0 && ![$iterm isOutputSignal]} {
                set trunk 1
            }
            set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {!$trunk || $slew <= $trunk_aim} continue
        replace_cell [sta::db_inst_to_sta [$driver getInst]] [lindex [get_lib_cells */[lindex $sizes [expr {$size + 1}]]] 0]
        incr changed
    }
    if {$changed == 0} break
    incr resized $changed
    estimate_parasitics -placement
}
puts "cts: $resized trunk buffer sizes raised, among [join $sizes {, }]"

# a grade's port stages at their clock offsets
if {[info exists ::env(PORT_STAGE_OFFSETS)] && $::env(PORT_STAGE_OFFSETS) ne ""} {
    source $::env(FLOW_DIR)/port_stages.tcl
}

# scan hops along the built tree, before hold is repaired
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper -setup
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
