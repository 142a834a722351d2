# the port stages' and the SRAMs' clock offsets, after the tree (a grade's settings: PORT_STAGE_OFFSETS, pairs of a
# unit and its aim, SRAM_CLOCK_AIM, and PORT_STAGE_TOLERANCE, in ps against the mean late arrival at the slow corner
# on the tree's estimated parasitics)
# the tree builder balances every gated branch against the core only coarsely. each clock gate of a port stage is
# hung on the tree net whose arrival brings its registers' average nearest the aim, and so is the leaf buffer of
# each SRAM's clock pin: a branch that is late moves up the tree, to a shorter branch, and one that is early gets a
# clock buffer. the mean counts every rising-edge core_clk register, the SRAMs and clock gates aside, as the port
# budgets do.
set block [ord::get_db_block]
set tolerance $::env(PORT_STAGE_TOLERANCE)

proc late {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_late {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# the registers below a gate, through the tree's buffers
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return $registers
}

proc average_offset {gate mean} {
    set registers [gate_registers $gate]
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [late [string map {\\ ""} $pin]]}]
    }
    return [expr {$sum / [llength $registers] - $mean}]
}

# the tree's buffers above a net, nearest first: {net driver_output_pin} pairs
proc ancestors {net} {
    set found {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} break
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} break
        set upper [$input getFirstOutput]
        if {$upper eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$upper getInst] getMaster] getName]]} break
        lappend found [list $input "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]
        set net $input
    }
    return $found
}

# a tree buffer whose output drives nothing goes, and the one above it if that then drives nothing
proc remove_idle {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# hook scripts are sourced inside a procedure, so the aims that aim_of reads are global
set ::port_stage_aims [dict create {*}$::env(PORT_STAGE_OFFSETS)]
set ::sram_clock_aim [expr {[info exists ::env(SRAM_CLOCK_AIM)] && $::env(SRAM_CLOCK_AIM) ne "" ? $::env(SRAM_CLOCK_AIM) : ""}]
set aims $::port_stage_aims

# the sinks: the clock gates of the port stages, and the SRAMs where they have an aim
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}
set sinks {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [dict exists $aims [lindex [split [$inst getName] .] 0]]} {
        lappend sinks $inst
    } elseif {$::sram_clock_aim ne "" && [string match fakeram* [[$inst getMaster] getName]]} {
        lappend sinks $inst
    }
}
proc aim_of {inst} {
    if {[is_gate $inst]} {
        return [dict get $::port_stage_aims [lindex [split [$inst getName] .] 0]]
    }
    return $::sram_clock_aim
}
# the pin that moves or gets a buffer: a gate's clock pin; for an SRAM, the input of the leaf buffer that drives
# its clock pin alone, which is sized for the SRAM's load and stays with it
proc handle_of {inst} {
    if {[is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set loads 0
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 1} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { return $iterm }
            }
        }
    }
    return $pin
}
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc sink_offset {inst mean} {
    if {[is_gate $inst]} {
        return [average_offset $inst $mean]
    }
    return [expr {[late [string map {\\ ""} "[$inst getName]/clk"]] - $mean}]
}

# rounds: a late branch moves up the tree, to the nearest net whose arrival brings it to the aim or before it; an
# early one gets a clock buffer ahead of its handle, beside it, whose threshold flavour is the one that brings it
# nearest the aim. a branch that got a buffer moves up no more, so that no branch goes back and forth.
set flavours {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set added 0
set moved 0
set buffered [dict create]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set mean [mean_late]
    set early {}
    set up 0
    foreach sink $sinks {
        set offset [sink_offset $sink $mean]
        set handle [handle_of $sink]
        if {$offset - [aim_of $sink] > $tolerance && ![dict exists $buffered [$sink getName]]} {
            set handle_arrival [late [pin_name $handle]]
            foreach candidate [ancestors [$handle getNet]] {
                lassign $candidate net driver_pin
                set predicted [expr {$offset - ($handle_arrival - [late [string map {\\ ""} $driver_pin]])}]
                if {$predicted <= [aim_of $sink] + $tolerance} {
                    set old [$handle getNet]
                    $handle disconnect
                    $handle connect $net
                    remove_idle $old
                    incr moved
                    incr up
                    break
                }
            }
        } elseif {$offset - [aim_of $sink] < -$tolerance} {
            set net [$handle getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $flavours 0]] "clkbuf_port_$added"]
            set buffer_net [odb::dbNet_create $block "clknet_port_$added"]
            $buffer_net setSigType CLOCK
            $handle disconnect
            $handle connect $buffer_net
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
                if {[$iterm isOutputSignal]} { $iterm connect $buffer_net }
            }
            set box [[$handle getInst] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            lappend early [list $sink $buffer]
            dict set buffered [$sink getName] 1
            incr added
        }
    }
    if {[llength $early]} {
        estimate_parasitics -placement
        set mean [mean_late]
        foreach entry $early {
            lassign $entry sink buffer
            set best ""
            set best_gap 1e9
            foreach flavour $flavours {
                replace_cell [sta::db_inst_to_sta $buffer] [lindex [get_lib_cells */$flavour] 0]
                set gap [expr {abs([sink_offset $sink $mean] - [aim_of $sink])}]
                if {$gap < $best_gap} {
                    set best $flavour
                    set best_gap $gap
                }
            }
            replace_cell [sta::db_inst_to_sta $buffer] [lindex [get_lib_cells */$best] 0]
        }
    }
    puts "port stages: round $round, $up clock pins moved up the tree, [llength $early] early ones got a buffer"
    if {!$up && ![llength $early]} break
}
estimate_parasitics -placement
set mean [mean_late]
dict for {unit aim} $aims {
    set offsets {}
    foreach sink $sinks {
        if {![is_gate $sink] || [lindex [split [$sink getName] .] 0] ne $unit} continue
        lappend offsets [format %+.1f [sink_offset $sink $mean]]
    }
    puts "port stages: $unit aim $aim ps, gate averages [join $offsets { }] ps, $moved moves up the tree and $added clock buffers in all"
}
if {$::sram_clock_aim ne ""} {
    set offsets {}
    foreach sink $sinks {
        if {![is_gate $sink]} { lappend offsets [format %+.1f [sink_offset $sink $mean]] }
    }
    puts "port stages: SRAMs aim $::sram_clock_aim ps, clock pins at [join $offsets { }] ps"
}
detailed_placement
