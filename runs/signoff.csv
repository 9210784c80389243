name,figure,value
prd_ant,bench_cycles,503541
prd_ant,bench_ksps_per_antenna,10859
prd_ant,bench_report_latency_max,384
prd_ant,bench_report_latency_min,384
prd_ant,cell_area_um2,602234
prd_ant,core_area_um2,1.36935e+06
prd_ant,die_area_um2,1.38984e+06
prd_ant,excepted_endpoints,0
prd_ant,exceptions,2
prd_ant,hold_slack_ns,0.087003
prd_ant,period_ns,8
prd_ant,power_mw,22.2648
prd_ant,setup_slack_ns,0.495597
prd_ant,synth_cells,26607
prd_ant,timed_endpoints,21834
prd_ant,wire_length_um,1.66443e+06
prd_top,bench_cycles,503541
prd_top,bench_ksps_per_antenna,10859
prd_top,bench_report_latency_max,384
prd_top,bench_report_latency_min,384
prd_top,cell_area_um2,837607
prd_top,core_area_um2,6.85568e+06
prd_top,die_area_um2,6.90069e+06
prd_top,excepted_endpoints,23234
prd_top,exceptions,10
prd_top,hold_slack_ns,0.081599
prd_top,max_delays_ns,8
prd_top,period_ns,8
prd_top,power_mw,114.103
prd_top,report_latency_spread,0
prd_top,setup_slack_ns,0.222047
prd_top,synth_cells,30992
prd_top,timed_endpoints,43045
prd_top,wire_length_um,2.6621e+06
