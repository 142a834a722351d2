set corner $::env(CORNER)
set views $::env(VIEW_DIR)

source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# the timing model must not count the driver of the clock ports into its arcs, so the
# constraints are read here with set_driving_cell held back until the model is written
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} { lappend ::drivers $args }
read_sdc constraints/einj_func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name einj_$corner -cell_name einj $views/einj_$corner.lib

# insertion at the reference register
# the view's min and max_clock_tree_path span the whole tree, while the port budgets count from the
# one register that at_mean_arrival picks; its arrival goes beside the view, read with the drivers
# and derates of the budgets as the flat timing sees it
foreach arguments $drivers {
    set_driving_cell {*}$arguments
}
proc rising_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}
set table [open $views/einj_insertion_$corner.csv w]
puts $table "clock,corner,register,early_ps,late_ps,root_early_ps,root_late_ps"
foreach clock {core_clk reg_clk} {
    set register [lindex [at_mean_arrival $clock] end]
    lassign [rising_arrival $clock [get_pins $register]] early late
    set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
    lassign [rising_arrival $clock $pin] root_early root_late
    puts $table [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $clock $corner [get_full_name $register] $early $late $root_early $root_late]
}
close $table

# abstract and constraints by mode, once
if {$corner ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $views/einj.lef
foreach mode {func shift mbist} {
    set ::clock_tree_built 0
    read_sdc -mode $mode constraints/einj_$mode.sdc
    write_sdc -mode $mode $views/einj_$mode.sdc
}
