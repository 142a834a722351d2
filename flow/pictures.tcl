set platform $::env(FLOW_HOME)/platforms/asap7
set images $::env(IMAGE_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram7_256x32"}]
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set whole [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# placement, with every layer's shapes hidden so that the cells show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -resolution 0.1 -area $whole $images/placement.png
save_image -resolution 0.02 -area {110 0 196 60} $images/placement_centre.png

# the router's overflow markers over the placement; an empty report name stands for a route that left no edge over
# capacity and so wrote no report, which the overflow count has already checked in the router's log
if {$::env(CONGESTION_REPORT) eq ""} {
    puts "pictures: no overflow markers, the route wrote no congestion report"
} else {
    if {![file exists $::env(CONGESTION_REPORT)]} {
        puts "Error: $::env(CONGESTION_REPORT) is missing"
        exit 1
    }
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
    gui::select_marker_category $markers
}
save_image -resolution 0.1 -area $whole $images/congestion.png
exit
