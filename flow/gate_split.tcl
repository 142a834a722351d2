# clock gates among their registers, before the tree (a grade's setting: GATE_SPLIT_UM, GATE_PLACE_UM)
# a bank column's gate drives 128 registers that the placer spreads along the lane band, and the tree builder
# hangs them below the gate through up to five buffer levels, so that the branch's far registers arrive late.
# a gate whose registers spread over more than GATE_SPLIT_UM is split where the larger of the two parts' spreads
# is least, and again while a part spreads over more than that, no part under 16 registers; each part past the
# first gets a clone of the gate with the same clock, enable and test enable, and each gate stands at the centre
# of its part. a gate whose registers spread over more than GATE_PLACE_UM moves to their centre. the rtl's gate
# per bank column is kept; the clones are the placement's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_limit [expr {round($::env(GATE_SPLIT_UM) * $dbu)}]
set place_limit [expr {round($::env(GATE_PLACE_UM) * $dbu)}]

proc gate_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the gate's cell, legal in x and in its row, at the centre of the registers' box
proc gate_place {block gate registers} {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [gate_centre $register] x y
        lappend xs $x
        lappend ys $y
    }
    set master [$gate getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# the registers of a group split in two where the larger of the two spreads along the group's longer axis is
# least, and again while a part spreads over more than the limit
proc spread_of {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [gate_centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_group {loads limit smallest} {
    lassign [spread_of $loads] span_x span_y
    if {max($span_x, $span_y) <= $limit || [llength $loads] < 2 * $smallest} {
        return [list $loads]
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set ranked [lmap entry [lsort -integer -index 0 [lmap load $loads { list [lindex [gate_centre [$load getInst]] $axis] $load }]] {
        lindex $entry 1
    }]
    set positions [lmap load $ranked { lindex [gate_centre [$load getInst]] $axis }]
    set best $smallest
    set best_span 1e18
    for {set at $smallest} {$at <= [llength $ranked] - $smallest} {incr at} {
        set span [expr {max([lindex $positions [expr {$at - 1}]] - [lindex $positions 0], \
            [lindex $positions end] - [lindex $positions $at])}]
        if {$span < $best_span} {
            set best $at
            set best_span $span
        }
    }
    return [concat [split_group [lrange $ranked 0 [expr {$best - 1}]] $limit $smallest] \
        [split_group [lrange $ranked $best end] $limit $smallest]]
}

set split 0
set clones 0
set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    lassign [spread_of $loads] span_x span_y
    set span [expr {max($span_x, $span_y)}]
    if {$span > $split_limit} {
        # the first part stays on the gate, each other part gets a clone
        set parts [split_group $loads $split_limit 16]
        gate_place $block $gate [lmap load [lindex $parts 0] { $load getInst }]
        set part 0
        foreach loads_of_part [lrange $parts 1 end] {
            incr part
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$part"]
            set clone_net [odb::dbNet_create $block "[$net getName]_split$part"]
            $clone_net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach load $loads_of_part {
                $load disconnect
                $load connect $clone_net
            }
            gate_place $block $clone [lmap load $loads_of_part { $load getInst }]
            incr clones
        }
        incr split
        puts [format "gates: %s over %.1f um in %d parts of %s registers" [$gate getName] [expr {double($span) / $dbu}] \
            [llength $parts] [join [lmap loads_of_part $parts { llength $loads_of_part }] ,]]
    } elseif {$span > $place_limit} {
        gate_place $block $gate [lmap load $loads { $load getInst }]
        incr moved
    }
}
puts "gates: $split clock gates split into $clones more parts, $moved moved to the centre of their registers"
