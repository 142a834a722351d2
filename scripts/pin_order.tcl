lassign $argv def_file csv_file

set handle [open $def_file]
set units ""
set die ""
set pins {}
set current ""
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> left bottom right top]} {
        set die [list $left $bottom $right $top]
        continue
    }
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+) \+ USE (\w+)} $line -> name direction use]} {
        set current [expr {$use in {POWER GROUND} ? "" : $name}]
        if {$current ne ""} { dict set pins $current direction $direction }
        continue
    }
    if {$current eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        dict set pins $current layer $layer
        dict set pins $current shape [list $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> x y orient]} {
        if {$orient ne "N"} { error "$current: orientation $orient is not read" }
        dict set pins $current location [list $x $y]
        set current ""
    }
}
close $handle
if {$units eq "" || $die eq "" || ![dict size $pins]} {
    error "$def_file: no units, die area or signal pins"
}

# edge from the side of the die that the pin shape touches
lassign $die left bottom right top
set rows {}
dict for {name pin} $pins {
    if {![dict exists $pin location] || ![dict exists $pin shape]} { error "$name: no shape or location" }
    lassign [dict get $pin location] x y
    lassign [dict get $pin shape] x1 y1 x2 y2
    set xmin [expr {$x + $x1}]
    set ymin [expr {$y + $y1}]
    set xmax [expr {$x + $x2}]
    set ymax [expr {$y + $y2}]
    if {$ymin == $bottom} {
        set edge south
    } elseif {$ymax == $top} {
        set edge north
    } elseif {$xmin == $left} {
        set edge west
    } elseif {$xmax == $right} {
        set edge east
    } else {
        error "$name is on no edge of the die"
    }
    lappend rows [list $name [string tolower [dict get $pin direction]] $edge [dict get $pin layer] \
        [expr {($xmin + $xmax) / 2.0 / $units}] [expr {($ymin + $ymax) / 2.0 / $units}]]
}

# order along each edge, west to east on south and north, south to north on west and east
set out [open $csv_file w]
puts $out "pin,direction,edge,layer,x_um,y_um,order"
foreach edge {south north west east} {
    set along [expr {$edge in {south north} ? 4 : 5}]
    set order 0
    foreach row [lsort -real -index $along [lsearch -all -inline -index 2 $rows $edge]] {
        lassign $row name direction edge layer x y
        puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y $order]
        incr order
    }
}
close $out
puts "pins: [llength $rows] signal pins written to $csv_file"
