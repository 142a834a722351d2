set results $::env(RESULTS)
set_thread_count $::env(NUM_CORES)
read_db $::env(DESIGN_DB)

# the grid's top layers, which the platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# fill and supplies
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement

# routing rules on the finished layout
drt::check_drc -output_file $results/6_final_drc.rpt
set report [open $results/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final: $violations routing violations"

# physical cells stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
