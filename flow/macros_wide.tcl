set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(BANK_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc pin_x {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
}

proc master_size {master dbu} {
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macros by master and index
set macros [dict create]
set program ""
set log ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_256x256" && [regexp {g_macro\\?\[([0-3])\\?\]} $name -> index]} {
        dict set macros $index $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_sched* $name]} {
        set program $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_event_log* $name]} {
        set log $inst
    }
}
if {[dict size $macros] != 4 || $program eq "" || $log eq ""} {
    utl::error FLW 911 "expected 4 mask macros, the program and the log SRAM; found [dict size $macros] macros"
}
lassign [master_size [[dict get $macros 0] getMaster] $dbu] macro_width macro_height
lassign [master_size [$program getMaster] $dbu] small_width small_height

# each macro and its channel take the slot of the released grade's bank pair over the same four lanes,
# so the slots, and the program and log SRAMs between them, are computed as that grade places them
set pair_width $::env(MACRO_SLOT_WIDTH)
set bank_width [expr {($pair_width - $channel) / 2}]
set centres {}
for {set slot 0} {$slot < 4} {incr slot} {
    set first [expr {256 * $slot}]
    set last [expr {256 * $slot + 255}]
    lappend centres [expr {([pin_x $block "rx_data\[$first\]"] + [pin_x $block "tx_data\[$last\]"]) / 2}]
}
set shifts {}
foreach {west east} {0 1 2 3} {
    set gap [expr {[lindex $centres $east] - [lindex $centres $west] - $pair_width}]
    set shift [expr {($gap - $small_width - 2 * $halo_x) / 2}]
    lappend shifts $shift [expr {-$shift}]
}

proc track_below {y} {
    return [expr {floor($y / 0.048) * 0.048}]
}

proc site_x {x} {
    return [expr {round($x / 0.054) * 0.054}]
}

# the global router's gcell that holds a macro's pin edge lies mostly in the channel, so that the pins'
# escapes keep their horizontal tracks: the edge stands 0.42 to 0.55 um into its gcell for pins west (R0),
# and 0.02 to 0.15 um for pins east (MY), on the nearest site that keeps the channel within 0.3 um of its width
proc pin_edge_x {x width orientation channel_west channel_east} {
    set gcell $::env(MACRO_PIN_GCELL)
    set best ""
    for {set step -6} {$step <= 6} {incr step} {
        set candidate [expr {$x + $step * 0.054}]
        set edge [expr {$orientation eq "R0" ? $candidate : $candidate + $width}]
        set into [expr {$edge - floor($edge / $gcell) * $gcell}]
        set fits [expr {$orientation eq "R0" ? $into >= 0.42 && $into <= 0.55 : $into >= 0.02 && $into <= 0.15}]
        set channel [expr {$orientation eq "R0" ? $candidate - $channel_west : $channel_east - $candidate - $width}]
        if {$fits && abs($channel - $::env(BANK_CHANNEL)) <= 0.3 && ($best eq "" || abs($step) < abs($best))} { set best $step }
    }
    if {$best eq ""} { utl::error FLW 914 "no site near $x puts the pin edge of a macro in its gcell" }
    return [expr {$x + $best * 0.054}]
}

# pins facing the channel, at the slot's west end (R0) or east end (MY)
set bottom [track_below [expr {$core_top - $macro_height}]]
set slot_west {}
set slot_east {}
set channel_sides {}
for {set slot 0} {$slot < 4} {incr slot} {
    set centre [expr {[lindex $centres $slot] + [lindex $shifts $slot]}]
    set west [site_x [expr {$centre - $channel / 2 - $bank_width}]]
    set east [expr {[site_x [expr {$centre + $channel / 2}]] + $bank_width}]
    lappend slot_west $west
    lappend slot_east $east
    set orientation [lindex $::env(MACRO_ORIENTATIONS) $slot]
    if {$orientation eq "R0"} {
        set x [pin_edge_x [site_x [expr {$west + $channel}]] $macro_width R0 $west $east]
        lappend channel_sides [list $west $x]
    } else {
        set x [pin_edge_x [site_x [expr {$east - $channel - $macro_width}]] $macro_width MY $west $east]
        lappend channel_sides [list [expr {$x + $macro_width}] $east]
    }
    place_macro -macro_name [[dict get $macros $slot] getName] -location [list $x $bottom] -orientation $orientation -exact
    puts [format "macros: macro %d %s at %.3f um, channel %.3f to %.3f um" $slot $orientation $x {*}[lindex $channel_sides end]]
}

# program SRAM west of the centre, log SRAM east of it, where the released grade has them
set small_bottom [track_below [expr {$core_top - $small_height}]]
foreach inst [list $program $log] west [list 0 2] east [list 1 3] {
    set x [site_x [expr {([lindex $slot_east $west] + [lindex $slot_west $east] - $small_width) / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $small_bottom] -orientation R0 -exact
}

# halos and fixed places
foreach inst [concat [dict values $macros] [list $program $log]] {
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    $inst setPlacementStatus FIRM
}

# merge row
# the cell that drives each wd_in pin takes the staged bit, the read bit from the same macro's rd_out
# pin or the BIST bit, so it is guided into a row across the channel between the rd_out and wd_in pin
# bands, where each loop from rd_out to wd_in is shortest
set row_half [expr {$::env(MERGE_ROW_HEIGHT) / 2.0}]
set merged 0
foreach slot [dict keys $macros] {
    set inst [dict get $macros $slot]
    set box [$inst getBBox]
    set low_pin [[$inst findITerm "rd_out\[255\]"] getBBox]
    set high_pin [[$inst findITerm "wd_in\[0\]"] getBBox]
    set middle [expr {([$low_pin yMax] + [$high_pin yMin]) / 2}]
    set region [odb::dbRegion_create $block "merge_row_$slot"]
    lassign [lindex $channel_sides $slot] channel_west channel_east
    if {[$inst getOrient] eq "R0"} {
        set left [expr {round($channel_west * $dbu)}]
        set right [expr {[$box xMin] - round($halo_x * $dbu)}]
    } else {
        set left [expr {[$box xMax] + round($halo_x * $dbu)}]
        set right [expr {round($channel_east * $dbu)}]
    }
    odb::dbBox_create $region $left [expr {$middle - round($row_half * $dbu)}] $right [expr {$middle + round($row_half * $dbu)}]
    set group [odb::dbGroup_create $region "merge_cells_$slot"]
    foreach iterm [$inst getITerms] {
        if {![string match "wd_in*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { utl::error FLW 912 "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            utl::error FLW 913 "no cell drives [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set cell [$driver getInst]
        if {[$cell getGroup] eq "NULL"} {
            $group addInst $cell
            incr merged
        }
    }
    puts [format "macros: merge row %d at %.3f um, %d cells" $slot [expr {double($middle) / $dbu}] [llength [$group getInsts]]]
}
puts "macros: $merged merge cells in rows"
