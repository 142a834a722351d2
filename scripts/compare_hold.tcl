# compare_hold.tcl CORNER FLOW_TSV SIGNOFF_TSV: what the flow's extraction reads above the sign-off's
# parasitics, for the endpoints that the flow reads within 30 ps of failing
lassign $argv corner flow_file signoff_file

proc read_slacks {file} {
    set slacks [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name slack
        dict set slacks $name $slack
    }
    close $channel
    if {![dict size $slacks]} {
        puts "Error: $file holds no endpoint"
        exit 1
    }
    return $slacks
}
set flow [read_slacks $flow_file]
set signoff [read_slacks $signoff_file]

# the margin of every repair comes from the register and SRAM endpoints; the receive registers' readings carry the
# reference register's difference, which the receive pins' own figure covers
foreach kind {register sram {register and SRAM} receive port} {
    set differences {}
    set worst_name ""
    set worst -1e9
    dict for {name slack} $flow {
        if {$slack > 30} continue
        set is_port [expr {[string first / $name] < 0}]
        set is_receive [string match u_stage0.* $name]
        set is_sram [string match *.u_sram.u_macro/* $name]
        switch $kind {
            register { if {$is_port || $is_receive || $is_sram} continue }
            sram { if {!$is_sram} continue }
            {register and SRAM} { if {$is_port || $is_receive} continue }
            receive { if {!$is_receive} continue }
            port { if {!$is_port} continue }
        }
        if {![dict exists $signoff $name]} {
            puts "Error: $name has no hold path within 200 ps with the sign-off's parasitics"
            exit 1
        }
        set difference [expr {$slack - [dict get $signoff $name]}]
        if {$difference > $worst} {
            set worst $difference
            set worst_name $name
        }
        lappend differences $difference
    }
    if {![llength $differences]} {
        puts "margin $corner $kind: no endpoint within 30 ps"
        continue
    }
    set sorted [lsort -real $differences]
    set count [llength $sorted]
    puts [format "margin %s %s: %d endpoints within 30 ps, the flow reads at most %+.2f ps above the sign-off's parasitics (%s), 99th percentile %+.2f ps, mean %+.2f ps" \
        $corner $kind $count $worst $worst_name [lindex $sorted [expr {int(0.99 * ($count - 1))}]] \
        [expr {[tcl::mathop::+ {*}$sorted] / $count}]]
}
