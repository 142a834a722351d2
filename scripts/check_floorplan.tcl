set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(DESIGN_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
    foreach macro $sram_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(DESIGN_DEF)
} else {
    read_db $::env(DESIGN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {name ok detail} {
    if {$ok} {
        puts "check $name: ok, $detail"
    } else {
        puts "check $name: FAIL, $detail"
        incr ::failures
    }
}

# flow settings
set settings [dict create]
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    while {[gets $config line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $config
}

proc setting {name} {
    return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : ""}]
}

# pin edges: the released rows on the south and north edges, or the columns of the die turned a quarter
set pin_edges [expr {[dict exists $settings PIN_EDGES] ? [dict get $settings PIN_EDGES] : "south north"}]
if {$pin_edges ni {{south north} {west east}}} {
    result pin_edges 0 "PIN_EDGES '$pin_edges' is neither 'south north' nor 'west east'"
    puts "floorplan check: $failures failed"
    exit 1
}
lassign $pin_edges phy_edge register_edge
set turned [expr {$pin_edges eq "west east"}]

# utilization
set outline [dict create]
set record [open $::env(OUTLINE)]
while {[gets $record line] >= 0} {
    dict set outline [lindex $line 0] [lindex $line 1]
}
close $record
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ([dict get $outline logic_area_um2] + [dict get $outline macro_area_um2]) / $core_area}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
result start_utilization [expr {abs($start - $target) <= 1.0}] [format "%.2f%% of %.1f um2 at the start, target %s%%" $start $core_area $target]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
result placed_utilization [expr {$placed <= 65.0}] [format "%.2f%% with taps and macros, at most 65%%" $placed]

# macros by master and bank
set banks [dict create]
set wide [dict create]
set small [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_256x256" && [regexp {g_macro\\?\[([0-3])\\?\]} [$inst getName] -> index]} {
        dict set wide $index $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_sched* [$inst getName]]} {
        dict set small program $inst
    } elseif {$master eq "fakeram7_256x32" && [string match u_event_log* [$inst getName]]} {
        dict set small log $inst
    }
}
if {[dict size $wide]} {
    result macros_found [expr {[dict size $banks] == 0 && [dict size $wide] == 4 && [dict size $small] == 2}] \
        "[dict size $wide] wide macros, [dict size $banks] banks, [dict size $small] small SRAMs"
} else {
    result macros_found [expr {[dict size $banks] == 8 && [dict size $small] == 2}] "[dict size $banks] banks, [dict size $small] small SRAMs"
}

# keep-outs
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_misses 0
set intruders 0
foreach inst [concat [dict values $banks] [dict values $wide] [dict values $small]] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x - 0.001 || [um [$halo yMin]] < $halo_y - 0.001 \
            || [um [$halo xMax]] < $halo_x - 0.001 || [um [$halo yMax]] < $halo_y - 0.001} {
        incr halo_misses
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            incr intruders
        }
    }
}
result halos [expr {$halo_misses == 0}] "$halo_misses macros without a halo of $halo_x x $halo_y um"
result keep_outs [expr {$intruders == 0}] "$intruders row pieces inside a macro or its halo"

# macro rows of the turned die, each as its slots from west to east: {slot content instances}
set macro_rows [dict create]
set rows_problem ""
if {$turned} {
    set planned {}
    foreach row {north middle south} {
        set slots [setting MACRO_ROW_[string toupper $row]]
        if {[llength $slots] != 3} {
            set rows_problem "MACRO_ROW_[string toupper $row] '$slots' does not name three slots"
            break
        }
        set contents {}
        foreach slot {west middle east} content $slots {
            if {$content eq "srams"} {
                set instances [list [expr {[dict exists $small program] ? [dict get $small program] : ""}] \
                    [expr {[dict exists $small log] ? [dict get $small log] : ""}]]
            } elseif {[dict exists $banks $content]} {
                set instances [list [dict get $banks $content]]
            } else {
                set instances {}
            }
            if {"" in $instances || ![llength $instances]} {
                set rows_problem "the $row row's $slot slot holds '$content', which is not a placed bank or the SRAM stack"
            }
            lappend contents [list $slot $content $instances]
            lappend planned $content
        }
        dict set macro_rows $row $contents
    }
    if {$rows_problem eq "" && [lsort $planned] ne {0 1 2 3 4 5 6 7 srams}} {
        set rows_problem "the rows hold [lsort $planned], not banks 0 to 7 and the SRAM stack once each"
    }
}
proc row_instances {row} {
    set found {}
    foreach entry [dict get $::macro_rows $row] { lappend found {*}[lindex $entry 2] }
    return $found
}

# pins
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set phy {}
for {set lane 0} {$lane < 16} {incr lane} {
    set low [expr {64 * $lane}]
    lappend phy {*}[bits rx_data $low [expr {$low + 63}]] {*}[bits tx_data $low [expr {$low + 63}]]
    if {$lane == 7} { lappend phy rx_valid rx_flit_start tx_valid tx_flit_start }
}
set register [concat [bits scan_in 0 15] scan_en test_mode [bits csr_addr 0 15] csr_req csr_we [bits csr_wdata 0 31] \
    core_rst_n core_clk reg_clk reg_rst_n [bits csr_rdata 0 31] csr_ack [bits scan_out 0 15]]

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return "" }
    set boxes [[lindex $pins 0] getBoxes]
    return [list [[[lindex $boxes 0] getTechLayer] getName] [lindex $boxes 0]]
}

proc on_edge {box die edge} {
    switch $edge {
        south { return [expr {[$box yMin] == [$die yMin]}] }
        north { return [expr {[$box yMax] == [$die yMax]}] }
        west { return [expr {[$box xMin] == [$die xMin]}] }
        east { return [expr {[$box xMax] == [$die xMax]}] }
    }
}

# one row of pins: edge, layer, order and every third track, of M5 from the west end on the south and north
# edges, of M4 from the north end on the west and east edges
proc check_row {block names edge die} {
    set vertical [expr {$edge in {west east}}]
    set layer_planned [expr {$vertical ? "M4" : "M5"}]
    set step [expr {$vertical ? -144 : 144}]
    set problems 0
    set previous ""
    set first ""
    set last ""
    foreach name $names {
        set found [pin_box $block $name]
        if {$found eq ""} { incr problems; continue }
        lassign $found layer box
        set along [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$layer ne $layer_planned || ![on_edge $box $die $edge] || ($along - 12) % 48 != 0} { incr problems }
        if {$previous ne "" && $along - $previous != $step} { incr problems }
        if {$first eq ""} { set first $along }
        set last $along
        set previous $along
    }
    return [list $problems $first $last]
}

# the pins as placed, by the edge that they touch, with their place along it
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge other
    foreach side [concat $pin_edges {south north west east}] {
        if {[on_edge $box $die $side]} {
            set edge $side
            break
        }
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend edges $edge [list [$bterm getName] $along]
}
foreach edge $pin_edges {
    if {![dict exists $edges $edge]} { dict set edges $edge {} }
}

if {!$turned} {
    lassign [check_row $block $phy south $die] problems first last
    result south_pins [expr {$problems == 0}] "[llength $phy] pins lane-major from the west end on every third M5 track, $problems out of place"
    lassign [check_row $block $register north $die] problems first last
    set off_centre [expr {abs(($first + $last) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    result north_pins [expr {$problems == 0 && $off_centre <= 0.15}] [format "%d pins, %d out of place, centre %.3f um from the die's" [llength $register] $problems $off_centre]
} else {
    lassign [check_row $block $phy west $die] problems first last
    set off_centre [expr {$first eq "" ? Inf : abs(($first + $last) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    result west_pins [expr {$problems == 0 && $off_centre <= 0.048}] [format "%d pins lane-major from the north end on every third M4 track, %d out of place, centre %.3f um from the die's" \
        [llength $phy] $problems $off_centre]

    # the east group beside the register block, in the free band between the north and middle rows' halos
    lassign [check_row $block $register east $die] problems first last
    set low Inf
    set high -Inf
    foreach name $register {
        set found [pin_box $block $name]
        if {$found eq ""} continue
        set low [expr {min($low, [um [[lindex $found 1] yMin]])}]
        set high [expr {max($high, [um [[lindex $found 1] yMax]])}]
    }
    set centre [expr {$first eq "" ? Inf : ($first + $last) / 2.0 / $dbu}]
    set planned_centre [setting REGISTER_PIN_CENTRE]
    set band_low -Inf
    set band_high Inf
    if {$rows_problem eq ""} {
        foreach inst [row_instances middle] { set band_low [expr {max($band_low, [um [[$inst getBBox] yMax]] + $halo_y)}] }
        foreach inst [row_instances north] { set band_high [expr {min($band_high, [um [[$inst getBBox] yMin]] - $halo_y)}] }
    }
    set ok [expr {$problems == 0 && [string is double -strict $planned_centre] && abs($centre - $planned_centre) <= 0.15 \
        && $rows_problem eq "" && $low >= $band_low && $high <= $band_high}]
    set detail [format "%d pins from north to south on every third M4 track, %d out of place, centre %.3f um for REGISTER_PIN_CENTRE %s, %.3f to %.3f um" \
        [llength $register] $problems $centre [expr {$planned_centre eq "" ? "(none)" : $planned_centre}] $low $high]
    if {$rows_problem eq ""} {
        append detail [format " in the free band of %.3f to %.3f um between the middle and north rows' halos" $band_low $band_high]
    } else {
        append detail ", free band unknown: $rows_problem"
    }
    result east_pins $ok $detail
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set placed_pins 0
foreach edge $pin_edges { incr placed_pins [llength [dict get $edges $edge]] }
set planned_pins [expr {[llength $phy] + [llength $register]}]
result pin_count [expr {$signal_ports == $placed_pins && $placed_pins == $planned_pins}] "$signal_ports signal ports, $placed_pins on the $register_edge and $phy_edge edges"

# lane-major rule, from the pins as placed
set lane_end [expr {$turned ? "north" : "west"}]
set runs {}
set previous ""
foreach pin [lsort -integer [expr {$turned ? "-decreasing" : "-increasing"}] -index 1 [dict get $edges $phy_edge]] {
    set name [lindex $pin 0]
    if {[regexp {^(rx|tx)_data\[(\d+)\]$} $name -> kind bit]} {
        set key "lane [expr {$bit / 64}] $kind"
    } elseif {[regexp {^(rx|tx)_} $name]} {
        set key control
    } else {
        set key $name
    }
    if {$key ne $previous} {
        lappend runs [list $key 0]
        set previous $key
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
}
set expected {}
for {set lane 0} {$lane < 16} {incr lane} {
    lappend expected [list "lane $lane rx" 64] [list "lane $lane tx" 64]
    if {$lane == 7} { lappend expected [list control 4] }
}
set first_miss ""
for {set i 0} {$i < max([llength $runs], [llength $expected])} {incr i} {
    if {[lindex $runs $i] ne [lindex $expected $i]} {
        set first_miss "run $i from the $lane_end is [lindex $runs $i 1] pins of [lindex $runs $i 0] where [lindex $expected $i 1] of [lindex $expected $i 0] are planned"
        break
    }
}
result lane_order [expr {$first_miss eq ""}] [expr {$first_miss eq "" ? \
    "16 lanes [expr {$turned ? "north to south" : "west to east"}] from lane 0, each 64 rx_data bits then its 64 tx_data bits, control pins between lanes 7 and 8" : $first_miss}]
set wrong_side 0
dict for {edge pins} $edges {
    if {$edge eq $phy_edge} {
        set pattern {^(rx|tx)_}
    } elseif {$edge eq $register_edge} {
        set pattern {^(csr_|scan_|test_mode|core_|reg_)}
    } else {
        set pattern {^$}
    }
    foreach pin $pins {
        if {![regexp $pattern [lindex $pin 0]]} { incr wrong_side }
    }
}
result pin_sides [expr {$wrong_side == 0}] "$wrong_side pins off their side (PHY pins $phy_edge, register port, clocks, resets and test pins $register_edge)"

# pin table of the hand-off views against the layout
if {[info exists ::env(PIN_TABLE)]} {
    set placed [dict create]
    foreach edge $pin_edges {
        set order 0
        foreach pin [lsort -integer -index 1 [dict get $edges $edge]] {
            dict set placed [lindex $pin 0] [list $edge $order]
            incr order
        }
    }
    set table [open $::env(PIN_TABLE)]
    gets $table header
    set rows 0
    set differ 0
    while {[gets $table line] >= 0} {
        lassign [split $line ,] name direction edge layer x y order
        incr rows
        if {![dict exists $placed $name] || [dict get $placed $name] ne [list $edge $order]} { incr differ }
    }
    close $table
    result pin_table [expr {$header eq "pin,direction,edge,layer,x_um,y_um,order" && $rows == [dict size $placed] && $differ == 0}] \
        "$rows rows for [dict size $placed] placed pins, $differ with another edge or order"
}

# mirrored bank pairs under the north edge
proc lane_centre {block pair} {
    set west [lindex [pin_box $block "rx_data\[[expr {256 * $pair}]\]"] 1]
    set east [lindex [pin_box $block "tx_data\[[expr {256 * $pair + 255}]\]"] 1]
    return [expr {([$west xMin] + [$east xMax]) / 2.0}]
}
if {!$turned && [dict size $banks] == 8} {
    set channel [dict get $settings BANK_CHANNEL]
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [dict get $banks [expr {2 * $pair}]]
        set east [dict get $banks [expr {2 * $pair + 1}]]
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set flush 1
        foreach bank [list $west $east] {
            set below [expr {[$core yMax] - [[$bank getBBox] yMax]}]
            if {$below < 0 || $below > 48} { set flush 0 }
        }
        set centre [expr {([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2.0}]
        set offset [expr {abs($centre - [lane_centre $block $pair]) / $dbu}]
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && abs($gap - $channel) <= 2.0 && $flush && $offset <= 15.0}]
        result bank_pair_$pair $ok [format "%s %s and %s %s, channel %.2f um, %.2f um from lanes %d to %d, %s" \
            [$west getOrient] [expr {2 * $pair}] [$east getOrient] [expr {2 * $pair + 1}] $gap $offset \
            [expr {4 * $pair}] [expr {4 * $pair + 3}] [expr {$flush ? "flush with the north edge" : "not flush with the north edge"}]]
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set program [[dict get $small program] getBBox]
    set log [[dict get $small log] getBBox]
    set ok [expr {[$program xMin] >= [[[dict get $banks 1] getBBox] xMax] && [$program xMax] <= [[[dict get $banks 2] getBBox] xMin] \
        && [$log xMin] >= [[[dict get $banks 5] getBBox] xMax] && [$log xMax] <= [[[dict get $banks 6] getBBox] xMin]}]
    result small_srams $ok "program SRAM between banks 1 and 2, log SRAM between banks 5 and 6"
    set blocked 0
    foreach inst [concat [dict values $banks] [dict values $small]] {
        set box [$inst getBBox]
        if {[$box xMin] <= $middle + 10 * $dbu && [$box xMax] >= $middle - 10 * $dbu} { incr blocked }
    }
    result centre_gap [expr {$blocked == 0}] "$blocked macros within 10 um of the vertical centre line"
}

# wide macros under the north edge, each with its channel on its pin side
if {!$turned && [dict size $wide] == 4} {
    set channel [dict get $settings BANK_CHANNEL]
    set objects [concat [dict values $wide] [dict values $small]]
    for {set index 0} {$index < 4} {incr index} {
        set inst [dict get $wide $index]
        set box [$inst getBBox]
        set below [expr {[$core yMax] - [$box yMax]}]
        set flush [expr {$below >= 0 && $below <= 48}]
        set west_side [expr {[$inst getOrient] eq "R0"}]
        set neighbour [expr {$west_side ? [$core xMin] : [$core xMax]}]
        foreach other $objects {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin]} continue
            if {$west_side && [$other_box xMax] <= [$box xMin]} {
                set neighbour [expr {max($neighbour, [$other_box xMax] + round($halo_x * $dbu))}]
            } elseif {!$west_side && [$other_box xMin] >= [$box xMax]} {
                set neighbour [expr {min($neighbour, [$other_box xMin] - round($halo_x * $dbu))}]
            }
        }
        set free [um [expr {$west_side ? [$box xMin] - $neighbour : $neighbour - [$box xMax]}]]
        set centre [expr {$west_side ? ([$box xMin] - $channel * $dbu + [$box xMax]) / 2.0 : ([$box xMin] + [$box xMax] + $channel * $dbu) / 2.0}]
        set offset [expr {abs($centre - [lane_centre $block $index]) / $dbu}]
        set ok [expr {[$inst getOrient] in {R0 MY} && $free >= $channel - 0.3 && $flush && $offset <= 15.0}]
        result macro_$index $ok [format "%s, pins %s, %.2f um free on the pin side for a channel of %s um, slot %.2f um from lanes %d to %d, %s" \
            [$inst getOrient] [expr {$west_side ? "west" : "east"}] $free $channel $offset [expr {4 * $index}] [expr {4 * $index + 3}] \
            [expr {$flush ? "flush with the north edge" : "not flush with the north edge"}]]
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set program [[dict get $small program] getBBox]
    set log [[dict get $small log] getBBox]
    set ok [expr {[$program xMin] >= [[[dict get $wide 0] getBBox] xMax] && [$program xMax] <= [[[dict get $wide 1] getBBox] xMin] \
        && [$log xMin] >= [[[dict get $wide 2] getBBox] xMax] && [$log xMax] <= [[[dict get $wide 3] getBBox] xMin]}]
    result small_srams $ok "program SRAM between macros 0 and 1, log SRAM between macros 2 and 3"
    set blocked 0
    foreach inst $objects {
        set box [$inst getBBox]
        if {[$box xMin] <= $middle + 10 * $dbu && [$box xMax] >= $middle - 10 * $dbu} { incr blocked }
    }
    result centre_gap [expr {$blocked == 0}] "$blocked macros within 10 um of the vertical centre line"

    # the cell on each wd_in pin, in its macro's row between the pin bands
    set drivers [dict create]
    set outside 0
    for {set index 0} {$index < 4} {incr index} {
        set inst [dict get $wide $index]
        set region [$block findRegion "merge_row_$index"]
        set area [expr {$region eq "NULL" ? "" : [lindex [$region getBoundaries] 0]}]
        foreach iterm [$inst getITerms] {
            if {![string match "wd_in*" [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$source eq "NULL"} { incr outside; continue }
            set cell [$source getInst]
            dict set drivers [$cell getName] 1
            lassign [$cell getLocation] x y
            if {$area eq "" || $x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} { incr outside }
        }
    }
    result merge_rows [expr {[dict size $drivers] == 1024 && $outside == 0}] \
        "[dict size $drivers] cells drive the 1,024 wd_in pins, $outside outside their macro's merge row"
}

# macro rows of the turned die: the east slot flush with the core's east edge, the middle slot a channel west
# of it with its pin edge facing east, the west slot back to back with the middle one with its pin edge facing
# west, and each row against its edge
if {$turned} {
    set site [expr {round(0.054 * $dbu)}]
    set bank_width [expr {[dict size $banks] ? [[[lindex [dict values $banks] 0] getMaster] getWidth] : 0}]
    set channel_planned [setting BANK_CHANNEL]
    set middle_top [setting MIDDLE_ROW_TOP]
    foreach row {north middle south} {
        if {$rows_problem ne ""} {
            result macro_row_$row 0 "not checked: $rows_problem"
            continue
        }
        set problems {}
        set names {}
        set slot_box [dict create]
        foreach entry [dict get $macro_rows $row] {
            lassign $entry slot content instances
            if {$content eq "srams"} {
                set orientations [lsort -unique [lmap inst $instances { $inst getOrient }]]
                lappend names "SRAMs $orientations"
                if {$slot ne "east"} { lappend problems "the SRAM stack is planned in the $slot slot, not the east one" }
            } else {
                set orientation [[lindex $instances 0] getOrient]
                lappend names "bank $content $orientation"
                set facing [expr {$slot eq "middle" ? {MY R180} : {R0 MX}}]
                if {$orientation ni $facing} { lappend problems "bank $content is $orientation, not [join $facing { or }]" }
            }
            set left [tcl::mathfunc::min {*}[lmap inst $instances { [$inst getBBox] xMin }]]
            set right [tcl::mathfunc::max {*}[lmap inst $instances { [$inst getBBox] xMax }]]
            set bottom [tcl::mathfunc::min {*}[lmap inst $instances { [$inst getBBox] yMin }]]
            set top [tcl::mathfunc::max {*}[lmap inst $instances { [$inst getBBox] yMax }]]
            dict set slot_box $slot [list $left $right $bottom $top $content]
        }

        # slots across the row
        lassign [dict get $slot_box east] east_left east_right
        if {[lindex [dict get $slot_box east] 4] eq "srams"} {
            if {$east_left < [$core xMax] - $bank_width} { lappend problems "the SRAM stack reaches west of the east slot" }
            set east_left [expr {[$core xMax] - $bank_width}]
        }
        set east_gap [expr {[$core xMax] - $east_right}]
        if {$east_gap < 0 || $east_gap > $site} { lappend problems [format "the east slot ends %.3f um from the core's east edge" [um $east_gap]] }
        set channel [um [expr {$east_left - [lindex [dict get $slot_box middle] 1]}]]
        if {![string is double -strict $channel_planned] || abs($channel - $channel_planned) > 2.0} {
            lappend problems [format "a channel of %.2f um for BANK_CHANNEL %s" $channel $channel_planned]
        }
        set back [expr {[lindex [dict get $slot_box middle] 0] - [lindex [dict get $slot_box west] 1]}]
        set halos [expr {round(2 * $halo_x * $dbu)}]
        if {$back < $halos || $back > $halos + $site} { lappend problems [format "the west slot %.3f um from the middle one" [um $back]] }

        # the row against its edge
        set tops [lmap box [dict values $slot_box] { lindex $box 3 }]
        set bottoms [lmap box [dict values $slot_box] { lindex $box 2 }]
        if {$row eq "north"} {
            set offsets [lmap top $tops { expr {[$core yMax] - $top} }]
            set flush [expr {[tcl::mathfunc::min {*}$offsets] >= 0 && [tcl::mathfunc::max {*}$offsets] <= 48}]
            set place [format "tops %.3f to %.3f um below the core's north edge" [um [tcl::mathfunc::min {*}$offsets]] [um [tcl::mathfunc::max {*}$offsets]]]
        } elseif {$row eq "south"} {
            set offsets [lmap bottom $bottoms { expr {$bottom - [$core yMin]} }]
            set flush [expr {[tcl::mathfunc::min {*}$offsets] >= 0 && [tcl::mathfunc::max {*}$offsets] <= 48}]
            set place [format "bottoms %.3f to %.3f um above the core's south edge" [um [tcl::mathfunc::min {*}$offsets]] [um [tcl::mathfunc::max {*}$offsets]]]
        } else {
            set depths [lmap top $tops { um [expr {[$die yMax] - $top}] }]
            set flush [expr {[string is double -strict $middle_top] && [tcl::mathfunc::min {*}$depths] >= $middle_top - 0.05 \
                && [tcl::mathfunc::max {*}$depths] <= $middle_top + 0.05}]
            set place [format "tops %.3f to %.3f um below the die's north edge for MIDDLE_ROW_TOP %s" \
                [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [expr {$middle_top eq "" ? "(none)" : $middle_top}]]
        }
        if {!$flush} { lappend problems "not against its edge" }
        set detail [format "%s from west to east, channel %.2f um, west slot %.3f um from the middle one, %s" \
            [join $names ", "] $channel [um $back] $place]
        if {[llength $problems]} { append detail " ([join $problems {, }])" }
        result macro_row_$row [expr {[llength $problems] == 0}] $detail
    }

    # each bank's read band on the side of its row nearer its two lanes
    for {set bank 0} {$bank < 8} {incr bank} {
        set row ""
        if {$rows_problem eq ""} {
            dict for {name contents} $macro_rows {
                foreach entry $contents {
                    if {[lindex $entry 1] eq $bank} { set row $name }
                }
            }
        }
        if {$row eq ""} {
            result read_band_$bank 0 "not checked: bank $bank is in no row[expr {$rows_problem eq "" ? "" : ", $rows_problem"}]"
            continue
        }
        set inst [dict get $banks $bank]
        set box [$inst getBBox]
        set band_low Inf
        set band_high -Inf
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            set band_low [expr {min($band_low, [um [$pin yMin]])}]
            set band_high [expr {max($band_high, [um [$pin yMax]])}]
            incr outputs
        }
        set lane_low Inf
        set lane_high -Inf
        set lane_pins 0
        foreach kind {rx_data tx_data} {
            foreach name [bits $kind [expr {128 * $bank}] [expr {128 * $bank + 127}]] {
                set found [pin_box $block $name]
                if {$found eq ""} continue
                set lane_low [expr {min($lane_low, [um [[lindex $found 1] yMin]])}]
                set lane_high [expr {max($lane_high, [um [[lindex $found 1] yMax]])}]
                incr lane_pins
            }
        }
        if {$outputs != 128 || $lane_pins != 256} {
            result read_band_$bank 0 "$outputs rd_out pins of 128 on bank $bank, $lane_pins pins of 256 of lanes [expr {2 * $bank}] and [expr {2 * $bank + 1}]"
            continue
        }
        set band_centre [expr {($band_low + $band_high) / 2}]
        set lanes_centre [expr {($lane_low + $lane_high) / 2}]
        set mirrored [expr {[um [$box yMin]] + [um [$box yMax]] - $band_centre}]
        set half [expr {$band_centre > ([um [$box yMin]] + [um [$box yMax]]) / 2 ? "upper" : "lower"}]
        set gap [expr {max(0.0, $band_low - $lane_high, $lane_low - $band_high)}]
        result read_band_$bank [expr {abs($band_centre - $lanes_centre) <= abs($mirrored - $lanes_centre)}] \
            [format "%s in the %s row, read band %.3f to %.3f um in its %s half, lanes %d and %d %.3f to %.3f um, centres %.2f um apart, spans %.2f um apart" \
            [$inst getOrient] $row $band_low $band_high $half [expr {2 * $bank}] [expr {2 * $bank + 1}] $lane_low $lane_high \
            [expr {abs($band_centre - $lanes_centre)}] $gap]
    }

    # program SRAM over the log SRAM in the east slot of their row
    set row ""
    if {$rows_problem eq ""} {
        dict for {name contents} $macro_rows {
            foreach entry $contents {
                if {[lindex $entry 1] eq "srams"} { set row "$name row's [lindex $entry 0]" }
            }
        }
    }
    if {$row eq "" || ![dict exists $small program] || ![dict exists $small log]} {
        result small_srams 0 "not checked: the program and log SRAMs are not both placed in a row"
    } else {
        set program [dict get $small program]
        set log [dict get $small log]
        set stack [expr {[[$program getBBox] yMin] - [[$log getBBox] yMax]}]
        set planned [expr {[dict exists $settings SRAM_STACK_GAP] ? round([dict get $settings SRAM_STACK_GAP] * $dbu) : 0}]
        set ok [expr {[$program getOrient] eq "R0" && [$log getOrient] eq "R0" && abs($stack - $planned) <= 48 \
            && [string match "* east" $row]}]
        result small_srams $ok [format "program SRAM %s over the log SRAM %s, %.3f um apart for a gap of %.3f um, in the %s slot" \
            [$program getOrient] [$log getOrient] [um $stack] [um $planned] $row]
    }
}

# port strip along the west edge: no M5 strap and no via stack down to the rails, whose rails run east to the
# first strap pair
if {$turned} {
    set strip [expr {[$core xMin] + 5 * $dbu}]
    set strip_straps 0
    set strip_stacks 0
    set rails {}
    set feeds [dict create]
    set first_straps [dict create VDD {} VSS {}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    if {$bottom < 2 || $bottom > 4} continue
                    if {[$box xMin] < $strip} { incr strip_stacks }
                    if {$bottom == 2} {
                        set key [list $net [expr {([$box yMin] + [$box yMax]) / 2}]]
                        if {![dict exists $feeds $key] || [$box xMin] < [dict get $feeds $key]} { dict set feeds $key [$box xMin] }
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5"} {
                    if {[$box xMin] < $strip} {
                        incr strip_straps
                    } elseif {[$box dy] > [$box dx]} {
                        dict lappend first_straps $net [list [$box xMin] [$box xMax]]
                    }
                } elseif {$layer eq "M2" && [$box xMin] < $strip} {
                    lappend rails [list $net [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
                }
            }
        }
    }

    # the westmost VDD and VSS straps east of the strip, side by side
    set pair ""
    set vdd [lindex [lsort -integer -index 0 [dict get $first_straps VDD]] 0]
    set vss [lindex [lsort -integer -index 0 [dict get $first_straps VSS]] 0]
    if {$vdd ne "" && $vss ne "" && abs([lindex $vdd 0] + [lindex $vdd 1] - [lindex $vss 0] - [lindex $vss 1]) <= 2 * $dbu} {
        set pair [list [expr {min([lindex $vdd 0], [lindex $vss 0])}] [expr {max([lindex $vdd 1], [lindex $vss 1])}]]
    }

    # every rail of the strip reaches a via stack east of it, at the first pair at the latest
    set unfed 0
    set farthest 0
    foreach rail $rails {
        lassign $rail net centre right
        set key [list $net $centre]
        if {$pair eq "" || ![dict exists $feeds $key] || [dict get $feeds $key] > $right || [dict get $feeds $key] > [lindex $pair 1]} {
            incr unfed
            continue
        }
        set farthest [expr {max($farthest, [dict get $feeds $key] - [$core xMin])}]
    }
    set ok [expr {$strip_straps == 0 && $strip_stacks == 0 && $pair ne "" && [lindex $pair 0] >= $strip && [llength $rails] > 0 && $unfed == 0}]
    result port_strip $ok [format "%d M5 straps and %d via stacks to the rails within 5 um of the core's west edge, first M5 pair %s, %d of %d rails of the strip fed from the east by it, at most %.3f um from that edge" \
        $strip_straps $strip_stacks [expr {$pair eq "" ? "not found" : [format "%.3f um from that edge" [um [expr {[lindex $pair 0] - [$core xMin]}]]]}] \
        [expr {[llength $rails] - $unfed}] [llength $rails] [um $farthest]]
}

# vertical strap pairs of M5 and M7 outside the macros and their halos, by gcell column of the global
# router, whose gcells are 0.57 um square on this kit. a VDD and a VSS strap of one layer side by side
# (centres within 1 um) make a pair; a single strap, such as those over the port rows, is counted apart
set gcell [expr {round(0.57 * $dbu)}]
set reach [expr {round($halo_x * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M5 M7} || [$box dy] < [$box dx]} continue
            set over 0
            foreach inst [concat [dict values $banks] [dict values $wide] [dict values $small]] {
                set macro [$inst getBBox]
                if {[$box xMin] >= [$macro xMin] - $reach && [$box xMax] <= [$macro xMax] + $reach \
                        && [$box yMin] >= [$macro yMin] - $reach && [$box yMax] <= [$macro yMax] + $reach} { set over 1 }
            }
            if {!$over} { lappend straps [list $layer $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        }
    }
}
set columns [dict create]
set singles 0
foreach strap $straps {
    lassign $strap layer net left right low high
    set paired 0
    foreach other $straps {
        lassign $other other_layer other_net other_left other_right other_low other_high
        if {$other_layer eq $layer && $other_net ne $net && abs(($left + $right) - ($other_left + $other_right)) <= 2 * $dbu \
                && $other_low < $high && $low < $other_high} { set paired 1; break }
    }
    if {!$paired} { incr singles; continue }
    for {set column [expr {$left / $gcell}]} {$column <= ($right - 1) / $gcell} {incr column} {
        dict set columns $column $layer 1
    }
}
set shared {}
dict for {column layers} $columns {
    if {[dict size $layers] > 1} { lappend shared [format "%.2f" [expr {double($column * $gcell) / $dbu}]] }
}
set detail "[llength $shared] gcell columns hold an M5 pair and an M7 pair outside the macros[expr {[llength $shared] ? ", at x [join [lrange $shared 0 5] {, }] um" : ""}]; $singles single straps apart"
if {[dict exists $settings PDN_M7_OFFSET]} {
    result strap_columns [expr {[llength $shared] == 0}] $detail
} else {
    puts "floorplan strap_columns: $detail"
}

# scan chains
proc driver {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
    return $found
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match *dbBTerm* $source]} { return [$source getName] }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [inputs $inst]] == 1} {
            set net [[lindex [inputs $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc buffer {inst} {
    return [expr {[llength [inputs $inst]] == 1 && ![[$inst getMaster] isSequential]}]
}

# the scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# the register behind a net through buffers and inverters
proc source_register {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source]} { return "" }
        set inst [$source getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![buffer $inst]} { return "" }
        set net [[lindex [inputs $inst] 0] getNet]
    }
    return ""
}

set scan_registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_registers [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
    }
}
set expected_chains [dict get $settings SCAN_CHAINS]
set chained [dict create]
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set broken ""
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { set broken "a scan output feeds [llength $next] scan inputs"; break }
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} { set broken "[$inst getName] is on two chains"; break }
        dict set chained [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tail [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "" : [source_register [$output getNet]]}]
    if {$broken eq "" && ([llength $members] == 0 || $tail ne [lindex $members end])} {
        set broken "scan_out\[$chain\] is not driven by the last register"
    }
    set clocks [lsort -unique [lmap inst $members { dict get $scan_registers [$inst getName] }]]
    if {$broken eq "" && [llength $clocks] != 1} { set broken "it mixes $clocks" }
    if {$broken eq "" && [llength $members]} {
        set last [lindex $members end]
        set sampled [source_register [[$last findITerm D] getNet]]
        # an SRAM's clock pin is named clk
        set sampled_clock [expr {$sampled eq "" ? "NULL" : [$sampled findITerm CLK]}]
        if {$sampled ne "" && $sampled_clock eq "NULL"} { set sampled_clock [$sampled findITerm clk] }
        if {$sampled ne "" && [clock_root [$sampled_clock getNet]] ne [lindex $clocks 0]} {
            set broken "it ends on a synchronizer's first stage, [$last getName]"
        }
    }
    result scan_chain_$chain [expr {$broken eq ""}] [expr {$broken eq "" ? "[llength $members] registers on $clocks" : $broken}]
    incr chains
}
result scan_chain_count [expr {$chains == $expected_chains}] "$chains chains, $expected_chains planned"
set unchained [expr {[dict size $scan_registers] - [dict size $chained]}]
result scan_coverage [expr {$unchained == 0}] "[dict size $chained] of [dict size $scan_registers] scan registers on a chain"

# scan enable tree
set enable [[$block findBTerm scan_en] getNet]
set reached 0
set widest 0
set buffers 0
set nets [list $enable]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[buffer $inst]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL"} { incr enables }
}
result scan_enable_tree [expr {$reached == $enables && $widest <= 64}] "$reached of $enables SE pins reached through $buffers buffers, at most $widest loads a net"

# routing layers
set signal_top [dict get $settings MAX_ROUTING_LAYER]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
set supply_layers [dict create]
set signal_specials 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {!$supply} { incr signal_specials; continue }
            dict set supply_layers [$net getName] [$layer getName] 1
        }
    }
}
set meshes 0
foreach net {VDD VSS} {
    if {[dict exists $supply_layers $net M8] && [dict exists $supply_layers $net M9]} { incr meshes }
}
result routing_layers [expr {$signal_top eq "M7" && $high_pins == 0 && $signal_specials == 0 && $meshes == 2}] \
    "signals up to $signal_top, $high_pins pins above M7, $signal_specials special wires on signal nets, M8 and M9 mesh on $meshes of 2 supplies"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
