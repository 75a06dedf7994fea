name,figure,value
knysna_bin,bench_flush_latency_cycles,10
knysna_bin,bench_shift_window_end_ns,22388
knysna_bin,bench_shift_window_start_ns,11388
knysna_bin,bench_sliver_layer_cycles,176
knysna_bin,bench_triangles_per_kcycle,1000
knysna_bin,bench_workload_end_ns,5585
knysna_bin,bench_workload_start_ns,878
knysna_bin,cell_area_um2,10914.5
knysna_bin,cell_power_mw,11.0077
knysna_bin,core_area_um2,27294.5
knysna_bin,die_area_um2,28023.2
knysna_bin,excepted_endpoints,75082
knysna_bin,exceptions,17
knysna_bin,hold_slack_ns,0.003364
knysna_bin,max_delays_ns,1.742
knysna_bin,period_ns,0.909
knysna_bin,power_mw,43.9342
knysna_bin,setup_slack_ns,0.099952
knysna_bin,synth_cells,51687
knysna_bin,timed_endpoints,93944
knysna_bin,wire_length_um,444275
knysna_bin_1200,bench_flush_latency_cycles,10
knysna_bin_1200,bench_shift_window_end_ns,22387
knysna_bin_1200,bench_shift_window_start_ns,11387
knysna_bin_1200,bench_sliver_layer_cycles,176
knysna_bin_1200,bench_triangles_per_kcycle,1000
knysna_bin_1200,bench_workload_end_ns,5177
knysna_bin_1200,bench_workload_start_ns,835
knysna_bin_1200,cell_area_um2,10914.5
knysna_bin_1200,cell_power_mw,11.9407
knysna_bin_1200,core_area_um2,27294.5
knysna_bin_1200,die_area_um2,28023.2
knysna_bin_1200,excepted_endpoints,75082
knysna_bin_1200,exceptions,17
knysna_bin_1200,hold_slack_ns,0.003364
knysna_bin_1200,max_delays_ns,0.833
knysna_bin_1200,period_ns,0.833
knysna_bin_1200,power_mw,47.4946
knysna_bin_1200,setup_slack_ns,0.023952
knysna_bin_1200,synth_cells,51687
knysna_bin_1200,timed_endpoints,93944
knysna_bin_1200,wire_length_um,444275
knysna_bin_1200_eco,bench_flush_latency_cycles,10
knysna_bin_1200_eco,bench_shift_window_end_ns,22387
knysna_bin_1200_eco,bench_shift_window_start_ns,11387
knysna_bin_1200_eco,bench_sliver_layer_cycles,176
knysna_bin_1200_eco,bench_triangles_per_kcycle,1000
knysna_bin_1200_eco,bench_workload_end_ns,5177
knysna_bin_1200_eco,bench_workload_start_ns,835
knysna_bin_1200_eco,cell_area_um2,11254.5
knysna_bin_1200_eco,core_area_um2,27294.5
knysna_bin_1200_eco,die_area_um2,28023.2
knysna_bin_1200_eco,excepted_endpoints,37100
knysna_bin_1200_eco,exceptions,16
knysna_bin_1200_eco,hold_slack_ns,0.003242
knysna_bin_1200_eco,max_delays_ns,0.833
knysna_bin_1200_eco,period_ns,0.833
knysna_bin_1200_eco,power_mw,45.0584
knysna_bin_1200_eco,setup_slack_ns,0.024975
knysna_bin_1200_eco,synth_cells,51233
knysna_bin_1200_eco,timed_endpoints,75840
knysna_bin_1200_eco,wire_length_um,432456
knysna_bin_eco,bench_flush_latency_cycles,10
knysna_bin_eco,bench_shift_window_end_ns,22388
knysna_bin_eco,bench_shift_window_start_ns,11388
knysna_bin_eco,bench_sliver_layer_cycles,176
knysna_bin_eco,bench_triangles_per_kcycle,1000
knysna_bin_eco,bench_workload_end_ns,5585
knysna_bin_eco,bench_workload_start_ns,878
knysna_bin_eco,cell_area_um2,11254.5
knysna_bin_eco,core_area_um2,27294.5
knysna_bin_eco,die_area_um2,28023.2
knysna_bin_eco,excepted_endpoints,37100
knysna_bin_eco,exceptions,16
knysna_bin_eco,hold_slack_ns,0.003242
knysna_bin_eco,max_delays_ns,0.909
knysna_bin_eco,period_ns,0.909
knysna_bin_eco,power_mw,41.8591
knysna_bin_eco,setup_slack_ns,0.097813
knysna_bin_eco,synth_cells,51233
knysna_bin_eco,timed_endpoints,75840
knysna_bin_eco,wire_length_um,432456
