set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]

# vertical straps on a layer, as {center low high}
proc vertical_straps {block layer} {
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    return $straps
}

proc add_strap {block net layer left low right high} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $layer $left $low $right $high STRIPE
}

# M5 pairs at the macros' edges
# The rows beside a macro end at its halo, and the core straps inside the halo are cut, so
# the rail ends in the channels beside each macro hang up to one strap pitch from their last
# via stack. A pair of straps just outside each vertical edge of the halo feeds those ends.
set halo [expr {2 * $dbu}]
set width 120
set spacing 72
set margin 300
set straps [vertical_straps $block $m5]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set m7_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend m7_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
set added 0
foreach box $macros {
    set low [expr {max([$core yMin], [$box yMin] - $halo)}]
    set high [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach side {west east} {
        if {$side eq "west"} {
            set edge [expr {[$box xMin] - $halo}]
            set first [expr {$edge - $margin - $width / 2}]
            set second [expr {$first - $width - $spacing}]
        } else {
            set edge [expr {[$box xMax] + $halo}]
            set first [expr {$edge + $margin + $width / 2}]
            set second [expr {$first + $width + $spacing}]
        }
        # a pair that would share a gcell column with an M7 pair moves out, away from the macro
        if {[info exists ::env(PDN_EDGE_CLEAR)] && $::env(PDN_EDGE_CLEAR) ne ""} {
            set clear [expr {round($::env(PDN_EDGE_CLEAR) * $dbu)}]
            set direction [expr {$side eq "west" ? -1 : 1}]
            for {set round 0} {$round < 8} {incr round} {
                set left [expr {min($first, $second) - $width / 2}]
                set right [expr {max($first, $second) + $width / 2}]
                set shift 0
                foreach strap $m7_straps {
                    lassign $strap strap_left strap_right strap_low strap_high
                    if {$strap_high < $low || $strap_low > $high} continue
                    if {$left < $strap_right + $clear && $strap_left - $clear < $right} {
                        set shift [expr {$direction > 0 ? $strap_right + $clear - $left : $right - $strap_left + $clear}]
                        break
                    }
                }
                if {$shift == 0} break
                set first [expr {$first + $direction * $shift}]
                set second [expr {$second + $direction * $shift}]
            }
        }
        if {$second - $width < [$core xMin] || $second + $width > [$core xMax]} continue

        # skip an edge that a core strap already feeds
        set reach [expr {abs($second - $edge) + $dbu}]
        set fed 0
        foreach strap $straps {
            lassign $strap center strap_low strap_high
            set offset [expr {($center - $edge) * ($side eq "west" ? -1 : 1)}]
            set overlap [expr {min($high, $strap_high) - max($low, $strap_low)}]
            if {$offset > 0 && $offset < $reach && $overlap > ($high - $low) / 2} { set fed 1 }
        }
        if {$fed} continue

        # stop short of a neighbouring macro's halo
        set pieces [list [list $low $high]]
        set left [expr {min($first, $second) - $width}]
        set right [expr {max($first, $second) + $width}]
        foreach other $macros {
            if {$other eq $box} continue
            if {[$other xMax] + $halo < $left || [$other xMin] - $halo > $right} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece piece_low piece_high
                set cut_low [expr {[$other yMin] - $halo - $margin}]
                set cut_high [expr {[$other yMax] + $halo + $margin}]
                if {$cut_low > $piece_low} { lappend kept [list $piece_low [expr {min($piece_high, $cut_low)}]] }
                if {$cut_high < $piece_high} { lappend kept [list [expr {max($piece_low, $cut_high)}] $piece_high] }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece piece_low piece_high
            if {$piece_high - $piece_low < 2 * $dbu} continue
            add_strap $block VDD $m5 [expr {$first - $width / 2}] $piece_low [expr {$first + $width / 2}] $piece_high
            add_strap $block VSS $m5 [expr {$second - $width / 2}] $piece_low [expr {$second + $width / 2}] $piece_high
            incr added
        }
    }
}
puts "pdn_edges: $added M5 strap pairs beside the macros"

# VDD straps over the port rows
# The south input buffers are placed under their pins in the bottom rows, beside the first
# stage registers, and the VDD rails there carry their current up to half a core pitch to
# the nearest via stack. A VDD strap midway between each two core pairs halves that reach.
# The straps run from the core's south edge to the lowest VDD M6 strap, above the rows
# that the input buffers fill, so the south pins' M5 escape loses tracks only there.
# VSS gets none, because its bottom rows drop less, and a VSS strap beside each VDD one
# raised the global route's overflow far more than either strap alone.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_left [$core xMax]
set pin_right [$core xMin]
foreach bterm [$block getBTerms] {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin yMax] > [$core yMin]} continue
    set pin_left [expr {min($pin_left, [$pin xMin])}]
    set pin_right [expr {max($pin_right, [$pin xMax])}]
}

set m6 [$tech findLayer M6]
set band_top [$core yMax]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box yMin] < [$core yMin]} continue
        set band_top [expr {min($band_top, [$box yMax])}]
    }
}

# existing M5 shapes in the band, which the new straps must clear
set taken {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > $band_top} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - $halo < $band_top} { lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]] }
}

set clearance [$m5 getSpacing]
set core_straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > [$core yMin] + $row_height} continue
        lappend core_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [expr {[$box xMax] - [$box xMin]}]]
    }
}
set core_straps [lsort -integer -index 0 $core_straps]
set south_added 0
foreach this [lrange $core_straps 0 end-1] next [lrange $core_straps 1 end] {
    lassign $this center low strap_width
    set middle [expr {($center + [lindex $next 0]) / 2}]
    set left [expr {$middle - $strap_width / 2}]
    set right [expr {$left + $strap_width}]
    if {$left < $pin_left || $right > $pin_right} continue
    set clear 1
    foreach shape $taken {
        lassign $shape shape_left shape_right
        if {$left < $shape_right + $clearance && $right > $shape_left - $clearance} { set clear 0; break }
    }
    if {!$clear} continue
    add_strap $block VDD $m5 $left $low $right $band_top
    incr south_added
}
puts [format "pdn_edges: %d VDD M5 straps over the port rows, %.3f to %.3f um" $south_added \
    [expr {double([$core yMin]) / $dbu}] [expr {double($band_top) / $dbu}]]

# vias from the new straps to the rails and to M6
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name edges -existing
add_pdn_connect -grid edges -layers {M2 M5}
add_pdn_connect -grid edges -layers {M5 M6}
pdngen
