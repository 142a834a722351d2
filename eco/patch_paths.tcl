set corner $::env(CORNER)
source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/einj_$mode.sdc
set_propagated_clock [all_clocks]

# worst setup and hold through each net of the patch, and into the registers that it drives
set report $::env(REPORT_DIR)/eco_paths_${mode}_$corner.rpt
file delete $report
foreach net [lsort [lmap object [get_nets eco_*] { get_full_name $object }]] {
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
            puts "eco path $mode $corner $check $net: no path"
            continue
        }
        puts [format "eco path %s %s %s %s: %.1f ps, from %s to %s" $mode $corner $check $net [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -through [get_nets $net] -path_delay max -format full_clock_expanded >> $report
    report_checks -through [get_nets $net] -path_delay min -format full_clock_expanded >> $report
}
