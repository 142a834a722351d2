set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set clock core_clk
set limit_ps $::env(SKEW_LIMIT_PS)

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

read_sdc $::env(SDC_DIR)/einj_func.sdc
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

# sinks: registers, clock gates and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] [list register $pin]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set pin [get_pins "[$inst getName]/CLK"]
        dict set sinks [get_full_name $pin] [list gate $pin]
    } elseif {[string match fakeram* $master]} {
        set pin [get_pins "[$inst getName]/clk"]
        dict set sinks [get_full_name $pin] [list sram $pin]
    }
}

# rising arrival at each sink of the clock
set arrivals {}
set kinds [dict create register {} gate {} sram {}]
dict for {name sink} $sinks {
    lassign $sink kind pin
    set clocks [lmap found [get_property $pin clocks] { get_full_name $found }]
    if {$clock ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "skew $corner: FAIL, no arrival at $name"
        exit 1
    }
    lappend arrivals [list $arrival $name]
    dict lappend kinds $kind $arrival
}
# every SRAM of the layout must be reached
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_macros} { incr macro_count }
}
if {[llength [dict get $kinds sram]] != $macro_count || $macro_count == 0} {
    puts "skew $corner: FAIL, [llength [dict get $kinds sram]] SRAM clock pins on $clock, not $macro_count"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] first first_pin
lassign [lindex $arrivals end] last last_pin
set spread [expr {$last - $first}]
puts [format "skew %s: %s parasitics from %s" $corner [expr {$routed ? "extracted" : "estimated"}] [file tail $layout]]
foreach kind {register gate sram} label {"registers" "clock gates" "SRAM clock pins"} {
    set values [dict get $kinds $kind]
    puts [format "skew %s: %5d %-15s arrive %.1f to %.1f ps" $corner [llength $values] $label \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "skew %s: spread %.1f ps, earliest %s, latest %s" $corner $spread $first_pin $last_pin]
set leaves [concat [dict get $kinds register] [dict get $kinds sram]]
set leaf_spread [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]
puts [format "skew %s: spread %.1f ps over registers and SRAMs alone" $corner $leaf_spread]

# the timer's worst pair, for the record
# its pairs include the clock gates' enable checks, whose clock pins sit upstream of their
# registers by the gate's own delay; those checks are timed as setup and hold, not as skew
sta::with_output_to_variable report { report_clock_skew -clock $clock -setup -digits 1 }
puts $report

# skew is the spread of the rising arrival over every register and SRAM clock pin of the clock
if {$leaf_spread > $limit_ps} {
    puts [format "skew %s: FAIL, %.1f ps over the %s ps limit" $corner $leaf_spread $limit_ps]
    exit 1
}
puts [format "skew %s: ok, %.1f ps within %s ps" $corner $leaf_spread $limit_ps]
