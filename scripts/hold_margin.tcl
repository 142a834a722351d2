set corner $::env(CORNER)
source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)

# the parasitics before the constraints, so that the register nearest the mean arrival, from which the port
# budgets count, is found on them as the sign-off finds it on its own; read again for the loads that the
# constraints set
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/einj_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set reference [lindex [at_mean_arrival core_clk] end]
puts "margin $corner: reference [get_full_name $reference], worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
# the early arrival of the reference register, from which the receive pins' minimum delay counts
puts [format "reference %s: %s early %.2f ps" $corner [get_full_name $reference] [get_property $reference arrival_min_rise]]

# hold slack of every endpoint within 200 ps
set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $out
