set corner $::env(CORNER)
set view $::env(VIEW)
set views $::env(VIEW_DIR)

source flow/libraries.tcl
read_corner_libraries $corner

# early and late arrival of a rising clock edge at a pin (ps)
proc rising_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# an input delay moves by the insertion on its launch side and an output delay by the
# insertion on its capture side: late launch and early capture for -max, the reverse for -min
proc shifted_delay {command direction arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    lassign [dict get $::insertion $clock] early late
    set value_at [lsearch -regexp $arguments {^-?[0-9.]+$}]
    set value [lindex $arguments $value_at]
    set sides [lsearch -all -inline -regexp $arguments {^-(max|min)$}]
    if {![llength $sides]} { set sides {-max -min} }
    set before [lsearch -all -inline -not -regexp [lrange $arguments 0 [expr {$value_at - 1}]] {^-(max|min)$}]
    set after [lrange $arguments [expr {$value_at + 1}] end]
    foreach side $sides {
        if {$direction eq "input"} {
            set shift [expr {$side eq "-max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "-max" ? -$early : -$late}]
        }
        $command {*}$before $side [expr {$value + $shift}] {*}$after
    }
}

if {$view eq "flat"} {
    read_db $::env(DESIGN_DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/einj_func.sdc
    set_propagated_clock [all_clocks]
    foreach clock {core_clk reg_clk} {
        set register [lindex [at_mean_arrival $clock] end]
        lassign [rising_arrival $clock [get_pins $register]] early late
        puts [format "insertion %s %s %s: %s, %.1f ps early, %.1f ps late, mean %.1f ps" $view $corner $clock \
            [get_full_name $register] $early $late [mean_clock_arrival $clock]]
    }
} else {
    # a chip top with one engine, its ports wired straight to the engine's
    set work $::env(WORK_DIR)
    file mkdir $work
    set netlist [open $views/einj.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $work/einj_chip.v w]
    puts $wrapper "module einj_chip ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  einj u_einj ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/einj.lef
    read_liberty $views/einj_$corner.lib
    read_verilog $work/einj_chip.v
    link_design einj_chip

    # the budgets count from the clock at the reference register, which the views give beside the
    # Liberty with the same BUFx4 on the clock port as here, so the port delays move by that arrival
    set insertion [dict create]
    set table [open $views/einj_insertion_$corner.csv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] clock row_corner register early late
        if {$row_corner ne $corner} {
            error "$views/einj_insertion_$corner.csv: a row of corner $row_corner"
        }
        dict set insertion $clock [list $early $late]
        puts [format "insertion %s %s %s: %s, %.1f ps early, %.1f ps late" $view $corner $clock $register $early $late]
    }
    close $table
    foreach clock {core_clk reg_clk} {
        if {![dict exists $insertion $clock]} {
            error "$views/einj_insertion_$corner.csv: no row for $clock"
        }
    }
    set ::clock_tree_built 0
    rename set_input_delay kept_set_input_delay
    rename set_output_delay kept_set_output_delay
    proc set_input_delay {args} { shifted_delay kept_set_input_delay input $args }
    proc set_output_delay {args} { shifted_delay kept_set_output_delay output $args }
    read_sdc $::env(SDC_DIR)/einj_func.sdc
    rename set_input_delay {}
    rename set_output_delay {}
    rename kept_set_input_delay set_input_delay
    rename kept_set_output_delay set_output_delay
    set_propagated_clock [all_clocks]
}

# worst slack of a port group, setup or hold (ps)
proc worst {from to side} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach {option ports} [list -from $from -to $to] {
        if {![llength $ports]} continue
        foreach path [find_timing_paths {*}$options $option $ports] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} {
        error "no constrained path from $from to $to"
    }
    return $worst
}

set groups [dict create \
    rx [list [get_ports {rx_data[*] rx_valid rx_flit_start}] {}] \
    tx [list {} [get_ports {tx_data[*] tx_valid tx_flit_start}]] \
    csr [list [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] [get_ports {csr_ack csr_rdata[*]}]]]
set slack [dict create]
dict for {group ports} $groups {
    lassign $ports from to
    dict set slack $group [list [worst $from $to max] [worst $from $to min]]
    puts [format "ports %s %s %s: setup %.1f ps, hold %.1f ps" $view $corner $group {*}[dict get $slack $group]]
}

# clock reconvergence credit
# the flat run credits the tree that a port register shares with the reference register, which
# the Liberty session cannot see, so the part of the slack that this credit gives is reported
if {$view eq "flat"} {
    sta::set_crpr_enabled 0
    dict for {group ports} $groups {
        lassign $ports from to
        lassign [dict get $slack $group] setup hold
        puts [format "credit %s %s %s: setup %.1f ps, hold %.1f ps" $view $corner $group \
            [expr {$setup - [worst $from $to max]}] [expr {$hold - [worst $from $to min]}]]
    }
}
