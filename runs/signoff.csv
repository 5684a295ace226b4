name,figure,value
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
