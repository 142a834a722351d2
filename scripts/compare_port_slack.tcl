set limit $::env(VIEW_LIMIT_PS)
set failures 0

# ports VIEW CORNER GROUP: setup S ps, hold H ps
# credit flat CORNER GROUP: setup S ps, hold H ps
# insertion VIEW CORNER CLOCK: REGISTER, E ps early, L ps late
set slack [dict create]
set credit [dict create]
set insertion [dict create]
foreach file $argv {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^ports (\w+) (\w+) (\w+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$} $line -> view corner group setup hold]} {
            dict set slack $corner $group $view setup $setup
            dict set slack $corner $group $view hold $hold
        } elseif {[regexp {^credit flat (\w+) (\w+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$} $line -> corner group setup hold]} {
            dict set credit $corner $group setup $setup
            dict set credit $corner $group hold $hold
        } elseif {[regexp {^insertion (\w+) (\w+) (\w+): (\S+), (-?[0-9.]+) ps early, (-?[0-9.]+) ps late} $line -> view corner clock register early late]} {
            dict set insertion $corner $clock $view [list $register $early $late]
        }
    }
    close $handle
}

# the views' reference register and its arrival must be the flat layout's
foreach corner $::env(VIEW_CORNERS) {
    foreach clock {core_clk reg_clk} {
        if {![dict exists $insertion $corner $clock flat] || ![dict exists $insertion $corner $clock liberty]} {
            puts "views $corner $clock insertion: FAIL, no figure from both sessions"
            incr failures
            continue
        }
        lassign [dict get $insertion $corner $clock flat] flat_register flat_early flat_late
        lassign [dict get $insertion $corner $clock liberty] register early late
        set ok [expr {$register eq $flat_register && abs($early - $flat_early) <= 0.1 && abs($late - $flat_late) <= 0.1}]
        if {!$ok} { incr failures }
        puts [format "views %s %s insertion: %s, flat %s %.1f and %.1f ps, views %s %.1f and %.1f ps" \
            $corner $clock [expr {$ok ? "ok" : "FAIL"}] $flat_register $flat_early $flat_late $register $early $late]
    }
}

foreach corner $::env(VIEW_CORNERS) {
    foreach group {rx tx csr} {
        foreach check {setup hold} {
            if {![dict exists $slack $corner $group flat $check] || ![dict exists $slack $corner $group liberty $check]
                    || ![dict exists $credit $corner $group $check]} {
                puts "views $corner $group $check: FAIL, no figure from both sessions"
                incr failures
                continue
            }
            # The chip's capture registers share none of the block's tree, so the view is held to
            # the flat slack without the reconvergence credit, and the credit is printed beside it.
            set flat [dict get $slack $corner $group flat $check]
            set flat_credit [dict get $credit $corner $group $check]
            set liberty [dict get $slack $corner $group liberty $check]
            set difference [expr {$liberty - ($flat - $flat_credit)}]
            set ok [expr {abs($difference) <= $limit}]
            if {!$ok} { incr failures }
            puts [format "views %s %s %s: %s, flat %.1f ps less credit %.1f ps, liberty %.1f ps, difference %+.1f ps, limit %s ps, %+.1f ps against the flat slack with credit" \
                $corner $group $check [expr {$ok ? "ok" : "FAIL"}] $flat $flat_credit $liberty $difference $limit [expr {$liberty - $flat}]]
        }
    }
}
exit [expr {$failures > 0}]
