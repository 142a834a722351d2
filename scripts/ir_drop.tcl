set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(DESIGN_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_256x32.lef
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

set out_dir $::env(IR_DIR)
file mkdir $out_dir
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set limit_mv [expr {[info exists ::env(IR_LIMIT_MV)] ? $::env(IR_LIMIT_MV) : 18.9}]
set supply 0.63
if {$limit_mv <= 0} {
    puts "Error: IR_LIMIT_MV must be above 0"
    exit 2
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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set bank_row_y [expr {min($bank_row_y, double([$box yMin]) / $dbu - 2.0)}]
    }
}
set macro_mw {fakeram_256x128 2.5 fakeram7_256x32 0.8}

# cells that draw current, without taps and endcaps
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

# power of each instance
set power [dict create]
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
    set activity $::env(IR_ACTIVITY)
    if {![file readable $activity]} {
        puts "Error: activity file $activity cannot be read"
        exit 2
    }
    set libs $platform/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        }
    }
    read_liberty $libs/fakeram_256x128.lib
    read_liberty $libs/fakeram7_256x32.lib
    read_sdc constraints/einj_func.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set scope [expr {[info exists ::env(IR_SCOPE)] ? $::env(IR_SCOPE) : "einj_tb/dut"}]
    if {[string match *.saif $activity]} {
        read_saif -scope $scope $activity
    } else {
        read_vcd -scope $scope $activity
    }
    puts "power: from the workload activity in $activity (scope $scope), times $scale"
    set corner [sta::cmd_corner]
    set logic 0.0
    foreach inst $loads {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {[dict get $macro_mw $master] * 1e-3}]
        } else {
            set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
            set logic [expr {$logic + $watts}]
        }
        dict set power [$inst getName] [expr {$watts * $scale}]
    }
    puts [format "power: logic %.1f mW before scaling" [expr {$logic * 1e3}]]
} else {
    # The virus power of the logic is spread over the cells by area, so the lane band and the
    # bank row each carry their share of the placed cell area.
    set logic_mw 80.0
    puts "power: regional virus estimate ($logic_mw mW of logic by cell area, macros at their own figure), times $scale"
    set areas {lane 0.0 bank 0.0}
    foreach inst $loads {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set region [expr {[[$inst getBBox] yMin] < $bank_row_y * $dbu ? "lane" : "bank"}]
        dict set areas $region [expr {[dict get $areas $region] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set total_area [expr {[dict get $areas lane] + [dict get $areas bank]}]
    foreach inst $loads {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        } else {
            set watts [expr {$logic_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $dbu / $dbu / $total_area}]
        }
        dict set power [$inst getName] [expr {$watts * $scale}]
    }
    dict for {region area} $areas {
        puts [format "power: %s region %.0f um2 of cells, %.1f mW of logic" \
            [expr {$region eq "lane" ? "lane band" : "bank row"}] $area [expr {$logic_mw * $scale * $area / $total_area}]]
    }
}
set total 0.0
dict for {name watts} $power {
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
}
puts [format "power: %.1f mW in all, %.1f mA per rail" [expr {$total * 1e3}] [expr {$total / $supply * 1e3}]]

# png of a drop map, in tiles of one um, three pixels a tile
proc write_map {file drops columns rows limit macros bumps} {
    set zoom 3
    set raw ""
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set key "$column,$row"
            set colour {40 40 40}
            foreach macro $macros {
                lassign $macro name master left low right high
                if {$column >= int($left) && $column < int($right) && $row >= int($low) && $row < int($high)} {
                    set colour {110 110 110}
                }
            }
            if {[dict exists $drops $key]} {
                # blue through green to red at the limit, white above it
                set level [expr {min(1.0, [dict get $drops $key] / $limit)}]
                if {[dict get $drops $key] > $limit} {
                    set colour {255 255 255}
                } elseif {$level < 0.5} {
                    set colour [list 0 [expr {int(510 * $level)}] [expr {int(255 * (1 - 2 * $level))}]]
                } else {
                    set colour [list [expr {int(510 * ($level - 0.5))}] [expr {int(255 * (2 - 2 * $level))}] 0]
                }
            }
            foreach bump $bumps {
                lassign $bump bump_x bump_y
                if {abs(abs($column + 0.5 - $bump_x) - 8) < 0.5 && abs($row + 0.5 - $bump_y) < 8.5
                        || abs(abs($row + 0.5 - $bump_y) - 8) < 0.5 && abs($column + 0.5 - $bump_x) < 8.5} {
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

# drop of each rail from its own bumps
set failures 0
set report [open $out_dir/ir_drop.rpt w]
set sources [open $out_dir/signoff_sources.toml w]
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
    set voltages $out_dir/[string tolower $net].voltage.csv
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

    # worst pins
    set stream [open $voltages]
    gets $stream
    set pins {}
    set tiles [dict create]
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {![dict exists $power $name]} continue
        set drop_mv [expr {abs($volts - $rail_volts) * 1e3}]
        lappend pins [list $drop_mv $x $y [string map {\\ {}} $name]]
        set key "[expr {int($x)}],[expr {int($y)}]"
        if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop_mv} {
            dict set tiles $key $drop_mv
        }
    }
    close $stream
    if {[llength $pins] == 0} {
        puts "Error: no voltages for $net"
        exit 2
    }
    set pins [lsort -real -decreasing -index 0 $pins]
    set worst [lindex $pins 0 0]
    set verdict [expr {$worst <= $limit_mv ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    set line [format "ir %s: worst drop %.2f mV (%.2f%%), limit %.2f mV, %s" \
        $net $worst [expr {$worst / $supply / 10}] $limit_mv $verdict]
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
        set near_bump 1e9
        foreach bump [dict get $bumps $net] {
            set near_bump [expr {min($near_bump, hypot($x - [lindex $bump 0], $y - [lindex $bump 1]))}]
        }
        set near_macro {}
        set near_distance 1e9
        foreach macro $macros {
            lassign $macro macro_name master left low right high
            set distance [expr {hypot(max(0, max($left - $x, $x - $right)), max(0, max($low - $y, $y - $high)))}]
            if {$distance < $near_distance} {
                set near_distance $distance
                set near_macro $macro_name
            }
        }
        set region [expr {$y < $bank_row_y ? "lane band" : "bank row"}]
        set line [format "ir %s hot spot %d: %.2f mV at (%.1f, %.1f) in the %s, %s, %.1f um from %s, %.1f um from a %s bump" \
            $net [incr rank] $drop_mv $x $y $region $name $near_distance [string map {\\ {}} $near_macro] $near_bump $net]
        puts $line
        puts $report $line
    }

    write_map $out_dir/[string tolower $net].png $tiles [expr {int(ceil($die_width))}] [expr {int(ceil($die_height))}] \
        $limit_mv $macros [dict get $bumps $net]

    # feed points for the sign-off: each crossing of the net's M8 and M9 straps under a bump
    set m8 {}
    set m9 {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M8"} { lappend m8 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] }
            if {$layer eq "M9"} { lappend m9 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
        }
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
close $report

if {$failures > 0} {
    puts "ir: $failures rail(s) over $limit_mv mV"
    exit 1
}
puts "ir: every rail within $limit_mv mV"
