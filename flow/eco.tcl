set reports $::env(REPORT_DIR)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_thread_count $::env(NUM_CORES)

source flow/libraries.tcl
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# one file for both corners, read into each, since a single read leaves the fast corner's hold off
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::reports/$name.spef
    read_spef -corner slow $::reports/$name.spef
    read_spef -corner fast $::reports/$name.spef
}

# the flow's constraints leave scan_en and test_mode free, so that shift and functional
# paths are judged together
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
extract_wires eco_before

# setup margin of this last repair (ps): the sign-off has read setup 7.0 to 7.7 ps above this
# extraction, so 36 ps here keeps the sign-off above the +41.4 ps of release 1.0
set setup_margin 36

proc report_slack {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco %s: setup wns %.1f ps (%d ends), hold wns %.1f ps (%d ends), both corners" \
        $step $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
    puts [format "eco %s: %d slew, %d capacitance, %d fanout violations" $step $slew $capacitance $fanout]
    return [expr {$setup < $::setup_margin || $hold < 0 || $slew > 0 || $capacitance > 0 || $fanout > 0}]
}

if {![report_slack routed]} {
    puts "eco: nothing fails, layout kept"
    write_db $::env(DESIGN_OUT)
    exit
}
report_checks -path_delay max -group_path_count 20 > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/eco_before_hold.rpt

# repair on the routed layout
# only new and resized cells may move, so that the rest of the routing stands
remove_fillers
global_route -start_incremental
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_design -verbose
repair_timing -setup -setup_margin $::setup_margin -verbose
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement

extract_wires eco_after
report_slack repaired
report_checks -path_delay max -group_path_count 20 > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/eco_after_hold.rpt
write_db $::env(DESIGN_OUT)
