set corner $::env(CORNER)
set views $::env(VIEW_DIR)

source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# the timing model must not count the driver of the clock ports into its arcs, so the
# constraints are read here with set_driving_cell turned off
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/einj_func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name einj_$corner -cell_name einj $views/einj_$corner.lib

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
