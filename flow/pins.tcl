set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set pin_length 0.240

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# every third M5 track
proc place_row {names y die_width pin_length} {
    set track_offset 0.012
    set track_pitch 0.048
    set step 3
    set tracks [expr {int(($die_width - $track_offset) / $track_pitch) + 1}]
    set span [expr {$step * ([llength $names] - 1)}]
    if {$span >= $tracks} {
        utl::error FLW 900 "[llength $names] pins need $span M5 tracks, the die has $tracks"
    }
    set first [expr {($tracks - 1 - $span) / 2}]
    foreach name $names {
        set x [expr {$track_offset + $track_pitch * $first}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        incr first $step
    }
}

# south edge, lane-major
set south {}
for {set lane 0} {$lane < 16} {incr lane} {
    set low [expr {64 * $lane}]
    lappend south {*}[bits rx_data $low [expr {$low + 63}]]
    lappend south {*}[bits tx_data $low [expr {$low + 63}]]
    if {$lane == 7} {
        lappend south rx_valid rx_flit_start tx_valid tx_flit_start
    }
}
place_row $south [expr {$pin_length / 2}] $die_width $pin_length

# north edge, centered
set north [bits scan_in 0 15]
lappend north scan_en test_mode
lappend north {*}[bits csr_addr 0 15] csr_req csr_we
lappend north {*}[bits csr_wdata 0 31]
lappend north core_rst_n core_clk reg_clk reg_rst_n
lappend north {*}[bits csr_rdata 0 31] csr_ack
lappend north {*}[bits scan_out 0 15]
place_row $north [expr {$die_height - $pin_length / 2}] $die_width $pin_length

puts "pins: [llength $south] south, [llength $north] north"
