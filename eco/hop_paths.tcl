set corner $::env(CORNER)
set mode $::env(MODE)
source flow/libraries.tcl
read_corner_libraries $corner
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/einj_$mode.sdc
set_propagated_clock [all_clocks]

# the LOG_STOP register and the two scan flops around its place on the chain
set log_stop [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets eco_log_stop_n] -filter "direction == output"]]]
set previous $::env(PREVIOUS)
set next $::env(NEXT)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

proc worst {label args} {
    set path [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1]
    if {[llength $path] == 0} {
        puts "hop $::mode $::corner $::check $label: no path"
        return
    }
    puts [format "hop %s %s %s %s: %.1f ps, from %s to %s" $::mode $::corner $::check $label [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$mode eq "shift"} {
    worst "previous to next" -from [get_pins $previous/CLK] -to [get_pins $next/SI]
    worst "previous to LOG_STOP" -from [get_pins $previous/CLK] -to [get_pins $log_stop/D]
    worst "LOG_STOP to next" -from [get_pins $log_stop/CLK] -to [get_pins $next/SI]
} else {
    worst "into LOG_STOP" -to [get_pins $log_stop/D]
    worst "from LOG_STOP" -from [get_pins $log_stop/CLK]
}
