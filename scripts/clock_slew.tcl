set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# libraries of the corner, the SRAMs typical only
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
    }
}
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# layout
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $sram_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/einj_$mode.sdc
set_propagated_clock [all_clocks]

# parasitics from the routed metal, else from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# every pin of every clock net, against the limit that the timer applies there
set rows {}
set unlimited {}
set nets [sta::find_all_clk_nets]
foreach net $nets {
    set pins [llength [$net getITerms]]
    sta::with_output_to_variable report {
        report_check_types -max_slew -net $net -max_count [expr {$pins + 1}] -digits 1
    }
    set checked [dict create]
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
            lappend rows [list $slack $pin $slew $limit]
            dict set checked $pin 1
        }
    }
    foreach iterm [$net getITerms] {
        set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $checked $pin]} { lappend unlimited $pin }
    }
}
if {[llength $rows] == 0} {
    puts "slew $corner $mode: FAIL, no clock pin measured"
    exit 1
}
foreach pin [lrange $unlimited 0 9] {
    puts "slew $corner $mode: no limit at $pin"
}
if {[llength $unlimited]} {
    puts [format "slew %s %s: FAIL, %d clock pins without a limit" $corner $mode [llength $unlimited]]
    exit 1
}

# every register, gate and SRAM clock pin must lie on a measured net
set measured [dict create]
foreach row $rows {
    dict set measured [lindex $row 1] 1
}
# a spare flop's clock pin is tied low on its cluster's tie net until a change uses it
set missing {}
set spares 0
foreach pin [get_pins -hierarchical * -filter "is_clock == true"] {
    if {[get_property $pin direction] ne "input"} continue
    if {[dict exists $measured [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[string match spare_* [get_full_name $pin]] && $net ne "" && [string match spare_*_low [get_full_name $net]]} {
        incr spares
        continue
    }
    lappend missing [get_full_name $pin]
}
puts "slew $corner $mode: $spares spare flop clock pins tied low, outside the tree"

foreach pin [lrange $missing 0 9] {
    puts "slew $corner $mode: $pin is on no clock net"
}
if {[llength $missing]} {
    puts [format "slew %s %s: FAIL, %d clock pins outside the clock network" $corner $mode [llength $missing]]
    exit 1
}

# the constraints must set the clock-path limit in every mode, so a looser limit at any
# pin, such as the library's on the tree's buffers, fails too
set clock_limit $::env(CLOCK_SLEW_LIMIT_PS)
set loose 0
foreach row $rows {
    lassign $row slack pin slew limit
    if {$limit > $clock_limit} {
        if {$loose < 10} { puts [format "slew %s %s: %s has a limit of %s ps" $corner $mode $pin $limit] }
        incr loose
    }
}
if {$loose} {
    puts [format "slew %s %s: FAIL, the constraints leave %d clock pins above %s ps" $corner $mode $loose $clock_limit]
    exit 1
}
set rows [lsort -real -index 0 $rows]

set over 0
foreach row $rows {
    if {[lindex $row 0] < 0} { incr over }
}
set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
puts [format "slew %s %s: %d pins on %d clock nets, %s from %s" $corner $mode [llength $rows] [llength $nets] \
    [expr {$routed ? "extracted" : "estimated"}] [file tail $layout]]
puts [format "slew %s %s: largest %s ps at %s, limit %s ps" $corner $mode [lindex $worst 2] [lindex $worst 1] [lindex $worst 3]]
foreach row [lrange $rows 0 9] {
    lassign $row slack pin slew limit
    if {$slack < 0} { puts [format "slew %s %s: %s at %s ps, limit %s ps" $corner $mode $pin $slew $limit] }
}
if {$over > 0} {
    puts [format "slew %s %s: FAIL, %d clock pins over their limit" $corner $mode $over]
    exit 1
}
puts [format "slew %s %s: ok, smallest margin %s ps" $corner $mode [lindex $rows 0 0]]
