name,figure,value
einj,bench_egress_bytes_per_cycle,128
einj,bench_latency_cycles,9
einj,bench_virus_end_ns,5989.6
einj,bench_virus_start_ns,4171.8
einj,cell_area_um2,8728.36
einj,core_area_um2,39731.3
einj,die_area_um2,41629
einj,excepted_endpoints,928
einj,exceptions,14
einj,hold_slack_ns,0.004489
einj,max_delays_ns,0.888889
einj,period_ns,0.888889
einj,power_mw,113.675
einj,setup_slack_ns,0.048529
einj,synth_cells,42952
einj,throughput_gbyte_per_s,144
einj,timed_endpoints,87584
einj,wire_length_um,814816
einj_1200,bench_egress_bytes_per_cycle,128
einj_1200,bench_latency_cycles,9
einj_1200,bench_virus_end_ns,5834
einj_1200,bench_virus_start_ns,4130.9
einj_1200,cell_area_um2,8784.17
einj_1200,core_area_um2,39731.3
einj_1200,die_area_um2,41629
einj_1200,excepted_endpoints,926
einj_1200,exceptions,14
einj_1200,hold_slack_ns,0.004967
einj_1200,max_delays_ns,0.833333
einj_1200,period_ns,0.833333
einj_1200,power_mw,121.706
einj_1200,setup_slack_ns,0.063022
einj_1200,synth_cells,43466
einj_1200,throughput_gbyte_per_s,153.6
einj_1200,timed_endpoints,87730
einj_1200,wire_length_um,815290
einj_base,bench_egress_bytes_per_cycle,128
einj_base,bench_latency_cycles,9
einj_base,bench_virus_end_ns,6117.4
einj_base,bench_virus_start_ns,4299.7
einj_base,cell_area_um2,8726.04
einj_base,core_area_um2,39731.3
einj_base,die_area_um2,41629
einj_base,excepted_endpoints,1363
einj_base,exceptions,15
einj_base,hold_slack_ns,0.001085
einj_base,max_delays_ns,10.8889
einj_base,period_ns,0.888889
einj_base,power_mw,73.1101
einj_base,setup_slack_ns,0.04858
einj_base,synth_cells,42907
einj_base,throughput_gbyte_per_s,144
einj_base,timed_endpoints,87580
einj_base,wire_length_um,814613
einj_log_stop,bench_egress_bytes_per_cycle,128
einj_log_stop,bench_latency_cycles,9
einj_log_stop,bench_virus_end_ns,6117.4
einj_log_stop,bench_virus_start_ns,4299.7
einj_log_stop,cell_area_um2,8726.04
einj_log_stop,core_area_um2,39731.3
einj_log_stop,die_area_um2,41629
einj_log_stop,excepted_endpoints,1365
einj_log_stop,exceptions,15
einj_log_stop,hold_slack_ns,0.003305
einj_log_stop,max_delays_ns,10.8889
einj_log_stop,period_ns,0.888889
einj_log_stop,power_mw,73.1123
einj_log_stop,setup_slack_ns,0.04858
einj_log_stop,synth_cells,42857
einj_log_stop,throughput_gbyte_per_s,144
einj_log_stop,timed_endpoints,87583
einj_log_stop,wire_length_um,814785
einj_scan,bench_egress_bytes_per_cycle,128
einj_scan,bench_latency_cycles,9
einj_scan,bench_virus_end_ns,5989.6
einj_scan,bench_virus_start_ns,4171.8
einj_scan,cell_area_um2,8726.04
einj_scan,core_area_um2,39731.3
einj_scan,die_area_um2,41629
einj_scan,excepted_endpoints,1365
einj_scan,exceptions,15
einj_scan,hold_slack_ns,0.004332
einj_scan,max_delays_ns,10.8889
einj_scan,period_ns,0.888889
einj_scan,power_mw,73.4669
einj_scan,setup_slack_ns,0.04858
einj_scan,synth_cells,42857
einj_scan,throughput_gbyte_per_s,144
einj_scan,timed_endpoints,87583
einj_scan,wire_length_um,814782
einj_west,bench_egress_bytes_per_cycle,128
einj_west,bench_latency_cycles,9
einj_west,bench_virus_end_ns,5989.6
einj_west,bench_virus_start_ns,4171.8
einj_west,cell_area_um2,8683.63
einj_west,core_area_um2,39716.8
einj_west,die_area_um2,41613.9
einj_west,excepted_endpoints,926
einj_west,exceptions,14
einj_west,hold_slack_ns,0.004488
einj_west,max_delays_ns,0.888889
einj_west,period_ns,0.888889
einj_west,power_mw,111.469
einj_west,setup_slack_ns,0.057259
einj_west,synth_cells,42952
einj_west,throughput_gbyte_per_s,144
einj_west,timed_endpoints,87574
einj_west,wire_length_um,814997
einj_wide,bench_egress_bytes_per_cycle,128
einj_wide,bench_latency_cycles,9
einj_wide,bench_virus_end_ns,5989.6
einj_wide,bench_virus_start_ns,4171.8
einj_wide,cell_area_um2,8874.98
einj_wide,core_area_um2,39731.3
einj_wide,die_area_um2,41629
einj_wide,excepted_endpoints,926
einj_wide,exceptions,14
einj_wide,hold_slack_ns,0.005039
einj_wide,max_delays_ns,0.888889
einj_wide,period_ns,0.888889
einj_wide,power_mw,103.353
einj_wide,setup_slack_ns,0.07534
einj_wide,synth_cells,43878
einj_wide,throughput_gbyte_per_s,144
einj_wide,timed_endpoints,87806
einj_wide,wire_length_um,884596
