set_thread_count $::env(NUM_CORES)
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/eco_changes.txt w]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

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

# the LOG_STOP register of release 1.2, by the net that its QN drives
set log_stop_n [find_net eco_log_stop_n]
set log_stop_q [driver $log_stop_n]
if {$log_stop_q eq ""} { error "eco: nothing drives eco_log_stop_n" }
set log_stop [$log_stop_q getInst]
set log_stop_next [[$log_stop findITerm D] getNet]
set log_stop_clock [[$log_stop findITerm CLK] getNet]
set log_stop_at [centre $log_stop]

# the clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return ""
}
set log_stop_domain [clock_root $log_stop_clock]
if {$log_stop_domain ne "core_clk"} { error "eco: LOG_STOP is clocked from '$log_stop_domain'" }

# every scan hop: the net at a scan flop's SI, the cell that drives it and the register or port at its start.
# hold buffers stay on the hop's first part, in front of the mux.
set hops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    set source [driver $net]
    if {$source eq ""} { continue }
    set last [$source getInst]
    set start $last
    while {[string match BUF* [[$start getMaster] getName]] || [string match HB*xp67* [[$start getMaster] getName]]} {
        set upstream [driver [[$start findITerm A] getNet]]
        if {$upstream eq ""} { break }
        set start [$upstream getInst]
    }
    if {![string match SDFH* [[$start getMaster] getName]]} { continue }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $log_stop_domain} { continue }
    lappend hops [list $inst $net $last $start]
}
puts "eco: [llength $hops] scan hops between registers of $log_stop_domain"

# the hop whose cut adds the least wire: from its last cell to the mux beside LOG_STOP, and from LOG_STOP
# to the flop that it then feeds, less the wire that the hop had
set best ""
foreach hop $hops {
    lassign $hop next net last start
    set added [expr {[distance [centre $last] $log_stop_at] + [distance $log_stop_at [centre $next]] - [distance [centre $last] [centre $next]]}]
    if {$best eq "" || $added < $best_added} {
        set best $hop
        set best_added $added
    }
}
if {$best eq ""} { error "eco: no scan hop found" }
lassign $best next scan_net last previous
puts $report [format "hop %s to %s, through %s, %s um long; the cut adds %s um" [$previous getName] [$next getName] \
    [$last getName] [microns [distance [centre $last] [centre $next]]] [microns $best_added]]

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

proc place_note {inst role} {
    set box [$inst getBBox]
    puts $::report [format "spare %s %s at (%s, %s) as %s" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $role]
}

# scan enable from the SE pin of the scan flop nearest to LOG_STOP
set scan_enable ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set length [distance [centre $inst] $log_stop_at]
    if {$scan_enable eq "" || $length < $scan_enable_length} {
        set scan_enable [[$inst findITerm SE] getNet]
        set scan_enable_length $length
    }
}
puts $report "scan enable from net [$scan_enable getName]"

# scan mux: D = scan_en ? previous scan bit : function's next state, on a spare AO22 and INV
set mux [nearest [free_spares AO22x1_ASAP7_75t_R] $log_stop_at]
set inverter [nearest [free_spares INVx1_ASAP7_75t_R] $log_stop_at]
if {$mux eq "" || $inverter eq ""} { error "eco: no free spare AO22 or INV" }
set scan_enable_n [odb::dbNet_create $block eco_scan_enable_n]
set log_stop_d [odb::dbNet_create $block eco_log_stop_d]
rewire [$inverter findITerm A] $scan_enable
rewire [$inverter findITerm Y] $scan_enable_n
rewire [$mux findITerm A1] $scan_enable
rewire [$mux findITerm A2] $scan_net
rewire [$mux findITerm B1] $scan_enable_n
rewire [$mux findITerm B2] $log_stop_next
rewire [$mux findITerm Y] $log_stop_d
rewire [$log_stop findITerm D] $log_stop_d
place_note $mux "scan mux of LOG_STOP"
place_note $inverter "scan enable inverter"

# LOG_STOP then feeds the next flop's scan input, through a spare buffer where the sign-off asked for a hold delay
set next_scan_in [$next findITerm SI]
set hold_list [open $::env(HOLD_PINS)]
set delays {}
while {[gets $hold_list line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} { lappend delays $line }
}
close $hold_list
if {[llength $delays] > 1 || ([llength $delays] == 1 && [lindex $delays 0] ne "next SI")} {
    error "eco: $::env(HOLD_PINS) may name only 'next SI'"
}
if {[llength $delays] == 1} {
    set buffer [nearest [free_spares BUFx2_ASAP7_75t_R] [centre $next]]
    if {$buffer eq ""} { error "eco: no free spare buffer" }
    set delayed [odb::dbNet_create $block eco_log_stop_scan_out]
    rewire [$buffer findITerm A] $log_stop_n
    rewire [$buffer findITerm Y] $delayed
    rewire $next_scan_in $delayed
    place_note $buffer "hold delay of [$next getName]/SI"
} else {
    rewire $next_scan_in $log_stop_n
}
puts $report [format "LOG_STOP %s at (%s, %s), clock %s, between %s and %s" [$log_stop getName] \
    [microns [lindex $log_stop_at 0]] [microns [lindex $log_stop_at 1]] [$log_stop_clock getName] [$previous getName] [$next getName]]
puts $report [format "hop lengths: %s um from %s to the mux, %s um from the mux to LOG_STOP, %s um from LOG_STOP to %s" \
    [microns [distance [centre $last] [centre $mux]]] [$last getName] [microns [distance [centre $mux] $log_stop_at]] \
    [microns [distance $log_stop_at [centre $next]]] [$next getName]]

foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
}
puts "eco: LOG_STOP [$log_stop getName] between [$previous getName] and [$next getName], [dict size $touched] nets rerouted, [llength $delays] hold delays"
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
