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


# a grade's global-route layer adjustments in place of the floorplan's (GRT_LAYER_ADJUSTMENTS, pairs of a layer
# and its adjustment), each from the detailed router's measured use of the layer; placement keeps the floorplan's
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    puts "global route: layer adjustments $::env(GRT_LAYER_ADJUSTMENTS)"
}
