set_thread_count $::env(NUM_CORES)
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/eco_changes.txt w]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc microns {length} {
    return [format %.2f [expr {double($length) / $::dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a load that only carries the scan chain: a scan input, or a buffer or hold delay whose loads all do
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
        return 0
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
    }
    return 1
}

# the registered clears of the three counters, by name
set clears {}
foreach inst [$block getInsts] {
    if {[regexp {^u_csr\.clear_(flit|inject|align_error)_count\$} [$inst getName] -> counter]} {
        lappend clears $counter $inst
    }
}
if {[llength $clears] != 6} {
    error "eco: found [expr {[llength $clears] / 2}] counter clear registers, not 3"
}

# spares of the nearest clusters that are still free
proc free_spares {master} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} { continue }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { lappend spares $inst }
    }
    return $spares
}

proc nearest {spares point} {
    set best ""
    foreach inst $spares {
        set length [distance [centre $inst] $point]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    return $best
}

set touched {}

proc rewire {iterm net} {
    global touched
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        if {![string match spare_* [$old getName]]} { error "eco: [$old getName] is dont_touch" }
        $old setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# nets that depend on the core reset alone: its pin, test_mode, which passes the pin on in test, and the
# registers of its synchronizer
set reset_only {}
proc reset_only {net} {
    global reset_only
    set name [$net getName]
    if {[dict exists $reset_only $name]} { return [dict get $reset_only $name] }
    dict set reset_only $name 0
    set result 0
    set source [driver $net]
    if {$source eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {core_rst_n test_mode}} { set result 1 }
        }
    } else {
        set inst [$source getInst]
        if {[[$inst getMaster] isSequential]} {
            set result [string match u_core_reset.* [$inst getName]]
        } else {
            set result 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![reset_only [$iterm getNet]]} {
                    set result 0
                    break
                }
            }
        }
    }
    dict set reset_only $name $result
    return $result
}

# the combinational cone of a register's D, as its gates
proc d_cone {register} {
    set cone {}
    set nets [list [[$register findITerm D] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[reset_only $net]} { continue }
        set source [driver $net]
        if {$source eq ""} { continue }
        set inst [$source getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} { continue }
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $cone
}

# The clear registers reset synchronously, so the core reset is ORed into each decode. A counter
# resets through its own logic as well, and the reset in the decode would put the test-mode path from
# the core_rst_n pin through both, which is too long for the pin's budget in shift mode. So the gates
# of each decode that read the OR take its other input instead.
foreach {counter clear} $clears {
    set cone [d_cone $clear]
    set merges {}
    foreach inst [dict values $cone] {
        set reset_inputs {}
        set other_inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            if {[reset_only [$iterm getNet]]} { lappend reset_inputs $iterm } else { lappend other_inputs $iterm }
        }
        if {[llength $reset_inputs] > 0 && [llength $other_inputs] > 0} { lappend merges $inst $reset_inputs $other_inputs }
    }
    if {[llength $merges] != 3} { error "eco: the decode of [$clear getName] takes the reset in [expr {[llength $merges] / 3}] gates, not one" }
    lassign $merges merge reset_inputs other_inputs
    if {![string match OR2* [[$merge getMaster] getName]] || [llength $reset_inputs] != 1} {
        error "eco: the reset enters the decode of [$clear getName] through [$merge getName] [[$merge getMaster] getName], not an OR"
    }
    set with_reset [[[$merge findITerm Y] getNet] getName]
    set without_reset [[lindex $other_inputs 0] getNet]
    foreach iterm [[$block findNet $with_reset] getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $cone [[$iterm getInst] getName]]} { continue }
        puts $report [format "%s: %s moved from %s, the decode ORed with the reset in %s, to %s" [$clear getName] \
            [pin_name $iterm] $with_reset [$merge getName] [$without_reset getName]]
        rewire $iterm $without_reset
    }
}

# Each clear register holds the decode of a counter write, and its QN feeds the counter's clear logic
# one edge after the write's action. The loads of QN move to the complement of the register's D, so the
# counter clears at the action. The register keeps its place on the scan chain and drives only that.
set spares_used 0
foreach {counter clear} $clears {
    set clear_n [[$clear findITerm QN] getNet]
    set next_clear [[$clear findITerm D] getNet]
    set loads {}
    foreach iterm [$clear_n getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} { error "eco: [$clear getName] drives no counter logic" }

    # the complement of D: the input of the inverter that drives D, or else a spare inverter on D
    set source [driver $next_clear]
    if {$source eq ""} { error "eco: nothing drives [$clear getName]/D" }
    set source_inst [$source getInst]
    if {[string match INVx* [[$source_inst getMaster] getName]]} {
        set next_clear_n [[$source_inst findITerm A] getNet]
        puts $report [format "%s: D from inverter %s, whose input %s is the complement" \
            [$clear getName] [$source_inst getName] [$next_clear_n getName]]
    } else {
        set sink_at [centre [[lindex $loads 0] getInst]]
        lassign [centre $source_inst] x1 y1
        lassign $sink_at x2 y2
        set inverter [nearest [free_spares INVx1_ASAP7_75t_R] [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
        if {$inverter eq ""} { error "eco: no free spare inverter" }
        set next_clear_n [odb::dbNet_create $block eco_clear_${counter}_count_n]
        rewire [$inverter findITerm A] $next_clear
        rewire [$inverter findITerm Y] $next_clear_n
        incr spares_used
        set box [$inverter getBBox]
        puts $report [format "%s: D from %s %s, so spare %s %s at (%s, %s) drives the complement %s" \
            [$clear getName] [$source_inst getName] [[$source_inst getMaster] getName] [$inverter getName] \
            [[$inverter getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [$next_clear_n getName]]
    }

    foreach iterm $loads {
        puts $report [format "%s: %s moved from %s to %s, %s um from the clear register" [$clear getName] [pin_name $iterm] \
            [$clear_n getName] [$next_clear_n getName] [microns [distance [centre [$iterm getInst]] [centre $clear]]]]
        rewire $iterm $next_clear_n
    }
    puts "eco: [$clear getName] gave [llength $loads] loads to [$next_clear_n getName]"
}

foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
}
puts "eco: counter clears at the action, [dict size $touched] nets rerouted, $spares_used spares used"
close $report

source flow/fastroute.tcl
global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
    error "eco: antenna violations, which only a diode cell would mend"
}

# the same files as the base layout's final stage
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
drt::check_drc -output_file $::env(REPORT_DIR)/eco_final_drc.rpt
write_db $::env(DESIGN_OUT)
write_def [file rootname $::env(DESIGN_OUT)].def
write_verilog -remove_cells $physical [file rootname $::env(DESIGN_OUT)].v
