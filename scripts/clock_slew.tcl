set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# libraries of the corner, the SRAMs typical only
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# layout
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

set mode $::env(MODE)
read_sdc constraints/einj_$mode.sdc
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

# the SRAM views set no limit on their input pins, so their clock pins take the
# library's default transition, which Liberty gives for output pins only
set sram_limits [dict create]
foreach macro {fakeram_256x128 fakeram7_256x32} {
    set file [open $platform/lib/NLDM/$macro.lib]
    set text [read $file]
    close $file
    regexp {time_unit\s*:\s*"1(n|p)s"} $text -> unit
    regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value
    dict set sram_limits $macro [expr {$unit eq "n" ? 1000.0 * $value : $value}]
}

# every pin of every clock net against the tightest limit that the timer applies there,
# which is Liberty's unless the constraints set one for clock paths
set rows {}
set sinks [dict create]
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
        set inst [$iterm getInst]
        set pattern "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [string map {\\ ""} $pattern]
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                dict set sinks $pin 1
            }
        }
        if {[dict exists $checked $pin]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $sram_limits $master]} {
            puts "slew $corner $mode: FAIL, no limit known at $pin ($master)"
            exit 1
        }
        set limit [dict get $sram_limits $master]
        set slew [get_property [get_pins $pattern] slew_max]
        lappend rows [list [format %.1f [expr {$limit - $slew}]] $pin [format %.1f $slew] [format %.1f $limit]]
    }
}
if {[llength $rows] == 0} {
    puts "slew $corner $mode: FAIL, no clock pin measured"
    exit 1
}

# the clock pins of registers, clock gates and SRAMs are held to the sink limit at every corner
set sink_limit $::env(SINK_SLEW_LIMIT_PS)
set held {}
set sink_count 0
foreach row $rows {
    lassign $row slack pin slew limit
    if {[dict exists $sinks $pin] && $sink_limit < $limit} {
        set limit [format %.1f $sink_limit]
        set slack [format %.1f [expr {$limit - $slew}]]
        incr sink_count
    }
    lappend held [list $slack $pin $slew $limit]
}
set rows $held
if {$sink_count == 0} {
    puts "slew $corner $mode: FAIL, no register, gate or SRAM clock pin found"
    exit 1
}
set rows [lsort -real -index 0 $rows]

set limits [dict create]
set over 0
foreach row $rows {
    lassign $row slack pin slew limit
    dict incr limits $limit
    if {$slack < 0} { incr over }
}
set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
puts [format "slew %s %s: %d pins on %d clock nets, %s from %s" $corner $mode [llength $rows] [llength $nets] \
    [expr {$routed ? "extracted" : "estimated"}] [file tail $layout]]
dict for {limit count} $limits {
    puts [format "slew %s %s: limit %s ps at %d pins" $corner $mode $limit $count]
}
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
