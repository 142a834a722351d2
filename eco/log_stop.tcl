set_thread_count $::env(NUM_CORES)
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/eco_changes.txt w]

# anchors found in the base netlist by function
source $::env(ANCHORS)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# registers keep their rtl names with a suffix from synthesis
proc register_pin {register pin} {
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq $register || [string first "$register\$" $name] == 0} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            return $iterm
        }
    }
    error "eco: no register $register"
}

proc anchor_net {name} {
    lassign $::anchor($name) net_name polarity
    if {$polarity ne "true"} { error "eco: anchor $name is only found inverted" }
    return [find_net $net_name]
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# patch netlist from synthesis on the spare kinds alone
set patch_cells {}
set aliases {}
set text [read [open $::env(PATCH_NETLIST)]]
foreach statement [split [regsub -all {\s+} $text " "] ";"] {
    if {[regexp {^ *(\w+_ASAP7_75t_R) +(\S+) *\((.*)\) *$} $statement -> master name body]} {
        set pins {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            lappend pins $pin [string trim $net]
        }
        lappend patch_cells [list $name $master $pins]
    } elseif {[regexp {^ *assign +(\S+) *= *(\S+) *$} $statement -> left right]} {
        dict set aliases $left $right
    }
}
puts "eco: patch of [llength $patch_cells] cells"

# the base nets that the patch reads
set enable_q [register_pin u_csr.inj_enable_q QN]
set read_data_d [register_pin {u_csr.ack_rdata_q[1]} D]
set ports [dict create \
    accept [anchor_net accept] \
    reset_n [anchor_net reset_n] \
    decode [anchor_net decode] \
    register_page [anchor_net register_page] \
    address_low [anchor_net address_low] \
    write_data1_n [[register_pin {u_csr.access_wdata_q[1]} QN] getNet] \
    enable_n [$enable_q getNet] \
    log_full_n [[register_pin {u_event_log.log_count[8]} QN] getNet] \
    address2_n [[register_pin {u_csr.access_addr_q[2]} QN] getNet] \
    address3_n [[register_pin {u_csr.access_addr_q[3]} QN] getNet] \
    write_n [[register_pin u_csr.access_we_q QN] getNet] \
    read_data1_base [$read_data_d getNet]]

# the scheduler's loads of the enable, found through buffers, by the registers that each one reaches
proc forward_registers {net} {
    set registers {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} { continue }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return [dict keys $registers]
}

proc scheduler_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master] || [string match HB*xp67* $master]} {
            set out [$inst findITerm Y]
            lappend loads {*}[scheduler_loads [$out getNet]]
            continue
        }
        set out ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} { set out $candidate }
        }
        set registers [forward_registers [$out getNet]]
        set outside [lsearch -all -inline -not -glob $registers {u_sched.*}]
        if {[llength $registers] > 0 && [llength $outside] == 0} {
            lappend loads $iterm
        } elseif {[llength $outside] < [llength $registers]} {
            error "eco: [$inst getName] feeds the scheduler and [lindex $outside 0] alike"
        }
    }
    return $loads
}
set moved [scheduler_loads [$enable_q getNet]]
if {[llength $moved] == 0} { error "eco: no scheduler load of the enable" }

# spare choice: the nearest free spare of each kind to the pins that its cell joins
proc free_spares {master} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} { continue }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { lappend spares $inst }
    }
    return $spares
}

proc nearest {spares x y} {
    set best ""
    set best_distance 0
    foreach inst $spares {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# every patch cell is placed near the register block's enable register
lassign [location $enable_q] centre_x centre_y
set touched {}
set nets $ports
set taken {}

proc patch_net {name} {
    global nets block aliases
    if {[dict exists $aliases $name]} { set name [dict get $aliases $name] }
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block eco_$name]
        dict set nets $name $net
    }
    return [dict get $nets $name]
}

# spares and their tie nets are dont_touch in the base, so that no repair took them
proc rewire {iterm net} {
    global touched
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        if {![string match spare_* [$old getName]]} { error "eco: [$old getName] is dont_touch" }
        $old setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# the LOG_STOP register on a spare flop, clocked from the enable register's leaf
set flop [nearest [free_spares DFFHQNx1_ASAP7_75t_R] $centre_x $centre_y]
if {$flop eq ""} { error "eco: no free spare flop" }
lappend taken [$flop getName]
set clock_net [[register_pin u_csr.inj_enable_q CLK] getNet]
rewire [$flop findITerm CLK] $clock_net
rewire [$flop findITerm D] [patch_net log_stop_next]
rewire [$flop findITerm QN] [patch_net log_stop_n]
set box [$flop getBBox]
puts $report [format "spare %s %s at (%.3f, %.3f) as LOG_STOP, clock %s" [$flop getName] [[$flop getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$clock_net getName]]

foreach cell $patch_cells {
    lassign $cell name master pins
    set candidates {}
    foreach inst [free_spares $master] {
        if {[lsearch -exact $taken [$inst getName]] < 0} { lappend candidates $inst }
    }
    set spare [nearest $candidates $centre_x $centre_y]
    if {$spare eq ""} { error "eco: no free spare $master for $name" }
    lappend taken [$spare getName]
    foreach {pin net_name} $pins {
        rewire [$spare findITerm $pin] [patch_net $net_name]
    }
    set box [$spare getBBox]
    puts $report [format "spare %s %s at (%.3f, %.3f) as %s" [$spare getName] $master \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $name]
}

# patch outputs onto the base pins
foreach iterm $moved {
    rewire $iterm [patch_net scheduler_enable_n]
    puts $report "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to scheduler_enable_n"
}
rewire $read_data_d [patch_net read_data1]
puts $report "pin [[$read_data_d getInst] getName]/D to read_data1"

# hold repair in metal: a spare buffer in front of each register input that the sign-off of the
# changed layout found short, with the nearest free buffer to the register
set delayed 0
set hold_list [open $::env(HOLD_PINS)]
while {[gets $hold_list line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} { continue }
    lassign $line register pin
    set iterm [register_pin $register $pin]
    lassign [location $iterm] x y
    set candidates {}
    foreach inst [free_spares BUFx2_ASAP7_75t_R] {
        if {[lsearch -exact $taken [$inst getName]] < 0} { lappend candidates $inst }
    }
    set spare [nearest $candidates $x $y]
    if {$spare eq ""} { error "eco: no free spare buffer for $register/$pin" }
    lappend taken [$spare getName]
    incr delayed
    rewire [$spare findITerm A] [$iterm getNet]
    rewire $iterm [patch_net hold_$delayed]
    rewire [$spare findITerm Y] [patch_net hold_$delayed]
    set box [$spare getBBox]
    puts $report [format "spare %s %s at (%.3f, %.3f) as hold delay of %s/%s" [$spare getName] BUFx2_ASAP7_75t_R \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $register $pin]
}
close $hold_list

# every net whose pins changed is routed again, and no other
foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
}
puts "eco: [llength $taken] spares used, [dict size $touched] nets rerouted, [llength $moved] scheduler pins moved, $delayed hold delays"
close $report

source flow/fastroute.tcl
global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
    error "eco: antenna violations, which only a diode cell would mend"
}

# the same files as the base layout's final stage
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
drt::check_drc -output_file $::env(REPORT_DIR)/eco_final_drc.rpt
write_db $::env(DESIGN_OUT)
write_def [file rootname $::env(DESIGN_OUT)].def
write_verilog -remove_cells $physical [file rootname $::env(DESIGN_OUT)].v
