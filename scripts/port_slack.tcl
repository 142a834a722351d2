set corner $::env(CORNER)
set view $::env(VIEW)
set views $::env(VIEW_DIR)

source flow/libraries.tcl
read_corner_libraries $corner

# early and late insertion delay that a Liberty view gives a clock pin, at an input slew (ps)
proc view_insertion {file pin slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set stop [string first "    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $stop]
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {$start < 0 || ![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"\\)" $body -> template values]} {
            error "$file: no $type on $pin"
        }
        regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set time [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index [expr {$i - 1}]]
                set before [lindex $values [expr {$i - 1}]]
                set fraction [expr {($slew - $low) / ([lindex $index $i] - $low)}]
                set time [expr {$before + $fraction * ([lindex $values $i] - $before)}]
                break
            }
        }
        lappend times $time
    }
    return $times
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
    read_sdc constraints/einj_func.sdc
    set_propagated_clock [all_clocks]
    foreach clock {core_clk reg_clk} {
        puts [format "insertion %s %s: mean %.1f ps at the registers" $corner $clock [mean_clock_arrival $clock]]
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

    # the budgets count from the clock at the block's registers, which is the clock at its
    # pin plus the insertion delay of the view, so the constraints are read a second time
    # with the delays moved once the slew at the pin is known
    set ::clock_tree_built 0
    read_sdc constraints/einj_func.sdc
    set_propagated_clock [all_clocks]
    set insertion [dict create]
    foreach clock {core_clk reg_clk} {
        set slew [get_property [get_pins u_einj/$clock] slew_max_rise]
        lassign [view_insertion $views/einj_$corner.lib $clock $slew] early late
        dict set insertion $clock [list $early $late]
        puts [format "insertion %s %s: %.1f ps early, %.1f ps late, at a slew of %.1f ps" $corner $clock $early $late $slew]
    }
    rename set_input_delay kept_set_input_delay
    rename set_output_delay kept_set_output_delay
    proc set_input_delay {args} { shifted_delay kept_set_input_delay input $args }
    proc set_output_delay {args} { shifted_delay kept_set_output_delay output $args }
    read_sdc constraints/einj_func.sdc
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
dict for {group ports} $groups {
    lassign $ports from to
    puts [format "ports %s %s %s: setup %.1f ps, hold %.1f ps" $view $corner $group \
        [worst $from $to max] [worst $from $to min]]
}
