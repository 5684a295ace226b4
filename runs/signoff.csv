name,figure,value
erne_tl1,bench_cycles,3120
erne_tl1,bench_hit_latency_cycles,12
erne_tl1,bench_hit_quads_per_cycle,1
erne_tl1,bench_starvation_latency_cycles,316
erne_tl1,bench_workload_window_end_ns,2652.5
erne_tl1,bench_workload_window_start_ns,652.5
erne_tl1,cell_area_um2,8686.71
erne_tl1,core_area_um2,117911
erne_tl1,die_area_um2,118698
erne_tl1,excepted_endpoints,16
erne_tl1,exceptions,5
erne_tl1,hold_slack_ns,0.006764
erne_tl1,max_delays_ns,13
erne_tl1,period_ns,1
erne_tl1,power_mw,199.296
erne_tl1,setup_slack_ns,0.054992
erne_tl1,synth_cells,31279
erne_tl1,timed_endpoints,50066
erne_tl1,wire_length_um,1.14509e+06
tl1_bank,bench_cycles,3120
tl1_bank,bench_hit_latency_cycles,12
tl1_bank,bench_hit_quads_per_cycle,1
tl1_bank,bench_starvation_latency_cycles,316
tl1_bank,bench_workload_window_end_ns,2652.5
tl1_bank,bench_workload_window_start_ns,652.5
tl1_bank,cell_area_um2,3030.92
tl1_bank,core_area_um2,9251.42
tl1_bank,die_area_um2,9674.59
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.007082
tl1_bank,period_ns,1
tl1_bank,power_mw,19.1033
tl1_bank,setup_slack_ns,0.079988
tl1_bank,synth_cells,12057
tl1_bank,timed_endpoints,21460
tl1_bank,wire_length_um,145070
