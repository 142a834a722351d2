set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
    foreach macro $sram_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# cells by threshold, with taps, fill and decap apart
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set physical [dict create TAPCELL 0.0 FILLER 0.0 DECAP 0.0]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
        dict set physical $kind [expr {[dict get $physical $kind] + $area}]
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
        dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    } else {
        puts "cells: FAIL, $name of [$inst getName] has no threshold flavour"
        incr failures
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
    puts "cells: FAIL, no standard cells in $layout"
    exit 1
}
foreach vt {L R SL} {
    puts [format "cells: %-2s %6d cells, %5.1f%% of cells, %5.1f%% of their area" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}] [expr {100.0 * [dict get $areas $vt] / $cell_area}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set slvt_limit $::env(SLVT_LIMIT_PCT)
if {$slvt > $slvt_limit} {
    puts [format "cells: FAIL, SLVT %.1f%% of %d cells, over %s%%" $slvt $cells $slvt_limit]
    incr failures
} else {
    puts [format "cells: ok, SLVT %.1f%% of %d cells, at most %s%%" $slvt $cells $slvt_limit]
}

# utilization over the core with the macros counted as used, fill and decap aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + [dict get $physical TAPCELL] + $macro_area) / $core_area}]
set outline [dict create]
set record [open $::env(OUTLINE)]
while {[gets $record line] >= 0} {
    dict set outline [lindex $line 0] [lindex $line 1]
}
close $record
set start [expr {100.0 * ([dict get $outline logic_area_um2] + [dict get $outline macro_area_um2]) / $core_area}]
set target $::env(START_UTILIZATION_PCT)
puts [format "cells: core %.1f um2, macros %.1f um2, taps %.1f um2, fill %.1f um2, decap %.1f um2" $core_area \
    $macro_area [dict get $physical TAPCELL] [dict get $physical FILLER] [dict get $physical DECAP]]
puts [format "cells: utilization %.2f%% at the start, %.2f%% now (%+.2f points), %.2f%% with taps" \
    $start $now [expr {$now - $start}] $with_taps]
if {abs($start - $target) > 1.0} {
    puts [format "cells: FAIL, the start was %.2f%%, not %s%%" $start $target]
    incr failures
} else {
    puts [format "cells: ok, the core was sized at %.2f%% for a start of %s%%" $start $target]
}
exit [expr {$failures > 0}]
