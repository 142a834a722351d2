# repair on the global routes as after the tree: setup first, then hold with the delay cells
# the stock step calls the helper once without arguments
if {[info procs ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper -setup {*}$args
        unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
        ::stock_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args
        set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    }
}
