name,figure,value
erne_tl1,bench_cycles,3120
erne_tl1,bench_hit_latency_cycles,12
erne_tl1,bench_hit_quads_per_cycle,1
erne_tl1,bench_quads_per_cycle_2_on_one_bank,0.5
erne_tl1,bench_quads_per_cycle_3_on_one_bank,0.333
erne_tl1,bench_quads_per_cycle_4_on_one_bank,0.25
erne_tl1,bench_starvation_latency_cycles,317
erne_tl1,bench_workload_window_end_ns,2652.5
erne_tl1,bench_workload_window_start_ns,652.5
erne_tl1,cell_area_um2,7594.77
erne_tl1,core_area_um2,117911
erne_tl1,die_area_um2,118698
erne_tl1,excepted_endpoints,16
erne_tl1,exceptions,5
erne_tl1,hold_slack_ns,0.011288
erne_tl1,max_delays_ns,13
erne_tl1,period_ns,1
erne_tl1,power_mw,195.064
erne_tl1,setup_slack_ns,0.105106
erne_tl1,synth_cells,31234
erne_tl1,timed_endpoints,50204
erne_tl1,wire_length_um,1.20464e+06
erne_tl1_1100,bench_cycles,3120
erne_tl1_1100,bench_hit_latency_cycles,12
erne_tl1_1100,bench_hit_quads_per_cycle,1
erne_tl1_1100,bench_quads_per_cycle_2_on_one_bank,0.5
erne_tl1_1100,bench_quads_per_cycle_3_on_one_bank,0.333
erne_tl1_1100,bench_quads_per_cycle_4_on_one_bank,0.25
erne_tl1_1100,bench_starvation_latency_cycles,317
erne_tl1_1100,bench_workload_window_end_ns,2413.8
erne_tl1_1100,bench_workload_window_start_ns,593.8
erne_tl1_1100,cell_area_um2,7575.39
erne_tl1_1100,core_area_um2,117911
erne_tl1_1100,die_area_um2,118698
erne_tl1_1100,excepted_endpoints,16
erne_tl1_1100,exceptions,5
erne_tl1_1100,hold_slack_ns,0.010293
erne_tl1_1100,max_delays_ns,12.727
erne_tl1_1100,period_ns,0.909
erne_tl1_1100,power_mw,214.361
erne_tl1_1100,setup_slack_ns,0.047398
erne_tl1_1100,synth_cells,31234
erne_tl1_1100,timed_endpoints,50066
erne_tl1_1100,wire_length_um,1.21186e+06
tl1_bank,bench_cycles,3120
tl1_bank,bench_hit_latency_cycles,12
tl1_bank,bench_hit_quads_per_cycle,1
tl1_bank,bench_quads_per_cycle_2_on_one_bank,0.5
tl1_bank,bench_quads_per_cycle_3_on_one_bank,0.333
tl1_bank,bench_quads_per_cycle_4_on_one_bank,0.25
tl1_bank,bench_starvation_latency_cycles,317
tl1_bank,bench_workload_window_end_ns,2652.5
tl1_bank,bench_workload_window_start_ns,652.5
tl1_bank,cell_area_um2,2794.56
tl1_bank,core_area_um2,9251.42
tl1_bank,die_area_um2,9674.59
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.008349
tl1_bank,period_ns,1
tl1_bank,power_mw,18.867
tl1_bank,setup_slack_ns,0.180015
tl1_bank,synth_cells,12057
tl1_bank,timed_endpoints,21460
tl1_bank,wire_length_um,161927
tl1_bank_1100,bench_cycles,3120
tl1_bank_1100,bench_hit_latency_cycles,12
tl1_bank_1100,bench_hit_quads_per_cycle,1
tl1_bank_1100,bench_quads_per_cycle_2_on_one_bank,0.5
tl1_bank_1100,bench_quads_per_cycle_3_on_one_bank,0.333
tl1_bank_1100,bench_quads_per_cycle_4_on_one_bank,0.25
tl1_bank_1100,bench_starvation_latency_cycles,317
tl1_bank_1100,bench_workload_window_end_ns,2413.8
tl1_bank_1100,bench_workload_window_start_ns,593.8
tl1_bank_1100,cell_area_um2,2794.56
tl1_bank_1100,core_area_um2,9251.42
tl1_bank_1100,die_area_um2,9674.59
tl1_bank_1100,excepted_endpoints,0
tl1_bank_1100,exceptions,2
tl1_bank_1100,hold_slack_ns,0.008349
tl1_bank_1100,period_ns,0.909
tl1_bank_1100,power_mw,20.7441
tl1_bank_1100,setup_slack_ns,0.110855
tl1_bank_1100,synth_cells,12057
tl1_bank_1100,timed_endpoints,21460
tl1_bank_1100,wire_length_um,161927
