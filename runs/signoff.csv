name,figure,value
prd_ant,bench_cycles,503571
prd_ant,bench_ksps_per_antenna,10859
prd_ant,bench_report_latency_max,384
prd_ant,bench_report_latency_min,384
prd_ant,bench_ta_error_slot0_preamble24,-4
prd_ant,bench_ta_error_slot1_preamble14,-1
prd_ant,bench_ta_error_slot1_preamble4,-4
prd_ant,cell_area_um2,609161
prd_ant,core_area_um2,1.36935e+06
prd_ant,die_area_um2,1.38984e+06
prd_ant,excepted_endpoints,0
prd_ant,exceptions,2
prd_ant,hold_slack_ns,0.101197
prd_ant,period_ns,8
prd_ant,power_mw,16.2311
prd_ant,setup_slack_ns,0.563815
prd_ant,synth_cells,26582
prd_ant,timed_endpoints,21658
prd_ant,wire_length_um,1.69858e+06
prd_top,bench_cycles,503571
prd_top,bench_ksps_per_antenna,10859
prd_top,bench_report_latency_max,384
prd_top,bench_report_latency_min,384
prd_top,bench_ta_error_slot0_preamble24,-4
prd_top,bench_ta_error_slot1_preamble14,-1
prd_top,bench_ta_error_slot1_preamble4,-4
prd_top,cell_area_um2,884190
prd_top,core_area_um2,6.85568e+06
prd_top,die_area_um2,6.90069e+06
prd_top,excepted_endpoints,30686
prd_top,exceptions,11
prd_top,hold_slack_ns,0.144687
prd_top,max_delays_ns,27.3
prd_top,period_ns,8
prd_top,power_mw,76.6135
prd_top,report_latency_spread,0
prd_top,setup_slack_ns,0.290198
prd_top,synth_cells,29653
prd_top,timed_endpoints,43628
prd_top,wire_length_um,2.77967e+06
