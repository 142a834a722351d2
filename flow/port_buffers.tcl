set block [ord::get_db_block]
set core [$block getCoreArea]

# input buffers back to their pins
# global placement pulls each input buffer toward its loads, up to 90 um from the pin, and the
# outside driver then sees that whole route as one capacitance at the pin of the Liberty view.
# each buffer is moved under its pin, near the core edge, before repair and legalization, and its
# port net is kept from buffering; where timing-driven placement has made the buffer into two
# inverters, the first inverter is moved
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }]
}

# pin order along each edge
proc pin_edge {pin core} {
    if {[$pin yMax] <= [$core yMin]} { return south }
    if {[$pin xMax] <= [$core xMin]} { return west }
    if {[$pin xMin] >= [$core xMax]} { return east }
    return north
}
set order [dict create]
foreach bterm [$block getBTerms] {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set edge [pin_edge $pin $core]
    dict lappend order $edge [list [expr {$edge in {south north} ? [$pin xMin] : [$pin yMin]}] [$bterm getName]]
}
set index [dict create]
dict for {edge pins} $order {
    set position 0
    foreach pin [lsort -integer -index 0 $pins] {
        dict set index [lindex $pin 1] $position
        incr position
    }
}

# Neighbouring pins get their buffers in successive rows, eight rows deep, which keeps
# them under the VDD straps over the port rows. Packed into the first three rows, they and
# the repair buffers on their nets drew about seven times the power of the rows above.
set port_rows 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set delayed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue

    # a grade's receive data pins take a delay cell as their input buffer (RECEIVE_DELAY_CELL), kept from repair
    if {[info exists ::env(RECEIVE_DELAY_CELL)] && $::env(RECEIVE_DELAY_CELL) ne "" &&
        [string match {rx_data\[*} [$bterm getName]] && [regexp {^BUF} [$master getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(RECEIVE_DELAY_CELL)]
        set master [$inst getMaster]
        set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
        incr delayed
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set edge [pin_edge $pin $core]
    if {$edge in {south north}} {
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set offset [expr {([dict get $index [$bterm getName]] % $port_rows) * $row_height}]
        if {$edge eq "south"} {
            set y [expr {[$core yMin] + $offset}]
        } else {
            set y [expr {[$core yMax] - [$master getHeight] - $offset}]
        }
    } else {
        # on the west and east edges a row holds about two pins, so neighbouring pins take their buffers in
        # successive columns, four deep, beside the pin's own row
        set y [expr {([$pin yMin] + [$pin yMax] - $row_height) / 2}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        set offset [expr {([dict get $index [$bterm getName]] % 4) * 9 * $site_width}]
        if {$edge eq "west"} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - [$master getWidth] - $offset}]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    incr moved
}
puts "input buffers: $moved moved to their pins, $delayed of them made delay cells"
