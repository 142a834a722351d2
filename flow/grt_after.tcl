# a grade's last global route (GRT_FINAL_ROUTE = 1): every net again, with the layer adjustments of the stage, so
# that detailed routing starts from one whole route; the repairs' incremental routes had left up to 69 tracks over
# capacity on the grade's layouts, where a whole route of the same netlist left about 10
if {[info exists ::env(GRT_FINAL_ROUTE)] && $::env(GRT_FINAL_ROUTE) eq "1"} {
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
}
