# the west-edge derivative: the banks in three rows in the east part of the core, beside the lane band along the
# west edge. in each row the west slot's bank faces the lane band (pins west), and the middle and east slots
# hold a mirrored pair whose pin edges face a shared channel; each bank is flipped north-south where that puts
# its read band (the lower 36.6 um of its pin edge unflipped) nearer the centre of its two lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set channel $::env(BANK_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc pin_y {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
}

proc master_size {master dbu} {
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macros by master and bank index
set banks [dict create]
set program ""
set log ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_sched* $name]} {
        set program $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_event_log* $name]} {
        set log $inst
    }
}
if {[dict size $banks] != 8 || $program eq "" || $log eq ""} {
    utl::error FLW 915 "expected 8 mask banks, the program and the log SRAM; found [dict size $banks] banks"
}
lassign [master_size [[dict get $banks 0] getMaster] $dbu] bank_width bank_height
lassign [master_size [$program getMaster] $dbu] small_width small_height
# the read band: rd_out pins of the unflipped macro, from its bottom edge
set read_low 0.048
set read_high 36.624
set read_centre [expr {($read_low + $read_high) / 2}]

# the macros' M4 pins land on tracks (0.012 um plus a multiple of 0.048) when an unflipped macro's bottom edge
# is on the 48 nm grid and a flipped one's is 24 nm off it
proc on_track {y flipped direction} {
    set off [expr {$flipped ? 0.024 : 0.0}]
    set steps [expr {($y - $off) / 0.048}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * 0.048 + $off}]
}

proc site_x {x} {
    return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

# centre of a bank's two lanes on the west edge, from the placed pins
proc lanes_centre {block bank} {
    set first [expr {128 * $bank}]
    set last [expr {128 * $bank + 127}]
    return [expr {([pin_y $block "rx_data\[$first\]"] + [pin_y $block "tx_data\[$last\]"]) / 2}]
}

# slots: the east slot flush with the core's east edge, the middle slot a channel west of it, and the west slot
# back to back with the middle one, their halos touching
set east_x [site_x [expr {$core_east - $bank_width}]]
set middle_x [site_x [expr {$east_x - $channel - $bank_width}]]
set west_x [site_x [expr {$middle_x - 2 * $halo_x - $bank_width}]]
set small_x [site_x [expr {$core_east - $small_width}]]

# rows: the north row against the core's north edge, the middle row with its top MIDDLE_ROW_TOP um below the
# die's north edge, the south row against the core's south edge
set rows [list north $::env(MACRO_ROW_NORTH) middle $::env(MACRO_ROW_MIDDLE) south $::env(MACRO_ROW_SOUTH)]
set table {}
foreach {row slots} $rows {
    foreach slot {west middle east} content $slots {
        if {$content eq "srams"} {
            # program SRAM over the log SRAM, pins west to the channel
            if {$row eq "south"} {
                set log_y [on_track $core_bottom 0 up]
            } elseif {$row eq "north"} {
                set log_y [on_track [expr {$core_top - 2 * $small_height}] 0 down]
            } else {
                set log_y [on_track [expr {$die_top - $::env(MIDDLE_ROW_TOP) - 2 * $small_height}] 0 down]
            }
            # a gap between the two, whose facing pins abutted gave an M4 spacing fault at the router (layouts w1, w3)
            set program_y [expr {$log_y + $small_height + $::env(SRAM_STACK_GAP)}]
            place_macro -macro_name [$log getName] -location [list $small_x $log_y] -orientation R0 -exact
            place_macro -macro_name [$program getName] -location [list $small_x $program_y] -orientation R0 -exact
            puts [format "macros: %s row, %s slot: program SRAM at (%.3f, %.3f) R0, log SRAM at (%.3f, %.3f) R0" \
                $row $slot $small_x $program_y $small_x $log_y]
            continue
        }
        set inst [dict get $banks $content]
        set x [dict get [list west $west_x middle $middle_x east $east_x] $slot]
        # the row's span decides which band lies nearer the lanes
        if {$row eq "north"} {
            set top $core_top
        } elseif {$row eq "middle"} {
            set top [expr {$die_top - $::env(MIDDLE_ROW_TOP)}]
        } else {
            set top [expr {$core_bottom + $bank_height}]
        }
        set lanes [lanes_centre $block $content]
        set lower [expr {$top - $bank_height + $read_centre}]
        set upper [expr {$top - $read_centre}]
        set flipped [expr {abs($upper - $lanes) < abs($lower - $lanes)}]
        if {$row eq "south"} {
            set y [on_track $core_bottom $flipped up]
        } else {
            set y [on_track [expr {$top - $bank_height}] $flipped down]
        }
        if {$slot eq "middle"} {
            set orientation [expr {$flipped ? "R180" : "MY"}]
        } else {
            set orientation [expr {$flipped ? "MX" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set band_low [expr {$flipped ? $y + $bank_height - $read_high : $y + $read_low}]
        set band_high [expr {$flipped ? $y + $bank_height - $read_low : $y + $read_high}]
        set band_centre [expr {($band_low + $band_high) / 2}]
        set lane_top [pin_y $block "rx_data\[[expr {128 * $content}]\]"]
        set lane_bottom [pin_y $block "tx_data\[[expr {128 * $content + 127}]\]"]
        set gap [expr {max(0.0, max($band_low - $lane_top, $lane_bottom - $band_high))}]
        puts [format "macros: %s row, %s slot: bank %d at (%.3f, %.3f) %s, lanes %d and %d %.3f to %.3f um, read band %.3f to %.3f um, centres %.2f um apart, spans %.2f um apart" \
            $row $slot $content $x $y $orientation [expr {2 * $content}] [expr {2 * $content + 1}] $lane_bottom $lane_top \
            $band_low $band_high [expr {abs($band_centre - $lanes)}] $gap]
    }
}

# halos and fixed places
foreach inst [concat [dict values $banks] [list $program $log]] {
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    $inst setPlacementStatus FIRM
}
