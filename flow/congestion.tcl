set reports $::env(REPORT_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

source flow/libraries.tcl
read_corner_libraries slow
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_DIR)/einj_func.sdc
source flow/fastroute.tcl

# route without timing, keeping the overflow for the map
global_route -critical_nets_percentage 0 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt
write_guides $reports/route.guide

# the band below assumes the south-edge pins and bank rows, so a die with its PHY pins on the west edge stops
# here and has its crossing counted by scripts/centre_crossing.tcl
if {[info exists ::env(PIN_EDGES)] && $::env(PIN_EDGES) eq "west east"} {
    exit
}

# the centre crossing: the lane band between the two middle bank pairs, below the banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
}
set west [expr {round(115 * $dbu)}]
set east [expr {round(191 * $dbu)}]
set bottom [[$block getCoreArea] yMin]
set top [expr {$bank_bottom - round(2 * $dbu)}]
set adjustment 0.25

# guides by layer: a box that spans several gcells along its layer is a wire
set gcell 0
set guides [open $reports/route.guide]
set boxes {}
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2 layer
    if {$gcell == 0 || $y2 - $y1 < $gcell} { set gcell [expr {$y2 - $y1}] }
    if {$layer in {M2 M4 M6} && $x2 - $x1 > $gcell && $x1 < $east && $x2 > $west && $y1 < $top && $y2 > $bottom} {
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
}
close $guides

# demand on each gcell edge of the region, and on the cut lines
set demand [dict create]
set first_column [expr {($west + $gcell - 1) / $gcell}]
set last_column [expr {$east / $gcell}]
foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    for {set row [expr {$y1 / $gcell}]} {$row < $y2 / $gcell} {incr row} {
        if {$row * $gcell < $bottom || ($row + 1) * $gcell > $top} continue
        set from [expr {max($first_column, $x1 / $gcell + 1)}]
        set to [expr {min($last_column, $x2 / $gcell - 1)}]
        for {set column $from} {$column <= $to} {incr column} {
            dict incr demand $layer,$column,$row
        }
    }
}

# tracks of each row, less those under the supply straps that run across the region
proc free_tracks {block layer_name bottom top west east} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMin] <= $west && [$box xMax] >= $east} {
                    lappend straps [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
    }
    set tracks {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $bottom || $y >= $top} continue
        set blocked 0
        foreach strap $straps {
            if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} { set blocked 1; break }
        }
        if {!$blocked} { lappend tracks $y }
    }
    return $tracks
}

foreach layer {M2 M4 M6} {
    set tracks [free_tracks $block $layer $bottom $top $west $east]
    set per_row [dict create]
    foreach y $tracks {
        dict incr per_row [expr {$y / $gcell}]
    }

    # overflow against the derated capacity, edge by edge
    set overflow 0
    set edges 0
    set used 0
    set capacity 0
    for {set column $first_column} {$column <= $last_column} {incr column} {
        dict for {row count} $per_row {
            set limit [expr {int($count * (1 - $adjustment))}]
            set wires [expr {[dict exists $demand $layer,$column,$row] ? [dict get $demand $layer,$column,$row] : 0}]
            incr used $wires
            incr capacity $limit
            if {$wires > $limit} {
                incr overflow [expr {$wires - $limit}]
                incr edges
            }
        }
    }
    puts [format "crossing %s: %d tracks free across the band, usage %.1f%% of the derated capacity, overflow %d tracks on %d gcell edges" \
        $layer [llength $tracks] [expr {100.0 * $used / max($capacity, 1)}] $overflow $edges]

    # wires across vertical cut lines
    foreach x {115 134 153 172 191} {
        set column [expr {max($first_column, min($last_column, round($x * $dbu) / $gcell))}]
        set wires 0
        dict for {row count} $per_row {
            if {[dict exists $demand $layer,$column,$row]} { incr wires [dict get $demand $layer,$column,$row] }
        }
        puts [format "crossing %s at x %d um: %d wires on %d tracks (%.0f%%, %.0f%% of the derated)" $layer $x $wires \
            [llength $tracks] [expr {100.0 * $wires / [llength $tracks]}] [expr {100.0 * $wires / ((1 - $adjustment) * [llength $tracks])}]]
    }
}

# the router's own overflow markers in the band, by direction
set markers [open $reports/congestion.rpt]
set direction ""
set total [dict create Horizontal 0 Vertical 0]
set count [dict create Horizontal 0 Vertical 0]
while {[gets $markers line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
    if {[regexp {congestion:([0-9]+)} $line -> excess]} continue
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        set x [expr {($x1 + $x2) / 2 * $dbu}]
        set y [expr {($y1 + $y2) / 2 * $dbu}]
        if {$x > $west && $x < $east && $y > $bottom && $y < $top} {
            dict incr total $direction $excess
            dict incr count $direction
        }
    }
}
close $markers
dict for {direction excess} $total {
    puts [format "crossing router markers: %s overflow %d tracks on %d gcells in the band" $direction $excess [dict get $count $direction]]
}
puts [format "congestion band: x %.1f to %.1f um, y %.1f to %.1f um, gcell %.2f um" \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($top) / $dbu}] [expr {double($gcell) / $dbu}]]
