set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports
read_db $::env(DESIGN_DB)

# slow corner
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
foreach macro $sram_macros {
    read_liberty $libs/$macro.lib
}

read_sdc $::env(SDC_DIR)/einj_$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set failures 0

# timing
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_${mode}_setup.rpt
puts [format "mode %s: setup wns %.1f ps, tns %.1f ps (slow corner, placed)" $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/place_${mode}_check_setup.rpt
# spare flops have their clock pin tied low on purpose, so they are listed but not counted
set unconstrained 0
set spares 0
set found [open $reports/place_${mode}_check_setup.rpt]
while {[gets $found line] >= 0} {
    if {[regexp {There (?:are|is) ([0-9]+)} $line -> count]} {
        incr unconstrained $count
    } elseif {[regexp {^\s+spare_\S+/CLK$} $line]} {
        incr unconstrained -1
        incr spares
    }
}
close $found
puts "mode $mode: $unconstrained unconstrained or unclocked endpoints, besides $spares spare flops"
if {$unconstrained > 0} { incr failures }

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # macros inside the die, placed, fixed and apart
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "check: macro [$inst getName] is not fixed inside the die"
            incr failures
        }
        foreach other $macros {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                puts "check: macros [$inst getName] and [$other getName] overlap"
                incr failures
            }
        }
        lappend macros $inst
    }
    puts "check: [llength $macros] macros"

    # supply pins on their nets
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    incr open_pins
                }
            }
        }
    }
    puts "check: $open_pins supply pins off their net"
    if {$open_pins > 0} { incr failures }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "check: $net grid: $message"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "FAIL: $failures checks failed in mode $mode"
    exit 1
}
