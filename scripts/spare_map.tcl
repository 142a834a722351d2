read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the units that carry clusters, by the prefixes of flow/spares.tcl
set units {
    csr       {u_csr.}
    sched     {u_sched.}
    event_log {u_event_log.}
    control   {u_control.}
    align     {u_align.}
    lanes     {u_stage0. u_stage1. u_stage7. u_stage8.}
}
set kinds {inv buf nand2 nor2 aoi22 oai22 xor2 ao22 oai21 aoi21 dff}

# spares by kind, registers by unit
set spares [dict create]
set registers [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> unit index kind]} {
        dict lappend spares $kind [centre $inst]
        dict set clusters ${unit}_$index 1
        continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set group other
    foreach {unit prefixes} $units {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set group $unit
            }
        }
    }
    dict lappend registers $group [centre $inst]
    dict lappend registers all [centre $inst]
}
foreach kind $kinds {
    if {![dict exists $spares $kind]} {
        puts "Error: no spare of kind $kind"
        exit 1
    }
}

# manhattan distance from each register to the nearest spare of each kind, in um
set groups [concat all [dict keys $units] other]
set figures [dict create]
foreach group $groups {
    if {![dict exists $registers $group]} continue
    foreach kind $kinds {
        set distances {}
        foreach point [dict get $registers $group] {
            lassign $point x y
            set nearest ""
            foreach spare [dict get $spares $kind] {
                set distance [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend distances $nearest
        }
        set distances [lsort -integer $distances]
        set count [llength $distances]
        set percentile [lindex $distances [expr {int(ceil(0.95 * $count)) - 1}]]
        dict set figures $group $kind [list [expr {double($percentile) / $dbu}] [expr {double([lindex $distances end]) / $dbu}]]
    }
}

puts "spare_map [dict size $clusters] clusters, [llength [dict get $registers all]] registers"
puts -nonewline [format "spare_map %-6s" kind]
foreach group $groups {
    if {[dict exists $registers $group]} {
        puts -nonewline [format " %13s" "$group [llength [dict get $registers $group]]"]
    }
}
puts ""
foreach kind $kinds {
    puts -nonewline [format "spare_map %-6s" $kind]
    foreach group $groups {
        if {[dict exists $figures $group]} {
            lassign [dict get $figures $group $kind] percentile worst
            puts -nonewline [format " %6.1f %6.1f" $percentile $worst]
        }
    }
    puts ""
}
puts "spare_map figures are the 95th percentile and the maximum over each unit's registers, in um"
