set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}

# core at the target utilization and aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# the south edge holds 2052 pins on every third M5 track (the west edge, of a derivative turned a quarter,
# on every third M4 track, at the same pitch)
set pin_row [expr {2052 * 3 * 0.048}]
set turned [expr {[info exists ::env(PIN_EDGES)] && $::env(PIN_EDGES) eq "west east"}]
if {$turned} {
    set core_height [expr {sqrt($core_area * $aspect)}]
    set core_width [expr {$core_height / $aspect}]
    if {$core_height < $pin_row} {
        puts [format "outline: the west pins need %.1f um, taller than the %.1f um that the area gives" $pin_row $core_height]
        set core_height $pin_row
        set core_width [expr {$core_height / $aspect}]
    }
} elseif {$core_width < $pin_row} {
    puts [format "outline: the south pins need %.1f um, wider than the %.1f um that the area gives" $pin_row $core_width]
    set core_width $pin_row
    set core_height [expr {$core_width / $aspect}]
}

# rows and sites
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# the outline frozen with the rtl, and what the current netlist alone would give
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
    puts [format "outline: the netlist gives a core of %.3f x %.3f um, the frozen core is %s x %s um" \
        $core_width $core_height $::env(FROZEN_CORE_WIDTH) $::env(FROZEN_CORE_HEIGHT)]
    set core_width $::env(FROZEN_CORE_WIDTH)
    set core_height $::env(FROZEN_CORE_HEIGHT)
}

# die with margins for the pins
set south $::env(CORE_MARGIN_SOUTH)
set north $::env(CORE_MARGIN_NORTH)
set side $::env(CORE_MARGIN_SIDE)
set west [expr {[info exists ::env(CORE_MARGIN_WEST)] ? $::env(CORE_MARGIN_WEST) : $side}]
set east [expr {[info exists ::env(CORE_MARGIN_EAST)] ? $::env(CORE_MARGIN_EAST) : $side}]
set die_width [expr {$core_width + $west + $east}]
set die_height [expr {$core_height + $south + $north}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $west $south [expr {$west + $core_width}] [expr {$south + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# the areas behind the outline, for the floorplan check
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record [format "logic_area_um2 %.3f" $logic_area]
puts $record [format "macro_area_um2 %.3f" $macro_area]
puts $record [format "core_area_um2 %.3f" [expr {$core_width * $core_height}]]
close $record

puts [format "outline: logic %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
    $logic_area $macro_area $core_width $core_height \
    [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
