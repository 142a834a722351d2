set reports $::env(REPORT_DIR)
foreach path [list $::env(DESIGN_DB) $::env(GUIDES)] {
    if {![file isfile $path]} {
        utl::error FLW 940 "$path is missing"
    }
}
file mkdir $reports

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# bank rows, north to south: banks whose vertical spans overlap share a row
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
    }
}
set rows {}
set row {}
foreach bank [lsort -integer -index 0 $banks] {
    set inst [lindex $bank 2]
    if {[llength $row] > 0 && [[$inst getBBox] yMin] >= [[[lindex $row 0] getBBox] yMax]} {
        set rows [linsert $rows 0 $row]
        set row {}
    }
    lappend row $inst
}
if {[llength $row] > 0} {
    set rows [linsert $rows 0 $row]
}
if {[llength $rows] != 3} {
    utl::error FLW 941 "expected three rows of mask banks, found [llength $rows]"
}
set west_banks [dict create]
foreach name {north middle south} members $rows {
    set west_bank [lindex [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] xMin] $inst}]] 0 1]
    dict set west_banks $name $west_bank
}

# the regions across the centre line: the lane band, and the middle row from its west macro's halo east
set middle_west [$die xMax]
set middle_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $centre || [$box yMax] <= $centre} continue
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set middle_west [expr {min($middle_west, [$box xMin] - $margin)}]
    lappend middle_macros $inst
}
if {[llength $middle_macros] == 0} {
    utl::error FLW 942 "no macro spans the centre line at y [um $centre] um"
}
set regions [list "lane band" [list [$die xMin] $middle_west] "middle row" [list $middle_west [$die xMax]]]
puts [format "crossing centre line at y %.2f um: lane band x %.2f to %.2f um, middle row x %.2f to %.2f um" \
    [um $centre] [um [$die xMin]] [um $middle_west] [um $middle_west] [um [$die xMax]]]

set vertical_layers {M3 M5 M7}
foreach name $vertical_layers {
    if {[[$tech findLayer $name] getDirection] ne "VERTICAL"} {
        utl::error FLW 943 "$name is not a vertical layer"
    }
}

# guides: a box on a vertical layer that spans the centre line is a crossing wire, and boxes on M6 that together
# span a west bank's width in one gcell row inside the bank's height are a wire over that bank
set guides [open $::env(GUIDES)]
set line_number 0
set net ""
set inside 0
set guide_nets 0
set crossings [dict create]
set over_banks [dict create]
while {[gets $guides line] >= 0} {
    incr line_number
    if {!$inside && $net eq "" && [regexp {^\S+$} $line] && $line ni {( )}} {
        set net $line
        continue
    }
    if {!$inside && $net ne "" && $line eq "("} {
        if {[$block findNet $net] eq "NULL"} {
            utl::error FLW 944 "guide line $line_number: net $net is not in the design"
        }
        set inside 1
        incr guide_nets
        continue
    }
    if {$inside && $line eq ")"} {
        set inside 0
        set net ""
        continue
    }
    if {!$inside || [scan $line "%d %d %d %d %s%s" x1 y1 x2 y2 layer extra] != 5 || [$tech findLayer $layer] eq "NULL"} {
        utl::error FLW 945 "guide line $line_number not understood: '$line'"
    }

    if {$layer in $vertical_layers && $y1 < $centre && $y2 > $centre} {
        set x [expr {($x1 + $x2) / 2}]
        foreach {region span} $regions {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                dict lappend crossings "$region $layer" [list $net $x1]
            }
        }
    }
    if {$layer eq "M6"} {
        set y [expr {($y1 + $y2) / 2}]
        dict for {row inst} $west_banks {
            set box [$inst getBBox]
            if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y >= [$box yMin] && $y <= [$box yMax]} {
                dict lappend over_banks $row [list $net $y1 $x1 $x2]
            }
        }
    }
}
close $guides
if {$inside || $net ne ""} {
    utl::error FLW 946 "guide file ends inside the guides of net $net, after line $line_number"
}
if {$guide_nets == 0} {
    utl::error FLW 947 "no net in $::env(GUIDES)"
}

# tracks of a layer from low to high that a wire across the span from across_low to across_high can take:
# all of them, those clear of the supply straps, and how many of those lie over a macro's obstruction
proc tracks {block layer_name low high across_low across_high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] from to along_low along_high
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] from to along_low along_high
                }
                if {$along_low < $across_high && $along_high > $across_low} {
                    lappend straps [list [expr {$from - $reach}] [expr {$to + $reach}]]
                }
            }
        }
    }
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            set rect [$obstruction getBox]
            [$inst getTransform] apply $rect
            if {$vertical} {
                lassign [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]] from to along_low along_high
            } else {
                lassign [list [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]] from to along_low along_high
            }
            if {$along_low < $across_high && $along_high > $across_low} {
                lappend obstructions [list $from $to]
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set positions [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set all 0
    set free 0
    set obstructed 0
    foreach position $positions {
        if {$position < $low || $position >= $high} continue
        incr all
        set blocked 0
        foreach strap $straps {
            if {$position > [lindex $strap 0] && $position < [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        incr free
        foreach obstruction $obstructions {
            if {$position >= [lindex $obstruction 0] && $position <= [lindex $obstruction 1]} {
                incr obstructed
                break
            }
        }
    }
    return [list $all $free $obstructed]
}

# registers, macros and ports reached from a net through combinational cells, against or with the signal
proc ends {net direction} {
    set found {}
    set queue [list $net]
    set seen [dict create [$net getId] 1]
    set visited 0
    while {[llength $queue] > 0 && $visited < 200} {
        set queue [lassign $queue current]
        incr visited
        if {$direction eq "back"} {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { lappend found port }
            }
        } else {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found port }
            }
        }
        foreach iterm [$current getITerms] {
            if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                # scan inputs join the registers of a chain, not of the data path
                if {$direction eq "forward" && [[$iterm getMTerm] getName] in {SI SE}} continue
                lappend found [$inst getName]
                continue
            }
            foreach next [$inst getITerms] {
                if {$direction eq "back" ? ![$next isInputSignal] : ![$next isOutputSignal]} continue
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [dict exists $seen [$next_net getId]]} continue
                dict set seen [$next_net getId] 1
                lappend queue $next_net
            }
        }
    }
    return $found
}

proc any_match {names pattern} {
    foreach name $names {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# kinds from the instance names at the ends of a net's cone. The crossbars hold no registers, so a crossbar
# wire is one between the stages on either side of a crossbar (S0 to S1, S7 to S8).
set kinds {crossbar "check-delta partials" "mask CRC bits" "bank read data" other}
proc kind {net} {
    set sources [ends $net back]
    set sinks [ends $net forward]
    if {([any_match $sources u_stage0.*] && [any_match $sinks u_stage1.*])
        || ([any_match $sources u_stage7.*] && [any_match $sinks u_stage8.*])} {
        return crossbar
    }
    if {[any_match [concat $sources $sinks] u_check_delta.field_q*]} {
        return "mask CRC bits"
    }
    if {[any_match $sources u_check_delta.g_column*.partial_q*]} {
        return "check-delta partials"
    }
    if {[any_match $sources u_mask_store.g_bank*.u_macro]} {
        return "bank read data"
    }

    # the rest, with two groups named apart: the receive and transmit pins' wires to S0 and from S8, and the
    # banks' inputs (address, write and test data)
    if {([any_match $sources port] && [any_match $sinks u_stage0.*]) || ([any_match $sources u_stage8.*] && [any_match $sinks port])} {
        return "other pins"
    }
    if {[any_match $sinks u_mask_store.g_bank*.u_macro]} {
        return "other bank inputs"
    }
    return other
}

set kind_of [dict create]
proc split_by_kind {names} {
    set counts [dict create]
    foreach kind [concat $::kinds {"other pins" "other bank inputs"}] { dict set counts $kind 0 }
    foreach name $names {
        if {![dict exists $::kind_of $name]} {
            dict set ::kind_of $name [kind [[ord::get_db_block] findNet $name]]
        }
        set kind [dict get $::kind_of $name]
        dict incr counts $kind
        if {$kind ne "other" && [string match other* $kind]} {
            dict incr counts other
        }
    }
    set text [join [lmap kind $::kinds {format "%s %d" $kind [dict get $counts $kind]}] ", "]
    set groups {}
    foreach {kind label} {"other pins" pins "other bank inputs" "bank inputs"} {
        if {[dict get $counts $kind] > 0} { lappend groups "$label [dict get $counts $kind]" }
    }
    if {[llength $groups] > 0} {
        append text " ([join $groups {, }])"
    }
    return $text
}

# every region and bank must have its wires before any figure is given
foreach {region span} $regions {
    set found 0
    foreach layer $vertical_layers {
        if {[dict exists $crossings "$region $layer"]} { set found 1 }
    }
    if {!$found} {
        utl::error FLW 948 "no net crosses the centre line in the $region"
    }
}

# wires over each row's west bank, where a net's boxes in one gcell row are joined where they meet
set bank_wires [dict create]
dict for {row inst} $west_banks {
    set box [$inst getBBox]
    set rows_of_net [dict create]
    if {[dict exists $over_banks $row]} {
        foreach piece [lsort -index 2 -integer [dict get $over_banks $row]] {
            dict lappend rows_of_net [lrange $piece 0 1] [lrange $piece 2 3]
        }
    }
    set wires {}
    dict for {key spans} $rows_of_net {
        set reach {}
        foreach span $spans {
            lassign $span x1 x2
            if {[llength $reach] > 0 && $x1 <= [lindex $reach 1]} {
                lset reach 1 [expr {max([lindex $reach 1], $x2)}]
            } else {
                set reach $span
            }
            if {[lindex $reach 0] <= [$box xMin] && [lindex $reach 1] >= [$box xMax]} {
                lappend wires $key
                break
            }
        }
    }
    if {[llength $wires] == 0} {
        utl::error FLW 949 "no M6 guide crosses the west bank of the $row row, [$inst getName]"
    }
    dict set bank_wires $row $wires
}

set listing [open $reports/centre_crossing.txt w]

# the centre line, by region and layer
foreach {region span} $regions {
    lassign $span low high
    set region_nets {}
    foreach layer $vertical_layers {
        set wires [expr {[dict exists $crossings "$region $layer"] ? [lsort -unique [dict get $crossings "$region $layer"]] : {}}]
        set nets [lsort -unique [lmap wire $wires {lindex $wire 0}]]
        lappend region_nets {*}$nets
        lassign [tracks $block $layer $low $high $centre $centre] all free obstructed
        set line [format "crossing %s %s: %d nets, %d wires on %d of %d tracks clear of the straps (%.1f%%)" \
            $region $layer [llength $nets] [llength $wires] $free $all [expr {100.0 * [llength $wires] / max($free, 1)}]]
        if {$obstructed > 0} {
            append line [format ", %d of these over the macros' %s obstruction" $obstructed $layer]
        }
        if {[llength $nets] > 0} {
            append line ": [split_by_kind $nets]"
        }
        puts $line
        puts $listing $line
        foreach name $nets {
            puts $listing "$region $layer [dict get $kind_of $name] $name"
        }
    }
    set region_nets [lsort -unique $region_nets]
    set line "crossing $region all layers: [llength $region_nets] nets: [split_by_kind $region_nets]"
    puts $line
    puts $listing $line
}

# M6 over each row's west bank
dict for {row inst} $west_banks {
    set box [$inst getBBox]
    set wires [dict get $bank_wires $row]
    set nets [lsort -unique [lmap wire $wires {lindex $wire 0}]]
    lassign [tracks $block M6 [$box yMin] [$box yMax] [$box xMin] [$box xMax]] all free obstructed
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
    set line [format "crossing M6 over bank %s (%s row, west slot, x %.2f to %.2f um, y %.2f to %.2f um): %d nets, %d wires on %d of %d tracks clear of the straps (%.1f%%): %s" \
        $bank $row [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [llength $nets] [llength $wires] \
        $free $all [expr {100.0 * [llength $wires] / max($free, 1)}] [split_by_kind $nets]]
    puts $line
    puts $listing $line
    foreach name $nets {
        puts $listing "bank $bank M6 [dict get $kind_of $name] $name"
    }
}
close $listing
