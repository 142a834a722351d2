set_thread_count $::env(NUM_CORES)
set reports $::env(REPORT_DIR)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $reports

source flow/libraries.tcl
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one file for both corners, read into each, since a single read leaves the fast corner's hold off
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::reports/$name.spef
    read_spef -corner slow $::reports/$name.spef
    read_spef -corner fast $::reports/$name.spef
}
extract_wires balance_before

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_shift.sdc
set_propagated_clock [all_clocks]

# worst hold slack (ps) of the capture paths from one clock port's registers to the other's, at one corner
proc worst_hold {from to corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "balance: no hold path from $from to $to at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# slacks of both directions at both corners, and the least of them
proc capture_slack {step} {
    set slacks {}
    set least ""
    foreach corner {slow fast} {
        set into_core [worst_hold reg_clk core_clk $corner]
        set into_reg [worst_hold core_clk reg_clk $corner]
        if {$step ne ""} {
            puts [format "balance %s %s: hold %.1f ps from reg_clk to core_clk, %.1f ps from core_clk to reg_clk" \
                $step $corner $into_core $into_reg]
        }
        dict set slacks $corner [list $into_core $into_reg]
        set least [expr {$least eq "" ? min($into_core, $into_reg) : min($least, $into_core, $into_reg)}]
    }
    dict set slacks least $least
    return $slacks
}

proc report_capture {name} {
    foreach corner {slow fast} {
        foreach {from to} {reg_clk core_clk core_clk reg_clk} {
            report_checks -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
                -format full_clock_expanded >> $::reports/${name}_hold.rpt
        }
    }
}

set before [capture_slack routed]
report_capture balance_before

# Scan capture in shift mode clocks both ports from one tester clock, so the registers that reg_clk
# launches into core_clk registers see the core tree's larger insertion as hold. A chain of delay cells
# between the reg_clk port and its tree moves the whole reg_clk domain later, which its port budgets
# follow, until the hold of both directions is balanced at both corners.
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_net [$block findNet reg_clk]
set root_pins [$port_net getITerms]
if {[llength $root_pins] != 1} {
    error "balance: reg_clk drives [llength $root_pins] pins, not the root of one tree"
}
set root_pin [lindex $root_pins 0]
set root [$root_pin getInst]
set root_box [$root getBBox]
puts [format "balance: reg_clk root %s %s at (%.3f, %.3f)" [$root getName] [[$root getMaster] getName] \
    [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]

# only the chain may move, so that the rest of the routing stands
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# one delay cell more at the head of the chain, beside the root
set chain {}
proc add_delay {} {
    global block port_net root_pin root_box chain
    set index [expr {[llength $chain] + 1}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] reg_clk_balance_$index]
    set net [odb::dbNet_create $block reg_clk_delayed_$index]
    $net setSigType CLOCK
    $cell setLocation [$root_box xMin] [$root_box yMin]
    $cell setPlacementStatus PLACED
    set head [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : $root_pin}]
    $head disconnect
    $head connect $net
    [$cell findITerm Y] connect $net
    [$cell findITerm A] connect $port_net
    lappend chain $cell
}

# The first cell gives each direction's change for one stage at each corner, which differ by the
# derates. The chain takes as many cells as bring the hold into core_clk up to the hold into reg_clk at
# every corner, and its last cells are then sized down on the routed wires, where the balance is found.
add_delay
set after_one [capture_slack "one cell"]
set best_count 1
foreach corner {slow fast} {
    lassign [dict get $before $corner] into_core into_reg
    lassign [dict get $after_one $corner] one_into_core one_into_reg
    set stages [expr {($into_reg - $into_core) / (($one_into_core - $into_core) - ($one_into_reg - $into_reg))}]
    set best_count [expr {max($best_count, int(ceil($stages)))}]
}
if {$best_count > 12} {
    error "balance: the chain would take $best_count cells"
}
while {[llength $chain] < $best_count} {
    add_delay
}

# The delay cells drive weakly, and at SS the last one gave the root buffer's input up to 70 ps of slew
# against the limit of 60. The cell next to the root is therefore a BUFx4, with one delay cell more
# ahead of it, and the sizing below takes back what the buffer adds.
replace_cell [[lindex $chain 0] getName] BUFx4_ASAP7_75t_R
add_delay
puts "balance: [expr {[llength $chain] - 1}] delay cells and a BUFx4 at the root"

proc place_and_route {} {
    global block held chain port_net reports
    detailed_placement
    check_placement
    foreach net [concat [list $port_net] [lmap cell $chain { [$cell findITerm Y] getNet }]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source flow/fastroute.tcl
    global_route -end_incremental
    detailed_route -output_drc $reports/balance_route_drc.rpt -verbose 1
}
place_and_route
extract_wires balance_chain
set routed [capture_slack "chain routed"]

# capture endpoints under the hold margin at either corner, by name
set hold_margin $::env(HOLD_SLACK_MARGIN)
proc short_captures {} {
    set pins {}
    foreach corner {slow fast} {
        foreach {from to} {reg_clk core_clk core_clk reg_clk} {
            foreach path [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
                -slack_max $::hold_margin -group_path_count 10000 -endpoint_path_count 1] {
                dict set pins [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
        }
    }
    return $pins
}

# Sizes of the last two cells, judged on the routed wires: the fewest capture endpoints under the margin,
# then the most slack. The derates on the longer tree narrow the window between the two directions to a
# few ps at FF on some layouts, and the endpoints left under it get a delay cell of their own below.
set last [lindex $chain 1]
set next [lindex $chain 2]
set best ""
foreach next_master [expr {$next eq "" ? [list ""] : $delay_masters}] {
    foreach last_master $delay_masters {
        replace_cell [$last getName] $last_master
        if {$next ne ""} {
            replace_cell [$next getName] $next_master
        }
        set short [dict size [short_captures]]
        set margin [dict get [capture_slack ""] least]
        if {$best eq "" || $short < [lindex $best 0] || ($short == [lindex $best 0] && $margin > [lindex $best 1])} {
            set best [list $short $margin $last_master $next_master]
        }
    }
}
lassign $best short margin last_master next_master
replace_cell [$last getName] $last_master
if {$next ne ""} {
    replace_cell [$next getName] $next_master
}
puts [format "balance: last cells sized to %s and %s, %d capture endpoints under %s ps, worst capture hold %.1f ps" \
    $last_master [expr {$next_master eq "" ? "none" : $next_master}] $short $hold_margin $margin]

# a delay cell at each capture endpoint still under the margin, the smallest that restores it
set padded {}
proc endpoint_hold {pin} {
    set least ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set least [expr {$least eq "" ? $slack : min($least, $slack)}]
        }
    }
    return $least
}
dict for {name pin} [short_captures] {
    set before_pad [endpoint_hold $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set sink [$iterm getInst]
    set index [expr {[llength $padded] + 1}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] hold_capture_$index]
    set net [odb::dbNet_create $block hold_capture_net_$index]
    set box [$sink getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set data [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm Y] connect $net
    [$cell findITerm A] connect $data
    lappend padded $cell
    set chosen ""
    foreach master $delay_masters {
        replace_cell [$cell getName] $master
        set after_pad [endpoint_hold $pin]
        if {$after_pad >= $hold_margin} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        error "balance: $name holds by [format %.1f $after_pad] ps behind the largest delay cell"
    }
    puts [format "balance: %s padded by %s %s, hold %.1f to %.1f ps" $name [$cell getName] $chosen $before_pad $after_pad]
}
puts "balance: [llength $padded] capture endpoints padded"

# The later reg_clk tree takes more of the 5% derates between the port budgets' reference register and
# each capture register, so the inputs into reg_clk registers lose hold. Each input port whose paths
# into them fall under the margin gets the smallest delay cell that restores it as its input buffer, as
# the receive pins of the 1.2 GHz grade have. The new wires also move the core_clk reference register by
# a ps or so, which took a scan input of the wide-bank derivative from +0.016 to -0.01 ps at SS, so the
# other inputs outside the PHY bus under the margin get a delay cell ahead of their first cell. The PHY's
# receive pins keep the repair of their own flow.
proc port_hold {port {clock ""}} {
    set least ""
    set into [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -from $port {*}$into \
            -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            set least [expr {$least eq "" ? $slack : min($least, $slack)}]
        }
    }
    return $least
}
set resized {}
set held_inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk reg_clk} || [string match rx_* $name]} { continue }
    set slack [port_hold $port]
    if {$slack eq "" || $slack >= $hold_margin} { continue }
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        error "balance: $name holds by [format %.1f $slack] ps and has no input buffer"
    }
    set chosen ""
    if {[port_hold $port reg_clk] ne "" && [port_hold $port reg_clk] < $hold_margin} {
        foreach master $delay_masters {
            replace_cell [$buffer getName] $master
            set after [port_hold $port]
            if {$after >= $hold_margin} {
                set chosen $master
                break
            }
        }
        lappend resized $buffer
    }
    if {$chosen ne ""} {
        puts [format "balance: %s input buffer %s sized to %s, hold %.1f to %.1f ps" $name [$buffer getName] $chosen $slack $after]
        continue
    }

    # a hold cell more between the port and its buffer, the smallest that restores the margin
    set index [expr {[llength $held_inputs] + 1}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] hold_balance_$index]
    set net [odb::dbNet_create $block hold_balance_net_$index]
    set box [$buffer getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set input [$buffer findITerm A]
    set port_wire [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm Y] connect $net
    [$cell findITerm A] connect $port_wire
    lappend held_inputs $cell
    lappend resized $cell
    foreach master $delay_masters {
        replace_cell [$cell getName] $master
        set after [port_hold $port]
        if {$after >= $hold_margin} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        error "balance: $name holds by [format %.1f $after] ps with two delay cells"
    }
    puts [format "balance: %s input cell %s at %s and hold cell %s %s added, hold %.1f to %.1f ps" $name \
        [$buffer getName] [[$buffer getMaster] getName] [$cell getName] $chosen $slack $after]
}
puts "balance: [llength $resized] input cells sized or added, [llength $held_inputs] of them added"

# the chain and the resized buffers placed and routed again
global_route -start_incremental
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
foreach buffer $resized {
    $buffer setPlacementStatus PLACED
}
proc place_and_route_changed {} {
    global chain padded resized port_net reports
    detailed_placement
    check_placement
    set nets [list $port_net]
    foreach cell [concat $chain $padded $resized] {
        foreach iterm [$cell getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source flow/fastroute.tcl
    global_route -end_incremental
    detailed_route -output_drc $reports/balance_route_drc.rpt -verbose 1
}
place_and_route_changed
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach cell $chain {
    set box [$cell getBBox]
    puts [format "balance: %s %s at (%.3f, %.3f)" [$cell getName] [[$cell getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set antennas [check_antennas]
puts "balance: $antennas antenna violations"
if {$antennas > 0} {
    error "balance: antenna violations, which only a diode cell would mend"
}
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement

extract_wires balance_after
set after [capture_slack routed]
report_capture balance_after
foreach cell $chain {
    set slew [get_property [get_pins [$cell getName]/Y] slew_max]
    puts [format "balance: %s slew %.1f ps" [$cell getName] $slew]
    if {$slew > 45} {
        error "balance: [$cell getName] drives [format %.1f $slew] ps of slew, over the 45 ps that the tree is built to"
    }
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "balance: hold %.1f ps at worst in shift mode, %d endpoints under 0, both corners" $hold [sta::endpoint_violation_count min]]
report_checks -path_delay min -group_path_count 20 > $reports/balance_after_all_hold.rpt
if {[dict get $after least] < 0 || $hold < 0} {
    error "balance: hold still fails"
}

# physical cells stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
drt::check_drc -output_file $reports/balance_final_drc.rpt
set report [open $reports/balance_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "balance: $violations routing violations"
if {$violations > 0} {
    error "balance: routing violations after the change"
}
write_db $::env(DESIGN_OUT)
write_def [file rootname $::env(DESIGN_OUT)].def
write_verilog -remove_cells $physical [file rootname $::env(DESIGN_OUT)].v
