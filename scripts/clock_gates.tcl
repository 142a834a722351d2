# the core_clk clock gates and the port stages on a saved layout, against the mean clock arrival that the port
# budgets count from: for each gate the span of its registers, the way from the gate to the farthest one, the
# buffer levels under it and its registers' arrivals; for S0 and S8 their registers' arrivals against the mean.
# DESIGN_DB, CORNER, SPEF (parasitics; else estimated from the placement), SDC_DIR, OUT (table), SPREAD_UM
source flow/libraries.tcl
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics [file tail $::env(SPEF)]
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_func.sdc
set_propagated_clock [all_clocks]
set spread_limit [expr {[info exists ::env(SPREAD_UM)] ? $::env(SPREAD_UM) : 40.0}]
set dbu [$block getDbUnitsPerMicron]

# the mean that the port budgets count from: every rising-edge core_clk register, the SRAMs and gates aside
set mean [mean_clock_arrival core_clk]

proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the registers under a gate, through the tree's buffers and inverters, and the deepest buffer level
proc branch {gate} {
    set registers {}
    set depth 0
    set nets [list [list [[$gate findITerm GCLK] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set depth [expr {max($depth, $level + 1)}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [list [$out getNet] [expr {$level + 1}]] }
                }
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    return [list $registers $depth]
}

set out [open $::env(OUT) w]
puts $out [join {gate stage x_um y_um registers span_x_um span_y_um farthest_um levels gate_ps earliest_ps latest_ps average_ps} \t]
set stages [dict create]
set wide 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set name [$gate getName]
    set clocks [lmap clock [get_property [get_pins "$name/CLK"] clocks] { get_full_name $clock }]
    if {"core_clk" ni $clocks} continue
    lassign [branch $gate] registers depth
    if {![llength $registers]} {
        error "clock gate $name drives no register"
    }
    lassign [centre $gate] gx gy
    set xs {}
    set ys {}
    set offsets {}
    set farthest 0
    foreach register $registers {
        lassign [centre $register] x y
        lappend xs $x
        lappend ys $y
        set farthest [expr {max($farthest, abs($x - $gx) + abs($y - $gy))}]
        lappend offsets [expr {[midway [get_pins "[$register getName]/CLK"]] - $mean}]
    }
    set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set stage [expr {[regexp {^(u_[a-z0-9_]+)} $name -> unit] ? $unit : "top"}]
    set row [list $name $stage [format %.1f [expr {$gx / $dbu}]] [format %.1f [expr {$gy / $dbu}]] [llength $registers] \
        [format %.1f $span_x] [format %.1f $span_y] [format %.1f [expr {$farthest / $dbu}]] $depth \
        [format %.1f [expr {[midway [get_pins "$name/CLK"]] - $mean}]] [format %.1f [tcl::mathfunc::min {*}$offsets]] \
        [format %.1f [tcl::mathfunc::max {*}$offsets]] [format %.1f $average]]
    puts $out [join $row \t]
    if {max($span_x, $span_y) > $spread_limit} {
        incr wide
        puts [format "gate %s %s: %d registers over %.1f x %.1f um, %.1f um from the gate to the farthest, %d levels, latest %+.1f ps from the mean" \
            $corner $name [llength $registers] $span_x $span_y [expr {$farthest / $dbu}] $depth [tcl::mathfunc::max {*}$offsets]]
    }
    if {$stage in {u_stage0 u_stage8}} {
        dict lappend stages $stage {*}$offsets
    }
}
close $out
puts [format "gate %s: %d core_clk gates whose registers spread over more than %.0f um, on %s parasitics, mean %.1f ps" \
    $corner $wide $spread_limit $parasitics $mean]
foreach stage {u_stage0 u_stage8} label {S0 S8} {
    if {![dict exists $stages $stage]} {
        error "no gated register in $stage"
    }
    set offsets [dict get $stages $stage]
    puts [format "arrival %s %s: %d registers %+.1f to %+.1f ps from the mean, average %+.1f ps" $corner $label [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}
