read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# buffers that the flow inserted, by the names that it gives them
proc is_inserted {name} {
    return [regexp {^(hold|rebuffer|split|wire|max_cap|max_length|load_slew|repeater|fanout|input|output)} $name]
}

# the sinks that a buffer's output reaches through further buffers
proc sinks {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {[is_buffer [$next getMaster]] && [is_inserted [$next getName]]} {
                    lappend queue $next
                } else {
                    lappend found $load
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found $bterm
            }
        }
    }
    return $found
}

# the scan enable tree, from the port through every buffer
set scan_tree [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![is_buffer [$inst getMaster]]} continue
        if {[dict exists $scan_tree [$inst getName]]} continue
        dict set scan_tree [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

# the cells on the wide macros' wd_in pins
set merge_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    foreach iterm [$inst getITerms] {
        if {![string match "wd_in*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set merge_cells [[$driver getInst] getName] 1 }
    }
}

set counts [dict create]
set delay_inputs 0
set delay_other_inputs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    if {[[$inst getMaster] isBlock]} continue
    set cause ""
    if {[string match spare* $name]} {
        set cause "spare cells"
    } elseif {[dict exists $scan_tree $name]} {
        set cause "scan enable tree"
    } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match cts_* $name] || [string match reg_clk_balance* $name]} {
        set cause "clock tree"
    } elseif {[string match hold* $name]} {
        set cause "data hold"
        foreach sink [sinks $inst] {
            if {[$sink getTypeName] ne "dbITerm"} continue
            set sink_master [[$sink getInst] getMaster]
            set pin [[$sink getMTerm] getName]
            if {[string match fakeram* [$sink_master getName]]} {
                set cause "SRAM input hold"
                break
            }
            if {$pin eq "SI"} {
                set cause "scan hold"
            }
        }
    } elseif {[string match input* $name] || [string match output* $name]} {
        set cause "port buffers"
        if {[string match HB* $master]} {
            set port ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach bterm [[$iterm getNet] getBTerms] { set port [$bterm getName] }
                }
            }
            if {[string match rx_* $port]} { incr delay_inputs } else { incr delay_other_inputs }
        }
    } elseif {[dict exists $merge_cells $name]} {
        set cause "merge cells"
    } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|repeater|fanout)} $name]} {
        set cause "repeaters and repair"
    } elseif {[string match ANTENNA* $master]} {
        set cause "antenna diodes"
    } else {
        set cause "logic"
    }
    dict incr counts $cause
}
set total 0
dict for {cause count} $counts {
    puts [format "census %-22s %6d" $cause $count]
    incr total $count
}
puts [format "census %-22s %6d" total $total]
puts [format "census %-22s %6d (among the port buffers)" "receive delay cells" $delay_inputs]
puts [format "census %-22s %6d (among the port buffers)" "other delay cells" $delay_other_inputs]
