set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set threads $::env(NUM_CORES)

# slow corner, three thresholds
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
foreach macro $sram_macros {
    read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}

# cells kept out
# DFFHQx4 has no scan twin, and the scan flops and clock gates come from the scan swap and the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_rtl -top $::env(SYNTH_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# a grade's settings may set the goal beside the clock
set goal {}
if {$::env(SYNTH_GOAL) ne ""} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize -effort medium {*}$goal -stages $::env(SYNTH_STAGES)
report_results
report_design_area
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist -noattr $::env(SYNTH_NETLIST)

# threshold mix
set cells 0
set slvt 0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s} $line -> cell vt]} {
        incr cells
        if {$vt eq "SL"} { incr slvt }
    }
}
close $netlist
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "threshold mix: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 35.0} {
    puts "Error: SLVT share over 35%"
    exit 1
}
