name,figure,value
spf_lane,bench_bist_cycles,7718
spf_lane,bench_cycles,9513
spf_lane,bench_latency_cycles,6
spf_lane,bench_swap_stall_cycles,260
spf_lane,bench_tuples_per_cycle,4
spf_lane,cell_area_um2,7483.21
spf_lane,core_area_um2,28822.2
spf_lane,die_area_um2,29614.5
spf_lane,excepted_endpoints,0
spf_lane,exceptions,6
spf_lane,hold_slack_ns,0.00723
spf_lane,period_ns,0.74
spf_lane,power_mw,101.26
spf_lane,setup_slack_ns,0.025727
spf_lane,synth_cells,27915
spf_lane,timed_endpoints,111063
spf_lane,wire_length_um,383658
spf_lane_spares,bench_bist_cycles,7718
spf_lane_spares,bench_cycles,9513
spf_lane_spares,bench_latency_cycles,6
spf_lane_spares,bench_swap_stall_cycles,260
spf_lane_spares,bench_tuples_per_cycle,4
spf_lane_spares,cell_area_um2,7799.02
spf_lane_spares,core_area_um2,28822.2
spf_lane_spares,die_area_um2,29614.5
spf_lane_spares,excepted_endpoints,0
spf_lane_spares,exceptions,5
spf_lane_spares,hold_slack_ns,0.007306
spf_lane_spares,period_ns,0.74
spf_lane_spares,power_mw,101.264
spf_lane_spares,setup_slack_ns,0.026616
spf_lane_spares,synth_cells,27915
spf_lane_spares,timed_endpoints,124459
spf_lane_spares,wire_length_um,385453
spf_top,bench_bist_cycles,7718
spf_top,bench_cycles,9513
spf_top,bench_latency_cycles,6
spf_top,bench_swap_stall_cycles,260
spf_top,bench_tuples_per_cycle,4
spf_top,cell_area_um2,9715.44
spf_top,core_area_um2,66004.2
spf_top,die_area_um2,194887
spf_top,excepted_endpoints,128
spf_top,exceptions,8
spf_top,hold_slack_ns,0.008146
spf_top,period_ns,0.74
spf_top,power_mw,522.247
spf_top,setup_slack_ns,0.021319
spf_top,synth_cells,32777
spf_top,timed_endpoints,116455
spf_top,wire_length_um,1.37754e+06
spf_top_eco1,bench_bist_cycles,7718
spf_top_eco1,bench_cycles,9513
spf_top_eco1,bench_latency_cycles,6
spf_top_eco1,bench_swap_stall_cycles,260
spf_top_eco1,bench_tuples_per_cycle,4
spf_top_eco1,cell_area_um2,9722.85
spf_top_eco1,core_area_um2,66004.2
spf_top_eco1,die_area_um2,194887
spf_top_eco1,excepted_endpoints,128
spf_top_eco1,exceptions,8
spf_top_eco1,hold_slack_ns,0.008247
spf_top_eco1,period_ns,0.74
spf_top_eco1,power_mw,522.286
spf_top_eco1,setup_slack_ns,0.021319
spf_top_eco1,synth_cells,32775
spf_top_eco1,timed_endpoints,116455
spf_top_eco1,wire_length_um,1.3792e+06
spf_top_eco2,bench_bist_cycles,7718
spf_top_eco2,bench_cycles,9513
spf_top_eco2,bench_latency_cycles,6
spf_top_eco2,bench_swap_stall_cycles,260
spf_top_eco2,bench_tuples_per_cycle,4
spf_top_eco2,cell_area_um2,10703.5
spf_top_eco2,core_area_um2,66004.2
spf_top_eco2,die_area_um2,194887
spf_top_eco2,excepted_endpoints,128
spf_top_eco2,exceptions,7
spf_top_eco2,hold_slack_ns,0.008224
spf_top_eco2,period_ns,0.74
spf_top_eco2,power_mw,522.316
spf_top_eco2,setup_slack_ns,0.021319
spf_top_eco2,synth_cells,32860
spf_top_eco2,timed_endpoints,127222
spf_top_eco2,wire_length_um,1.38554e+06
spf_top_spares,bench_bist_cycles,7718
spf_top_spares,bench_cycles,9513
spf_top_spares,bench_latency_cycles,6
spf_top_spares,bench_swap_stall_cycles,260
spf_top_spares,bench_tuples_per_cycle,4
spf_top_spares,cell_area_um2,10703.5
spf_top_spares,core_area_um2,66004.2
spf_top_spares,die_area_um2,194887
spf_top_spares,excepted_endpoints,128
spf_top_spares,exceptions,8
spf_top_spares,hold_slack_ns,0.008224
spf_top_spares,period_ns,0.74
spf_top_spares,power_mw,522.316
spf_top_spares,setup_slack_ns,0.021319
spf_top_spares,synth_cells,32775
spf_top_spares,timed_endpoints,116455
spf_top_spares,wire_length_um,1.38402e+06
