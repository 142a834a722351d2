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

proc master_size {block inst} {
    set master [$inst getMaster]
    set dbu [$block getDbUnitsPerMicron]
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
    utl::error FLW 910 "expected 8 mask banks, the program and the log SRAM; found [dict size $banks] banks"
}
lassign [master_size $block [dict get $banks 0]] bank_width bank_height
lassign [master_size $block $program] small_width small_height

# centre of each pair's four lanes on the south edge
set centres {}
for {set pair 0} {$pair < 4} {incr pair} {
    set first [expr {256 * $pair}]
    set last [expr {256 * $pair + 255}]
    lappend centres [expr {([pin_x $block "rx_data\[$first\]"] + [pin_x $block "tx_data\[$last\]"]) / 2}]
}

# the gaps beside the program and log SRAMs close to the SRAM and its halos, so that no row
# narrower than a tap's reach is left there; pairs 0 and 1 move toward each other, as do 2 and 3
set pair_width [expr {2 * $bank_width + $channel}]
set shifts {}
foreach {west east} {0 1 2 3} {
    set gap [expr {[lindex $centres $east] - [lindex $centres $west] - $pair_width}]
    set shift [expr {($gap - $small_width - 2 * $halo_x) / 2}]
    lappend shifts $shift [expr {-$shift}]
}

# the macros' M4 pins land on tracks when the bottom edge is on the 48 nm grid; rounding down
# keeps the top inside the core, where the placer's own snap would round up
proc track_below {y} {
    return [expr {floor($y / 0.048) * 0.048}]
}

proc site_x {x} {
    return [expr {round($x / 0.054) * 0.054}]
}

# mirrored pairs, pin edges facing the channel
set bottom [track_below [expr {$core_top - $bank_height}]]
for {set pair 0} {$pair < 4} {incr pair} {
    set centre [expr {[lindex $centres $pair] + [lindex $shifts $pair]}]
    set west [dict get $banks [expr {2 * $pair}]]
    set east [dict get $banks [expr {2 * $pair + 1}]]
    set west_x [site_x [expr {$centre - $channel / 2 - $bank_width}]]
    set east_x [site_x [expr {$centre + $channel / 2}]]
    place_macro -macro_name [$west getName] -location [list $west_x $bottom] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $bottom] -orientation R0 -exact
    puts [format "macros: pair %d centred at %.2f um, %.2f um from its lanes" $pair $centre [lindex $shifts $pair]]
}

# program SRAM west of the centre, log SRAM east of it
set small_bottom [track_below [expr {$core_top - $small_height}]]
foreach inst [list $program $log] west [list 1 5] east [list 2 6] {
    set west_edge [expr {double([[[dict get $banks $west] getBBox] xMax]) / $dbu}]
    set east_edge [expr {double([[[dict get $banks $east] getBBox] xMin]) / $dbu}]
    set x [site_x [expr {($west_edge + $east_edge - $small_width) / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $small_bottom] -orientation R0 -exact
}

# halos and fixed places
foreach inst [concat [dict values $banks] [list $program $log]] {
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    $inst setPlacementStatus FIRM
}
