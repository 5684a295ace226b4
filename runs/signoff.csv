name,figure,value
tl1_bank,bench_cycles,3120
tl1_bank,bench_hit_latency_cycles,12
tl1_bank,bench_hit_quads_per_cycle,1
tl1_bank,bench_workload_window_end_ns,2652.5
tl1_bank,bench_workload_window_start_ns,652.5
tl1_bank,cell_area_um2,2971.48
tl1_bank,core_area_um2,8931.12
tl1_bank,die_area_um2,9347.06
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.005828
tl1_bank,period_ns,1
tl1_bank,power_mw,18.9887
tl1_bank,setup_slack_ns,0.111396
tl1_bank,synth_cells,11534
tl1_bank,timed_endpoints,21456
tl1_bank,wire_length_um,142844
