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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc fail {message} {
    puts "Error: $message"
    exit 2
}

set out_dir $::env(IR_DIR)
file mkdir $out_dir
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set limit_mv [expr {[info exists ::env(IR_LIMIT_MV)] ? $::env(IR_LIMIT_MV) : 18.9}]
set cases [expr {[info exists ::env(IR_CASES)] ? $::env(IR_CASES) : "workload regional"}]
set supply 0.63
if {$limit_mv <= 0} {
    fail "IR_LIMIT_MV must be above 0"
}
foreach case $cases {
    if {$case ni {workload regional}} {
        fail "unknown case $case in IR_CASES"
    }
}

# M8 and M9 have no resistance in the kit's LEF, so they take M7's sheet resistance
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance 0.401
}

# supply bumps
# The bumps stand at a 50 um pitch with VDD and VSS alternating, one per rail in every
# 5,000 um2. The chip sets the block's place on its bump grid, so the grid is centered on
# the die unless BUMP_ORIGIN gives the center of one VDD bump. A bump counts where its
# footprint overlaps the die.
set bump_pitch 50.0
set bump_size 16.0
if {[info exists ::env(BUMP_ORIGIN)]} {
    lassign $::env(BUMP_ORIGIN) bump_x0 bump_y0
} else {
    set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
    set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
    set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
    set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
}
set bumps {VDD {} VSS {}}
set first_column [expr {int(ceil((-$bump_size / 2 - $bump_x0) / $bump_pitch))}]
set first_row [expr {int(ceil((-$bump_size / 2 - $bump_y0) / $bump_pitch))}]
for {set column $first_column} {$bump_x0 + $column * $bump_pitch - $bump_size / 2 < $die_width} {incr column} {
    for {set row $first_row} {$bump_y0 + $row * $bump_pitch - $bump_size / 2 < $die_height} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict lappend bumps $net [list [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}
puts "bumps: [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS, first VDD at ($bump_x0, $bump_y0)"

# macros and the lane band
set macros {}
set bank_row_y $die_height
set bank_column_x $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set bank_row_y [expr {min($bank_row_y, double([$box yMin]) / $dbu - 2.0)}]
        set bank_column_x [expr {min($bank_column_x, double([$box xMin]) / $dbu - 2.0)}]
    }
}
# on a die turned a quarter (taller than wide) the lane band runs along the west edge, west of the macros
set ::turned [expr {$die_height > $die_width}]
proc in_lane_band {x y bank_row_y bank_column_x} {
    return [expr {$::turned ? $x < $bank_column_x : $y < $bank_row_y}]
}
# the macros' power estimates of the grade's limits
set macro_mw [dict create]
set limits [open $::env(IR_LIMITS)]
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set macro_mw $master $milliwatts
    }
}
close $limits
foreach macro $macros {
    if {![dict exists $macro_mw [lindex $macro 1]]} {
        fail "$::env(IR_LIMITS) gives no power estimate for [lindex $macro 1]"
    }
}
puts "power macros: [join [lmap {master milliwatts} $macro_mw { string cat "$master $milliwatts mW" }] {, }] ($::env(IR_LIMITS))"

# cells that draw current, without taps, endcaps and fill
set loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend loads $inst
            break
        }
    }
}

# workload power of each instance
# The table holds one row for every instance of the final netlist, fill and taps included.
# Macros have no characterized power, so their rows are replaced by the estimates.
proc workload_power {path block loads macro_mw scale} {
    if {![file readable $path]} {
        fail "instance power table $path cannot be read"
    }
    set stream [open $path]
    gets $stream header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$path: header is not instance, cell, internal_w, switching_w, leakage_w, total_w"
    }
    set rows [dict create]
    set number 1
    while {[gets $stream line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            fail "$path line $number: [llength $fields] fields, not 6"
        }
        lassign $fields name cell internal switching leakage total
        foreach value [list $internal $switching $leakage $total] {
            if {![string is double -strict $value] || $value < 0} {
                fail "$path line $number: '$value' is not a power in watts"
            }
        }
        if {[dict exists $rows $name]} {
            fail "$path line $number: $name has a second row"
        }
        dict set rows $name [list $cell $total]
    }
    close $stream

    set missing {}
    set wrong_cell {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $rows $name]} {
            lappend missing $name
        } elseif {[lindex [dict get $rows $name] 0] ne [[$inst getMaster] getName]} {
            lappend wrong_cell $name
        }
    }
    if {[llength $missing] > 0} {
        fail "$path has no row for [llength $missing] instances of the layout, first [lindex $missing 0]"
    }
    if {[llength $wrong_cell] > 0} {
        fail "$path names another cell for [llength $wrong_cell] instances, first [lindex $wrong_cell 0]"
    }
    if {[dict size $rows] != [llength [$block getInsts]]} {
        fail "$path has [dict size $rows] rows for [llength [$block getInsts]] instances"
    }

    set power [dict create]
    set logic 0.0
    foreach inst $loads {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {[dict get $macro_mw $master] * 1e-3}]
        } else {
            set watts [lindex [dict get $rows [string map {\\ {}} [$inst getName]]] 1]
            set logic [expr {$logic + $watts}]
        }
        dict set power [$inst getName] [expr {$watts * $scale}]
    }
    puts [format "power workload: %.1f mW of logic from %s, macros at their estimates, times %s" \
        [expr {$logic * 1e3}] $path $scale]
    return $power
}

# regional estimate
# The virus power of the logic is spread over the cells by area, so the lane band and the
# bank row each carry their share of the placed cell area.
proc regional_power {block loads macro_mw scale bank_row_y bank_column_x} {
    set dbu [$block getDbUnitsPerMicron]
    set logic_mw $::env(IR_LOGIC_MW)
    set areas {lane 0.0 bank 0.0}
    foreach inst $loads {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set region [expr {[in_lane_band [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $bank_row_y $bank_column_x] ? "lane" : "bank"}]
        dict set areas $region [expr {[dict get $areas $region] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set total_area [expr {[dict get $areas lane] + [dict get $areas bank]}]
    set power [dict create]
    foreach inst $loads {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        } else {
            set watts [expr {$logic_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $dbu / $dbu / $total_area}]
        }
        dict set power [$inst getName] [expr {$watts * $scale}]
    }
    puts [format "power regional: %.1f mW of logic by cell area (lane band %.0f um2, bank row %.0f um2), macros at their estimates, times %s" \
        $logic_mw [dict get $areas lane] [dict get $areas bank] $scale]
    return $power
}

# png of a drop map, three pixels a um, from 0 mV (blue) to the limit (red), white above it
proc write_map {file drops bin columns rows limit macros bumps} {
    set zoom [expr {int(3 * $bin)}]
    set raw ""
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($column + 0.5) * $bin}]
            set y [expr {($row + 0.5) * $bin}]
            set colour {40 40 40}
            foreach macro $macros {
                lassign $macro name master left low right high
                if {$x >= $left && $x < $right && $y >= $low && $y < $high} {
                    set colour {110 110 110}
                }
            }
            if {[dict exists $drops $column,$row]} {
                set drop [dict get $drops $column,$row]
                set level [expr {min(1.0, $drop / $limit)}]
                if {$drop > $limit} {
                    set colour {255 255 255}
                } elseif {$level < 0.5} {
                    set colour [list 0 [expr {int(510 * $level)}] [expr {int(255 * (1 - 2 * $level))}]]
                } else {
                    set colour [list [expr {int(510 * ($level - 0.5))}] [expr {int(255 * (2 - 2 * $level))}] 0]
                }
            }
            foreach bump $bumps {
                lassign $bump bump_x bump_y
                if {abs(abs($x - $bump_x) - 8) < $bin / 2 && abs($y - $bump_y) < 8 + $bin / 2
                        || abs(abs($y - $bump_y) - 8) < $bin / 2 && abs($x - $bump_x) < 8 + $bin / 2} {
                    set colour {255 0 255}
                }
            }
            append line [string repeat [binary format ccc {*}$colour] $zoom]
        }
        append raw [string repeat [binary format c 0]$line $zoom]
    }
    set header [binary format IIccccc [expr {$columns * $zoom}] [expr {$rows * $zoom}] 8 2 0 0 0]
    set stream [open $file wb]
    puts -nonewline $stream [binary format c8 {137 80 78 71 13 10 26 10}]
    foreach {type data} [list IHDR $header IDAT [zlib compress $raw] IEND ""] {
        puts -nonewline $stream [binary format I [string length $data]]
        puts -nonewline $stream $type$data
        puts -nonewline $stream [binary format I [zlib crc32 $type$data]]
    }
    close $stream
}

# supply shapes by layer, for the distances around a hot spot
# Each entry is a box in um. A via is kept under the name of its lower layer's cut.
set shapes [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set key "via [[$via getBottomLayer] getName]"
            } else {
                set key [[$box getTechLayer] getName]
            }
            dict lappend shapes $net,$key [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

proc nearest {boxes x y} {
    set best 1e9
    foreach box $boxes {
        lassign $box left low right high
        set distance [expr {hypot(max(0, max($left - $x, $x - $right)), max(0, max($low - $y, $y - $high)))}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# cells in a 10 um square around a hot spot, by module, with the clock cells
proc under_spot {block power x y} {
    set dbu [$block getDbUnitsPerMicron]
    set half 5.0
    set modules [dict create]
    set clock_buffers 0
    set clock_gates 0
    set watts 0.0
    foreach inst [$block getInsts] {
        if {![dict exists $power [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x / double($dbu) - $x) > $half || abs($inst_y / double($dbu) - $y) > $half} continue
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf* $name] || [string match clkload* $name]} {
            incr clock_buffers
            set module "clock tree"
        } elseif {[string match u_* $name]} {
            set module [lindex [split $name .] 0]
        } else {
            set module "flow buffers"
        }
        if {[string match ICG* $master]} { incr clock_gates }
        dict incr modules $module
        set watts [expr {$watts + [dict get $power [$inst getName]]}]
    }
    set parts {}
    foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
        lappend parts "$module $count"
    }
    return [list [join [lrange $parts 0 3] ", "] $clock_buffers $clock_gates \
        [expr {$watts / (4 * $half * $half) * 1e6}]]
}

# drop of each rail from its own bumps, for each case
set failures 0
set bin 2.0
set columns [expr {int(ceil($die_width / $bin))}]
set rows [expr {int(ceil($die_height / $bin))}]
set report [open $out_dir/ir_drop.rpt w]
set sources [open $out_dir/signoff_sources.toml w]
foreach case $cases {
    if {$case eq "workload"} {
        if {![info exists ::env(IR_POWER)] || $::env(IR_POWER) eq ""} {
            fail "IR_POWER names no instance power table"
        }
        set power [workload_power $::env(IR_POWER) $block $loads $macro_mw $scale]
    } else {
        set power [regional_power $block $loads $macro_mw $scale $bank_row_y $bank_column_x]
    }
    set total 0.0
    dict for {name watts} $power {
        set_pdnsim_inst_power -inst $name -power $watts
        set total [expr {$total + $watts}]
    }
    set line [format "power %s: %.1f mW in all at %s times, %.1f mA per rail" $case [expr {$total * 1e3}] $scale [expr {$total / $supply * 1e3}]]
    puts $line
    puts $report $line

    foreach net {VDD VSS} {
        set rail_volts [expr {$net eq "VDD" ? $supply : 0.0}]
        set_pdnsim_net_voltage -net VDD -voltage $supply
        set_pdnsim_net_voltage -net VSS -voltage 0
        set vsrc $out_dir/[string tolower $net].vsrc
        set stream [open $vsrc w]
        foreach bump [dict get $bumps $net] {
            puts $stream "[lindex $bump 0],[lindex $bump 1],$bump_size,$rail_volts"
        }
        close $stream
        set voltages $out_dir/${case}_[string tolower $net].voltage.csv
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

        # drop at each supply pin, and the worst of each bin
        set stream [open $voltages]
        gets $stream
        set pins {}
        set tiles [dict create]
        while {[gets $stream line] >= 0} {
            lassign [split $line ,] name terminal layer x y volts
            if {![dict exists $power $name]} continue
            if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
                fail "$voltages: cannot read '$line'"
            }
            set drop_mv [expr {abs($volts - $rail_volts) * 1e3}]
            lappend pins [list $drop_mv $x $y [string map {\\ {}} $name]]
            set column [expr {min($columns - 1, int($x / $bin))}]
            set row [expr {min($rows - 1, int($y / $bin))}]
            if {![dict exists $tiles $column,$row] || [dict get $tiles $column,$row] < $drop_mv} {
                dict set tiles $column,$row $drop_mv
            }
        }
        close $stream
        if {[llength $pins] == 0} {
            fail "no voltages for $net"
        }
        set pins [lsort -real -decreasing -index 0 $pins]
        lassign [lindex $pins 0] worst worst_x worst_y worst_name
        set verdict [expr {$worst <= $limit_mv ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        set line [format "ir %s %s: worst drop %.2f mV (%.2f%%) at (%.1f, %.1f), %s, limit %.2f mV, %s" \
            $case $net $worst [expr {$worst / $supply / 10}] $worst_x $worst_y $worst_name $limit_mv $verdict]
        puts $line
        puts $report $line

        # three worst spots, at least 10 um apart
        set spots {}
        foreach pin $pins {
            lassign $pin drop_mv x y name
            set apart 1
            foreach spot $spots {
                if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < 10} { set apart 0 }
            }
            if {$apart} { lappend spots $pin }
            if {[llength $spots] == 3} break
        }
        set rank 0
        foreach spot $spots {
            lassign $spot drop_mv x y name
            set region [expr {[in_lane_band $x $y $bank_row_y $bank_column_x] ? "lane band" : "bank row"}]
            set line [format "ir %s %s hot spot %d: %.2f mV at (%.1f, %.1f) in the %s, %s" \
                $case $net [incr rank] $drop_mv $x $y $region $name]
            puts $line
            puts $report $line
            lassign [under_spot $block $power $x $y] modules clock_buffers clock_gates density
            set line [format "ir %s %s hot spot %d under: %s, %d clock buffers, %d clock gates, %.2f W/mm2" \
                $case $net $rank $modules $clock_buffers $clock_gates $density]
            puts $line
            puts $report $line
            set distances {}
            foreach key {M5 M6 M7 M8 M9 {via M4}} {
                set boxes [expr {[dict exists $shapes $net,$key] ? [dict get $shapes $net,$key] : {}}]
                lappend distances [format "%s %.1f" [string map {{via M4} {V4 stack}} $key] [nearest $boxes $x $y]]
            }
            set near_bump 1e9
            foreach bump [dict get $bumps $net] {
                set near_bump [expr {min($near_bump, hypot($x - [lindex $bump 0], $y - [lindex $bump 1]))}]
            }
            set line [format "ir %s %s hot spot %d nearest %s um: %s, bump center %.1f" \
                $case $net $rank $net [join $distances ", "] $near_bump]
            puts $line
            puts $report $line
        }

        # map of the rail
        set name $out_dir/ir_${case}_[string tolower $net]
        set stream [open $name.csv w]
        puts $stream "x_um,y_um,drop_mv"
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                if {[dict exists $tiles $column,$row]} {
                    puts $stream [format "%.1f,%.1f,%.3f" [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] [dict get $tiles $column,$row]]
                }
            }
        }
        close $stream
        write_map $name.png $tiles $bin $columns $rows $limit_mv $macros [dict get $bumps $net]
    }
}
close $report

# feed points for the sign-off: each crossing of the net's M8 and M9 straps under a bump
foreach net {VDD VSS} {
    set m8 {}
    set m9 {}
    foreach box [expr {[dict exists $shapes $net,M8] ? [dict get $shapes $net,M8] : {}}] {
        lappend m8 [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    }
    foreach box [expr {[dict exists $shapes $net,M9] ? [dict get $shapes $net,M9] : {}}] {
        lappend m9 [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    }
    set points {}
    foreach bump [dict get $bumps $net] {
        lassign $bump bump_x bump_y
        foreach x [lsort -real -unique $m9] {
            if {abs($x - $bump_x) > $bump_size / 2} continue
            foreach y [lsort -real -unique $m8] {
                if {abs($y - $bump_y) > $bump_size / 2} continue
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

if {$failures > 0} {
    puts "ir: $failures rail(s) over $limit_mv mV"
    exit 1
}
puts "ir: every rail within $limit_mv mV"
