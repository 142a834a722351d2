set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_$mode.sdc
set_propagated_clock [all_clocks]

set name ${mode}_$corner
set side [expr {$corner eq "fast" ? "min" : "max"}]

# path classes
set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set classes [list \
    sram_to_column_partial [list -from $srams -to [get_cells u_check_delta.*]] \
    transmit_ports [list -to [get_ports {tx_data[*] tx_valid tx_flit_start}]] \
    receive_ports [list -from [get_ports {rx_data[*] rx_valid rx_flit_start}]] \
    scheduler_decision [list -to [get_cells u_sched.*]] \
    receive_crossbar [list -to [get_cells u_stage1.*]] \
    out_of_s0 [list -from [get_cells u_stage0.*]] \
    transmit_crossbar [list -to [get_cells u_stage8.*]] \
    register_block [list -to [get_cells u_csr.*]] \
    any [list]]

set out [open $reports/${name}_classes.rpt w]
foreach {class arguments} $classes {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
    if {![llength $paths]} {
        error "no constrained path in class $class"
    }
    set path [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 0]
    set ends [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 {*}$arguments]]
    puts [format "class %s %s %s: %s slack %.1f ps, %d failing ends, from %s to %s" $mode $corner $class $side \
        [get_property $path slack] $ends [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $out "class $class"
    close $out
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} {*}$arguments >> $reports/${name}_classes.rpt
    set out [open $reports/${name}_classes.rpt a]
}
close $out

# port register arrivals against the mean that the port budgets count from
set mean [mean_clock_arrival core_clk]
set receive [get_fanout -from [get_ports {rx_data[*] rx_valid rx_flit_start}] -endpoints_only -only_cells]
set transmit [get_fanin -to [get_ports {tx_data[*] tx_valid tx_flit_start}] -startpoints_only -only_cells]
foreach {stage cells} [list S0 $receive S8 $transmit] {
    set offsets {}
    set prefix [expr {$stage eq "S0" ? "u_stage0." : "u_stage8."}]
    foreach pin [get_pins -quiet -of_objects $cells -filter "name == CLK"] {
        if {[string first $prefix [get_full_name $pin]] != 0} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend offsets [list [expr {($early + $late) / 2 - $mean}] [get_full_name $pin]]
    }
    if {![llength $offsets]} {
        error "no clock pin among the port registers of $stage"
    }
    set offsets [lsort -real -index 0 $offsets]
    set sum [tcl::mathop::+ {*}[lmap offset $offsets { lindex $offset 0 }]]
    puts [format "arrival %s %s %s: %d port registers, %+.1f (%s) to %+.1f ps (%s) from the mean %.1f ps, average %+.1f ps" \
        $mode $corner $stage [llength $offsets] [lindex $offsets 0 0] [lindex $offsets 0 1] [lindex $offsets end 0] \
        [lindex $offsets end 1] $mean [expr {$sum / [llength $offsets]}]]
}
