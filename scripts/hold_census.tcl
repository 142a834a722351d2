source flow/libraries.tcl
read_corner_libraries $::env(CORNER)
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set out $::env(OUT)

# hold buffers present at an earlier stage
# each list holds the hold buffer names of one saved stage, so a buffer is charged to the first
# stage that has it
set stages {}
foreach entry [split [expr {[info exists ::env(STAGE_LISTS)] ? $::env(STAGE_LISTS) : ""}]] {
    if {$entry eq ""} continue
    lassign [split $entry =] stage file
    set handle [open $file]
    foreach name [split [string trim [read $handle]] \n] {
        if {![dict exists $stages $name]} {
            dict set stages $name $stage
        }
    }
    close $handle
}

# a list of this layout's hold buffers only
if {[info exists ::env(LIST_ONLY)]} {
    set handle [open $out w]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            puts $handle [$inst getName]
        }
    }
    close $handle
    exit
}

# parasitics and the flow's constraints, with scan_en free so that both hops and data are timed
# parasitics as the repair of each stage saw them, or the sign-off's
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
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
        write_spef $out.spef
        read_spef $out.spef
    }
    default {
        read_spef $::env(PARASITICS)
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_flow.sdc
set_propagated_clock [all_clocks]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

# endpoints behind hold buffers
set endpoints {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![is_hold [$load getInst]]} {
                lappend endpoints $load
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            lappend endpoints $bterm
        }
    }
}

# an endpoint list for the stage comparison
set sample {}
if {[info exists ::env(SAMPLE)]} {
    set handle [open $::env(SAMPLE)]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        lappend sample [lindex [split $line \t] 0]
    }
    close $handle
}

set table [open $out w]
puts $table [join {endpoint class start_unit end_unit cells masters stage inserted_ps slack_ps before_ps skew_ps clock_to_q_ps hold_time_ps startpoint cell_names} \t]
set done [dict create]
set summary [dict create]
set charged [dict create]

proc report_endpoint {table path_end pin_object chain} {
    global stages
    set start [get_full_name [$path_end startpoint]]
    set slack [expr {[$path_end slack] * 1e12}]

    # arrivals along the data path
    set arrivals [dict create]
    foreach point [$path_end points] {
        dict set arrivals [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
    }
    set end_arrival [expr {[$path_end data_arrival_time] * 1e12}]

    # the delay that the hold buffers add, from the original driver to the endpoint
    set inserted 0.0
    set driver [lindex $chain end]
    if {$driver ne "" && [dict exists $arrivals $driver]} {
        set inserted [expr {$end_arrival - [dict get $arrivals $driver]}]
    }

    # the clocks of the hop
    set skew ""
    set clock_to_q ""
    if {[regexp {^(.*)/(QN?)$} $start -> start_inst]} {
        set clock_pin [get_pins -quiet "$start_inst/CLK"]
        if {$clock_pin ne "" && [dict exists $arrivals $start]} {
            set launch [get_property $clock_pin arrival_min_rise]
            set capture [expr {([$path_end target_clk_delay] + [$path_end check_crpr]) * 1e12}]
            set skew [format %.1f [expr {$capture - $launch}]]
            set clock_to_q [format %.1f [expr {[dict get $arrivals $start] - $launch}]]
        }
    }

    # class of the endpoint
    set end_name [get_full_name $pin_object]
    if {[get_property $pin_object is_port]} {
        set class "transmit port"
        set end_unit port
    } else {
        set end_unit [unit_of $end_name]
        set cell [get_property [get_property $pin_object instance] ref_name]
        if {[string match fakeram* $cell]} {
            set class "SRAM input"
        } elseif {[string match */SI $end_name]} {
            set class [expr {[string match scan_in* $start] ? "scan input port" : "scan hop"}]
        } elseif {[string match rx_* $start]} {
            set class "receive port"
        } elseif {[string match */* $start]} {
            set class "data path"
        } else {
            set class "register and test ports"
        }
    }
    set start_unit [expr {[string match */* $start] ? [unit_of $start] : "port"}]

    set cells [lrange $chain 0 end-1]
    set masters [dict create]
    set stage_set [dict create]
    foreach cell_name $cells {
        dict incr masters [get_property [get_cells [string map {\\ ""} $cell_name]] ref_name]
        dict set stage_set [expr {[dict exists $stages $cell_name] ? [dict get $stages $cell_name] : "final"}] 1
    }
    set master_text [join [lmap {master count} $masters { format "%s*%d" [regsub {_ASAP7_75t_} $master _] $count }] ,]

    # totals by class
    global summary
    dict lappend summary $class [list [expr {$slack - $inserted}] $inserted $slack [llength $cells]]
    foreach cell_name $cells {
        dict set ::charged $cell_name $class
    }
    puts $table [join [list $end_name $class $start_unit $end_unit [llength $cells] $master_text \
        [join [lsort [dict keys $stage_set]] ,] [format %.1f $inserted] [format %.1f $slack] \
        [format %.1f [expr {$slack - $inserted}]] $skew $clock_to_q [format %.1f [expr {[$path_end margin] * 1e12}]] $start [join $cells ,]] \t]
}

# hold buffer chain back from an endpoint, ending with the original driver's pin
proc chain_of {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            lappend chain [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
            break
        }
        set inst [$driver getInst]
        if {![is_hold $inst]} {
            lappend chain [string map {\\ ""} [pin_name $driver]]
            break
        }
        lappend chain [$inst getName]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $chain
}

# one search for every endpoint, since a search for each is far slower
proc worst_paths {objects} {
    set ends [find_timing_paths -path_delay min -to $objects -group_path_count [expr {[llength $objects] + 10}] \
        -endpoint_path_count 1]
    set found [dict create]
    foreach path_end $ends {
        dict set found [get_full_name [$path_end pin]] $path_end
    }
    return $found
}

if {[info exists ::env(ALL)]} {
    # every endpoint, for the comparison of parasitics
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $ends {
        set name [get_full_name [$path_end pin]]
        puts $table [join [list $name - - - - - - - [format %.2f [expr {[$path_end slack] * 1e12}]] - - - - - -] \t]
        dict set done $name 1
    }
} elseif {[llength $sample]} {
    # the sample only, at whatever stage this layout is
    set objects {}
    foreach name $sample {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object ne ""} {
            lappend objects $object
        }
    }
    dict for {name path_end} [worst_paths $objects] {
        puts $table [join [list $name - - - - - - - [format %.1f [expr {[$path_end slack] * 1e12}]] - - - - - -] \t]
        dict set done $name 1
    }
} else {
    set objects {}
    set chains [dict create]
    foreach endpoint $endpoints {
        if {[$endpoint getTypeName] eq "dbBTerm"} {
            set name [$endpoint getName]
            set object [get_ports $name]
        } else {
            set name [string map {\\ ""} [pin_name $endpoint]]
            set object [get_pins $name]
        }
        if {[dict exists $chains $name]} continue
        dict set chains $name [chain_of [$endpoint getNet]]
        lappend objects $object
    }
    set found [worst_paths $objects]
    dict for {name path_end} $found {
        report_endpoint $table $path_end [$path_end pin] [dict get $chains $name]
        dict set done $name 1
    }

    # hold buffers ahead of a gate, charged to the worst endpoint behind it
    foreach object $objects {
        set name [get_full_name $object]
        if {[dict exists $found $name]} continue
        set ends [find_timing_paths -path_delay min -through $object]
        if {[llength $ends] == 0} {
            puts "census: no path through $name"
            continue
        }
        report_endpoint $table [lindex $ends 0] [[lindex $ends 0] pin] [dict get $chains $name]
        dict set done $name 1
    }
}
close $table
puts "census: [dict size $done] endpoints written to $out"

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# one line a class: endpoints, cells charged to it (each cell once, to the last endpoint that
# reached it), cells per endpoint, and the medians of slack before repair, delay added and slack after
set cells_by_class [dict create]
dict for {cell_name class} $charged {
    dict incr cells_by_class $class
}
dict for {class rows} $summary {
    set before [lmap row $rows { lindex $row 0 }]
    set failing [llength [lsearch -all -inline -not -exact [lmap value $before { expr {$value < 0} }] 0]]
    puts [format "census %-24s %5d endpoints, %5d cells, %.2f a path, %4d fail without, before %6.1f, added %5.1f, after %5.1f ps" \
        $class [llength $rows] [expr {[dict exists $cells_by_class $class] ? [dict get $cells_by_class $class] : 0}] \
        [expr {[::tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] / double([llength $rows])}] $failing \
        [median $before] [median [lmap row $rows { lindex $row 1 }]] [median [lmap row $rows { lindex $row 2 }]]]
}
