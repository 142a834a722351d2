set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set reg_chain_count $::env(SCAN_REG_CHAINS)

proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# the clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_input $inst]] == 1} {
            set net [[lindex [signal_input $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# a register that samples another clock's register, through buffers and inverters only
proc first_stage {inst domain domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source]} { return 0 }
        set other [$source getInst]
        if {[dict exists $domains [$other getName]]} {
            return [expr {[dict get $domains [$other getName]] ne $domain}]
        }
        if {[llength [signal_input $other]] != 1} { return 0 }
        set net [[lindex [signal_input $other] 0] getNet]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan registers by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {core_clk reg_clk}} {
        utl::error FLW 920 "[$inst getName] is clocked from '$root', not from core_clk or reg_clk"
    }
    dict set domains [$inst getName] $root
}

# strips across the die, each walked down its west half and up its east half, from the scan pins on the north
# edge; with the scan pins on the east edge (a derivative turned a quarter), strips along the die, each walked
# west along its south half and back east along its north half
proc order_chains {block names count} {
    set placed {}
    set scan_pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
    set turned [expr {[$scan_pin xMin] >= [[$block getCoreArea] xMax]}]
    foreach name $names {
        lassign [centre [$block findInst $name]] x y
        if {$turned} {
            lappend placed [list $name $y $x]
        } else {
            lappend placed [list $name $x $y]
        }
    }
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
    }
    return $chains
}

set core_names [dict keys [dict filter $domains value core_clk]]
set reg_names [dict keys [dict filter $domains value reg_clk]]
set chains [concat \
    [order_chains $block $core_names [expr {$chain_count - $reg_chain_count}]] \
    [order_chains $block $reg_names $reg_chain_count]]

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# removes what drove a scan output before the stitch, once nothing else reads it
proc release {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm } else { incr loads }
        }
        if {$loads > 0 || $source eq ""} return
        set inst [$source getInst]
        set inputs [signal_input $inst]
        set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# stitch
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    set domain [dict get $domains [lindex $names 0]]

    # the last register must not be a synchronizer's first stage
    set last [expr {[llength $names] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [$block findInst [lindex $names $index]] $domain $domains]} break
    }
    if {$index != $last} {
        set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
        incr moved
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }
    # a buffer of its own before the port, beside the pin
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    release $old
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net
    set pin [[lindex [$output getBPins] 0] getBBox]
    set core [$block getCoreArea]
    if {[$pin xMin] >= [$core xMax]} {
        # a pin on the east edge, of a derivative turned a quarter
        $buffer setLocation [expr {[$core xMax] - [$port_buffer getWidth]}] [$pin yMin]
    } else {
        $buffer setLocation [$pin xMin] [expr {[$core yMax] - [$port_buffer getHeight]}]
    }
    $buffer setPlacementStatus PLACED

    puts $record "chain $chain $domain [llength $names]"
    foreach name $names { puts $record "  $name" }
    puts [format "scan: chain %2d on %s, %d registers" $chain $domain [llength $names]]
}
close $record
puts "scan: [dict size $domains] registers in $chain_count chains, $moved chain ends moved off a synchronizer"

global_connect

# spare cells
source $::env(FLOW_DIR)/spares.tcl
