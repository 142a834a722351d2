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
    } elseif {$master eq "fakeram7_256x32"} {
        dict set small [expr {[string match u_sched* [$inst getName]] ? "program" : "log"}] $inst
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

# pins
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set south {}
for {set lane 0} {$lane < 16} {incr lane} {
    set low [expr {64 * $lane}]
    lappend south {*}[bits rx_data $low [expr {$low + 63}]] {*}[bits tx_data $low [expr {$low + 63}]]
    if {$lane == 7} { lappend south rx_valid rx_flit_start tx_valid tx_flit_start }
}
set north [concat [bits scan_in 0 15] scan_en test_mode [bits csr_addr 0 15] csr_req csr_we [bits csr_wdata 0 31] \
    core_rst_n core_clk reg_clk reg_rst_n [bits csr_rdata 0 31] csr_ack [bits scan_out 0 15]]

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return "" }
    set boxes [[lindex $pins 0] getBoxes]
    return [list [[[lindex $boxes 0] getTechLayer] getName] [lindex $boxes 0]]
}

# one row of pins: edge, layer, order and every third M5 track
proc check_row {block names edge die} {
    set problems 0
    set previous ""
    set first ""
    set last ""
    foreach name $names {
        set found [pin_box $block $name]
        if {$found eq ""} { incr problems; continue }
        lassign $found layer box
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {$layer ne "M5" || !$on_edge || ($x - 12) % 48 != 0} { incr problems }
        if {$previous ne "" && $x - $previous != 144} { incr problems }
        if {$first eq ""} { set first $x }
        set last $x
        set previous $x
    }
    return [list $problems $first $last]
}
lassign [check_row $block $south south $die] problems first last
result south_pins [expr {$problems == 0}] "[llength $south] pins lane-major from the west end on every third M5 track, $problems out of place"
lassign [check_row $block $north north $die] problems first last
set off_centre [expr {abs(($first + $last) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
result north_pins [expr {$problems == 0 && $off_centre <= 0.15}] [format "%d pins, %d out of place, centre %.3f um from the die's" [llength $north] $problems $off_centre]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set placed_pins [expr {[llength $south] + [llength $north]}]
result pin_count [expr {$signal_ports == $placed_pins}] "$signal_ports signal ports, $placed_pins on the north and south edges"

# lane-major rule, from the pins as placed
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge other
    }
    dict lappend edges $edge [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set runs {}
set previous ""
foreach pin [lsort -integer -index 1 [dict get $edges south]] {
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
        set first_miss "run $i from the west is [lindex $runs $i 1] pins of [lindex $runs $i 0] where [lindex $expected $i 1] of [lindex $expected $i 0] are planned"
        break
    }
}
result lane_order [expr {$first_miss eq ""}] [expr {$first_miss eq "" ? \
    "16 lanes west to east from lane 0, each 64 rx_data bits then its 64 tx_data bits, control pins between lanes 7 and 8" : $first_miss}]
set wrong_side 0
foreach {edge pattern} {south {^(rx|tx)_} north {^(csr_|scan_|test_mode|core_|reg_)}} {
    foreach pin [dict get $edges $edge] {
        if {![regexp $pattern [lindex $pin 0]]} { incr wrong_side }
    }
}
if {[dict exists $edges other]} { incr wrong_side [llength [dict get $edges other]] }
result pin_sides [expr {$wrong_side == 0}] "$wrong_side pins off their side (PHY pins south, register port, clocks, resets and test pins north)"

# pin table of the hand-off views against the layout
if {[info exists ::env(PIN_TABLE)]} {
    set placed [dict create]
    foreach edge {south north} {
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
if {[dict size $banks] == 8} {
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
if {[dict size $wide] == 4} {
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
