name,figure,value
prd_ant,bench_cycles,503571
prd_ant,bench_ksps_per_antenna,10859
prd_ant,bench_report_latency_max,384
prd_ant,bench_report_latency_min,384
prd_ant,bench_ta_error_slot0_preamble24,-4
prd_ant,bench_ta_error_slot1_preamble14,-1
prd_ant,bench_ta_error_slot1_preamble4,-4
prd_ant,cell_area_um2,603854
prd_ant,core_area_um2,1.36935e+06
prd_ant,die_area_um2,1.38984e+06
prd_ant,excepted_endpoints,0
prd_ant,exceptions,2
prd_ant,hold_slack_ns,0.116246
prd_ant,period_ns,8
prd_ant,power_mw,22.3783
prd_ant,setup_slack_ns,0.531073
prd_ant,synth_cells,26525
prd_ant,timed_endpoints,21548
prd_ant,wire_length_um,1.66615e+06
prd_top,bench_cycles,503571
prd_top,bench_ksps_per_antenna,10859
prd_top,bench_report_latency_max,384
prd_top,bench_report_latency_min,384
prd_top,bench_ta_error_slot0_preamble24,-4
prd_top,bench_ta_error_slot1_preamble14,-1
prd_top,bench_ta_error_slot1_preamble4,-4
prd_top,cell_area_um2,868579
prd_top,core_area_um2,6.85568e+06
prd_top,die_area_um2,6.90069e+06
prd_top,excepted_endpoints,23688
prd_top,exceptions,10
prd_top,hold_slack_ns,0.158428
prd_top,max_delays_ns,8
prd_top,period_ns,8
prd_top,power_mw,113.63
prd_top,report_latency_spread,0
prd_top,setup_slack_ns,0.462393
prd_top,synth_cells,30479
prd_top,timed_endpoints,43587
prd_top,wire_length_um,2.77209e+06
prd_top_1_3,bench_cycles,503571
prd_top_1_3,bench_ksps_per_antenna,10859
prd_top_1_3,bench_report_latency_max,384
prd_top_1_3,bench_report_latency_min,384
prd_top_1_3,bench_ta_error_slot0_preamble24,-4
prd_top_1_3,bench_ta_error_slot1_preamble14,-1
prd_top_1_3,bench_ta_error_slot1_preamble4,-4
prd_top_1_3,cell_area_um2,868579
prd_top_1_3,core_area_um2,6.85568e+06
prd_top_1_3,die_area_um2,6.90069e+06
prd_top_1_3,excepted_endpoints,23712
prd_top_1_3,exceptions,10
prd_top_1_3,hold_slack_ns,0.158429
prd_top_1_3,max_delays_ns,8
prd_top_1_3,period_ns,8
prd_top_1_3,power_mw,113.633
prd_top_1_3,report_latency_spread,0
prd_top_1_3,setup_slack_ns,0.26462
prd_top_1_3,synth_cells,30407
prd_top_1_3,timed_endpoints,43603
prd_top_1_3,wire_length_um,2.78458e+06
