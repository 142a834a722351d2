set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics of the stage
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source flow/fastroute.tcl
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "$reports/${stage}_$corner.spef"}]
        write_spef $spef
        read_spef $spef
    }
}

# port budgets follow the tree once it stands
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_DIR)/einj_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# slack
set name "${stage}_${mode}_${corner}"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${name}_hold.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "stage %s mode %s corner %s: setup wns %.1f ps tns %.1f ps (%d ends), hold wns %.1f ps tns %.1f ps (%d ends)" \
    $stage $mode $corner $setup_wns $setup_tns [sta::endpoint_violation_count max] \
    $hold_wns $hold_tns [sta::endpoint_violation_count min]]

if {$mode ne "func"} {
    exit
}

# limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.rpt
puts [format "stage %s corner %s: %d slew, %d capacitance, %d fanout violations" $stage $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances 0
set logic 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr logic
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "stage %s: %d instances, %d logic cells, %.1f%% SLVT, utilization %.1f%%" $stage \
    $instances $logic [expr {100.0 * $slvt / $logic}] [expr {100.0 * $area / $core_area}]]

if {!$::clock_tree_built} {
    exit
}

# clock arrival at the core_clk registers, midway between early and late, as the port budgets take it
set arrivals [dict create]
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals [get_full_name $pin] [expr {($late + $early) / 2}]
}
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "stage %s corner %s: core_clk at %d registers from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $stage $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

# sram clock pins against the registers
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "stage %s corner %s: %s at %.1f ps, %.1f ps from the mean" $stage $corner \
        [get_full_name $pin] [expr {($late + $early) / 2}] [expr {($late + $early) / 2 - $mean}]]
}

# registers on port paths against the mean
set receive [get_fanout -from [get_ports {rx_data[*] rx_valid rx_flit_start}] -endpoints_only -only_cells]
set transmit [get_fanin -to [get_ports {tx_data[*] tx_valid tx_flit_start}] -startpoints_only -only_cells]
foreach {group cells} [list receive $receive transmit $transmit] {
    set worst 0.0
    set count 0
    foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$pin eq "" || ![dict exists $arrivals [get_full_name $pin]]} continue
        set offset [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        incr count
    }
    puts [format "stage %s corner %s: %s port registers %d, worst %.1f ps from the mean" $stage $corner $group $count $worst]
}

# clock slew at every clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock == true"] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "stage %s corner %s: clock slew at most %.1f ps (%s)" $stage $corner $worst_slew $worst_pin]
report_clock_skew -setup > $reports/${name}_skew.rpt
report_clock_skew -hold >> $reports/${name}_skew.rpt
