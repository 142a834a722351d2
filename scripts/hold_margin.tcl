source flow/libraries.tcl
read_corner_libraries fast
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_func.sdc
set_propagated_clock [all_clocks]

# hold slack of every endpoint within the window, by pin name (ps)
proc hold_slacks {window} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# the flow's extraction, then the sign-off's, in the same timer
read_spef $::env(FLOW_SPEF)
set flow [hold_slacks 30]
read_spef $::env(SIGNOFF_SPEF)
set signoff [hold_slacks 200]
puts [format "margin: worst hold at FF with the sign-off's parasitics in this timer %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# reading above the sign-off, for the endpoints that the flow reads within 30 ps of failing
foreach kind {register port} {
    set differences {}
    set worst_name ""
    dict for {name slack} $flow {
        set is_port [expr {[string first / $name] < 0}]
        if {$is_port != ($kind eq "port")} continue
        if {![dict exists $signoff $name]} {
            error "$name: no hold path within 200 ps with the sign-off's parasitics"
        }
        set difference [expr {$slack - [dict get $signoff $name]}]
        if {![llength $differences] || $difference > [tcl::mathfunc::max {*}$differences]} {
            set worst_name $name
        }
        lappend differences $difference
    }
    if {![llength $differences]} {
        puts "margin $kind: no endpoint within 30 ps"
        continue
    }
    set sorted [lsort -real $differences]
    set count [llength $sorted]
    puts [format "margin %s: %d endpoints within 30 ps, the flow reads at most %+.2f ps above the sign-off's parasitics (%s), 99th percentile %+.2f ps, mean %+.2f ps" \
        $kind $count [lindex $sorted end] $worst_name [lindex $sorted [expr {int(0.99 * ($count - 1))}]] \
        [expr {[tcl::mathop::+ {*}$sorted] / $count}]]
}
