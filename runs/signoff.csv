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
