set corner $::env(CORNER)
source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/einj_func.sdc
set_propagated_clock [all_clocks]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# the pins where each counter's clear enters its logic, as the change of release 1.4 lists them
set entries {}
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
    if {[regexp {^u_csr\.clear_(flit|inject|align_error)_count\S*: (\S+) moved from \S+ to \S+, [0-9.]+ um from the clear register$} $line -> counter pin]} {
        lappend entries $counter $pin
    }
}
close $changes
if {[llength $entries] == 0} { error "clear: no moved pin in $::env(CHANGES)" }

proc worst {label args} {
    set path [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1]
    if {[llength $path] == 0} {
        error "clear: no $::check path $label"
    }
    puts [format "clear %s %s %s: %.1f ps, from %s to %s" $::corner $::check $label [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# each counter's 32 registers and the enable of its clock gate
foreach {counter pin} $entries {
    set registers [get_pins u_event_log.${counter}_count\[*\]*/D]
    if {[llength $registers] != 32} { error "clear: [llength $registers] registers of ${counter}_count" }
    set enable [get_pins u_event_log.u_${counter}_gate.u_icg/ENA]
    worst "$counter registers through $pin" -through [get_pins $pin] -to $registers
    worst "$counter gate enable through $pin" -through [get_pins $pin] -to $enable
}
