set limit $::env(VIEW_LIMIT_PS)
set failures 0

# ports VIEW CORNER GROUP: setup S ps, hold H ps
set slack [dict create]
foreach file $argv {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^ports (\w+) (\w+) (\w+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$} $line -> view corner group setup hold]} {
            dict set slack $corner $group $view setup $setup
            dict set slack $corner $group $view hold $hold
        }
    }
    close $handle
}

foreach corner $::env(VIEW_CORNERS) {
    foreach group {rx tx csr} {
        foreach check {setup hold} {
            if {![dict exists $slack $corner $group flat $check] || ![dict exists $slack $corner $group liberty $check]} {
                puts "views $corner $group $check: FAIL, no figure from both sessions"
                incr failures
                continue
            }
            set flat [dict get $slack $corner $group flat $check]
            set liberty [dict get $slack $corner $group liberty $check]
            set difference [expr {$liberty - $flat}]
            set ok [expr {abs($difference) <= $limit}]
            if {!$ok} { incr failures }
            puts [format "views %s %s %s: %s, flat %.1f ps, liberty %.1f ps, difference %+.1f ps, limit %s ps" \
                $corner $group $check [expr {$ok ? "ok" : "FAIL"}] $flat $liberty $difference $limit]
        }
    }
}
exit [expr {$failures > 0}]
