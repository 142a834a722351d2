set block [ord::get_db_block]
set core [$block getCoreArea]

# input buffers back to their pins
# global placement pulls each input buffer toward its loads, up to 90 um from the pin, and the
# outside driver then sees that whole route as one capacitance at the pin of the Liberty view.
# each buffer is moved to the core edge under its pin before repair and legalization, and its
# port net is kept from buffering; where timing-driven placement has made the buffer into two
# inverters, the first inverter is moved
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }]
}
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    if {[$pin yMax] <= [$core yMin]} {
        set y [$core yMin]
    } else {
        set y [expr {[$core yMax] - [$master getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    incr moved
}
puts "input buffers: $moved moved to their pins"
