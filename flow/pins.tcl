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

# every third M4 track down an edge, from the north end; centred on the given height, or on the die
proc place_column {names x die_height pin_length {centre ""}} {
    set track_offset 0.012
    set track_pitch 0.048
    set step 3
    set tracks [expr {int(($die_height - $track_offset) / $track_pitch) + 1}]
    set span [expr {$step * ([llength $names] - 1)}]
    if {$span >= $tracks} {
        utl::error FLW 902 "[llength $names] pins need $span M4 tracks, the die has $tracks"
    }
    if {$centre eq ""} {
        set last [expr {($tracks - 1 + $span) / 2}]
    } else {
        set last [expr {round(($centre - $track_offset) / $track_pitch + $span / 2.0)}]
        if {$last >= $tracks || $last - $span < 0} {
            utl::error FLW 903 "[llength $names] pins centred at $centre um do not fit on the edge"
        }
    }
    foreach name $names {
        set y [expr {$track_offset + $track_pitch * $last}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
        incr last -$step
    }
}

# PHY pins, lane-major
set phy {}
for {set lane 0} {$lane < 16} {incr lane} {
    set low [expr {64 * $lane}]
    lappend phy {*}[bits rx_data $low [expr {$low + 63}]]
    lappend phy {*}[bits tx_data $low [expr {$low + 63}]]
    if {$lane == 7} {
        lappend phy rx_valid rx_flit_start tx_valid tx_flit_start
    }
}

# register port, clocks, resets and test pins
set register [bits scan_in 0 15]
lappend register scan_en test_mode
lappend register {*}[bits csr_addr 0 15] csr_req csr_we
lappend register {*}[bits csr_wdata 0 31]
lappend register core_rst_n core_clk reg_clk reg_rst_n
lappend register {*}[bits csr_rdata 0 31] csr_ack
lappend register {*}[bits scan_out 0 15]

# the released edges put the PHY pins on the south edge from the west end and the others centred on the north
# edge; a derivative turned a quarter clockwise puts them on the west edge from the north end and on the east
# edge from north to south, in one group centred at REGISTER_PIN_CENTRE (um from the die's south edge)
set edges [expr {[info exists ::env(PIN_EDGES)] ? $::env(PIN_EDGES) : "south north"}]
if {$edges eq "south north"} {
    place_row $phy [expr {$pin_length / 2}] $die_width $pin_length
    place_row $register [expr {$die_height - $pin_length / 2}] $die_width $pin_length
} elseif {$edges eq "west east"} {
    set centre [expr {[info exists ::env(REGISTER_PIN_CENTRE)] ? $::env(REGISTER_PIN_CENTRE) : ""}]
    place_column $phy [expr {$pin_length / 2}] $die_height $pin_length
    place_column $register [expr {$die_width - $pin_length / 2}] $die_height $pin_length $centre
} else {
    utl::error FLW 904 "PIN_EDGES '$edges' is neither 'south north' nor 'west east'"
}

puts "pins: [llength $phy] [lindex $edges 0], [llength $register] [lindex $edges 1]"
