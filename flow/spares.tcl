set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# units and their clusters
# after synthesis only registers and clock gates keep their unit's name, so each unit is found by
# its registers. the crossbars hold none and are found by the beat stages on either side of them
set units {
    csr       {u_csr.}                                     8
    sched     {u_sched.}                                   6
    event_log {u_event_log.}                               5
    control   {u_control.}                                 3
    align     {u_align.}                                   2
    lanes     {u_stage0. u_stage1. u_stage7. u_stage8.}    12
}

# cells of a cluster
set kinds {
    inv    INVx1     2
    buf    BUFx2     1
    nand2  NAND2xp5  2
    nor2   NOR2xp33  2
    aoi22  AOI22xp5  1
    oai22  OAI22xp5  1
    xor2   XOR2xp5   1
    ao22   AO22x1    1
    oai21  OAI21xp5  1
    aoi21  AOI21xp5  1
    dff    DFFHQNx1  1
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# a unit's registers cut into tiles of equal count, across the longer side first
proc register_tiles {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $points] * $first / $count}]
    return [concat \
        [register_tiles [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [register_tiles [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# the nearest row piece that holds a line of cells
proc nearest_row {segments x y width} {
    set best ""
    set best_distance ""
    foreach segment $segments {
        lassign $segment row_y row_x0 row_x1
        if {$row_x1 - $row_x0 < $width} continue
        set dx [expr {$x < $row_x0 ? $row_x0 - $x : ($x + $width > $row_x1 ? $x + $width - $row_x1 : 0)}]
        set distance [expr {abs($row_y - $y) + $dx}]
        if {$best eq "" || $distance < $best_distance} {
            set best $segment
            set best_distance $distance
        }
    }
    return $best
}

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set clusters 0
set counts [dict create]
set placed_units {}
foreach {unit prefixes count} $units {
    set points {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $points] < $count} {
        utl::error FLW 930 "spares: unit $unit has [llength $points] registers for $count clusters"
    }

    set index 0
    foreach tile [register_tiles $points $count] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $tile { lindex $point 0 }]] / double([llength $tile]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $tile { lindex $point 1 }]] / double([llength $tile]))}]
        set stem [format "spare_%s_%02d" $unit $index]

        set low [odb::dbNet_create $block ${stem}_low]
        set tie [odb::dbInst_create $block $tie_master ${stem}_tie]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        foreach {kind master copies} $kinds {
            for {set copy 1} {$copy <= $copies} {incr copy} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] ${stem}_${kind}_$copy]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                        $iterm connect $low
                    }
                }
                lappend cells $inst
                dict incr counts $kind
            }
        }
        dict incr counts tie

        # dont_touch keeps every repair off them, except the flop, since a dont_touch flop stops the
        # clock tree builder
        $low setDoNotTouch 1
        foreach inst $cells {
            if {![string match DFF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }

        # three rows at the centroid of the tile's registers, which detailed placement legalizes
        set line_width [expr {2 * [$block getDbUnitsPerMicron]}]
        set line -1
        set start 0
        while {$start < [llength $cells]} {
            set end $start
            set width 0
            while {$end < [llength $cells] && ($end == $start || $width + [[[lindex $cells $end] getMaster] getWidth] <= $line_width)} {
                incr width [[[lindex $cells $end] getMaster] getWidth]
                incr end
            }
            lassign [nearest_row $segments [expr {$x - $width / 2}] [expr {$y + $line * $row_height}] $width] row_y row_x0 row_x1 orient
            set left [expr {max($row_x0, min($x - $width / 2, $row_x1 - $width))}]
            set left [expr {$row_x0 + ($left - $row_x0) / $site_width * $site_width}]
            foreach inst [lrange $cells $start [expr {$end - 1}]] {
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus PLACED
                incr left [[$inst getMaster] getWidth]
            }
            set start $end
            incr line
        }
        incr index
        incr clusters
    }
    lappend placed_units "$unit $count"
}

global_connect

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "spares $clusters clusters, $total cells ([join [lmap {kind count} $counts { list $count $kind }] {, }]), units [join $placed_units {, }]"
