# the patch of a metal-only change, built from the spare cells' kinds alone
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

set kinds $::env(SPARE_KINDS)
set others {}
foreach cell [get_lib_cells *] {
    if {[lsearch -exact $kinds [get_name $cell]] < 0} {
        lappend others [get_name $cell]
    }
}
set_dont_use $others

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize -effort high
report_cell_usage
write_netlist -noattr $::env(PATCH_NETLIST)
