# the kit's cells in every threshold and the SRAM views, at one corner
proc read_corner_libraries {corner {scene ""}} {
    set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set code [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            lappend files [glob $libs/asap7sc7p5t_${group}_${flavour}_${code}_nldm_${release}.lib*]
        }
    }
    foreach macro [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}] {
        lappend files $libs/$macro.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}
