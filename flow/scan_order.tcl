# scan chains ordered along the built tree
# the stitch after placement follows location only, so a hop often runs from a register clocked
# early to one clocked late, and hold then needs delay cells on it. each chain keeps its registers
# and its last register, and is walked from its latest clock arrival to its earliest, in bands of
# arrival_band ps, each band snaking along the strip and taking the registers of one leaf together.
# a hop inside a leaf has about 20 ps of hold slack at FF, and one between bands runs towards the
# earlier clock, which only adds to it.
set block [ord::get_db_block]
set arrival_band 12.0

# strips run north to south, or west to east where the scan pins stand on the east edge (a derivative turned a
# quarter), and a band snakes along its strip
set scan_pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set ::strips_along_x [expr {[$scan_pin xMin] >= [[$block getCoreArea] xMax]}]
proc centre_y {inst} {
    set box [$inst getBBox]
    if {$::strips_along_x} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {inst pin} {
    return [get_pins [string map {\\ ""} "[$inst getName]/$pin"]]
}

# the stitch record, in the order of the placed layout
set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
set domains {}
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain domain count]} {
        lappend chains {}
        lappend domains $domain
    } elseif {[string trim $line] ne ""} {
        lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
}
close $handle

# loads that the old scan wiring leaves without a reader
proc release_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm } else { incr loads }
        }
        if {$loads > 0 || $source eq ""} return
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set record [open $::env(RESULTS_DIR)/scan_chains_ordered.txt w]
set bands_total 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set names [lindex $chains $chain]
    set insts [lmap name $names { $block findInst $name }]
    set head_net [[[lindex $insts 0] findITerm SI] getNet]
    set last [lindex $insts end]

    # leaves and arrivals
    set latest -1e9
    set entries {}
    foreach inst [lrange $insts 0 end-1] {
        set arrival [get_property [sta_pin $inst CLK] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        lappend entries [list $inst $arrival [[[$inst findITerm CLK] getNet] getName] [centre_y $inst]]
    }

    # bands from the latest arrival down, leaves together, snaking in y
    set bands [dict create]
    foreach entry $entries {
        lassign $entry inst arrival leaf y
        set band [expr {int(($latest - $arrival) / $arrival_band)}]
        dict lappend bands $band $entry
    }
    set order {}
    set downward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set leaves [dict create]
        foreach entry [dict get $bands $band] {
            dict lappend leaves [lindex $entry 2] $entry
        }
        set leaf_rows {}
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach entry $members { set sum [expr {$sum + [lindex $entry 3]}] }
            lappend leaf_rows [list [expr {$sum / [llength $members]}] $members]
        }
        set direction [expr {$downward ? "-decreasing" : "-increasing"}]
        foreach row [lsort -real $direction -index 0 $leaf_rows] {
            foreach entry [lsort -real $direction -index 3 [lindex $row 1]] {
                lappend order [lindex $entry 0]
            }
        }
        set downward [expr {!$downward}]
    }
    lappend order $last
    incr bands_total [dict size $bands]

    # rewire the chain in the new order
    set old_nets {}
    foreach inst $order {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    foreach old $old_nets {
        release_buffers $old
    }

    puts $record "chain $chain [lindex $domains $chain] [llength $order]"
    foreach inst $order { puts $record "  [$inst getName]" }
}
close $record
puts "scan order: [llength $chains] chains in $bands_total arrival bands of $arrival_band ps"
