name,figure,value
knysna_bin,bench_flush_latency_cycles,10
knysna_bin,bench_shift_window_end_ns,22069
knysna_bin,bench_shift_window_start_ns,11069
knysna_bin,bench_sliver_layer_cycles,176
knysna_bin,bench_triangles_per_kcycle,1000
knysna_bin,bench_workload_end_ns,5585
knysna_bin,bench_workload_start_ns,878
knysna_bin,cell_area_um2,10896.2
knysna_bin,core_area_um2,27294.5
knysna_bin,die_area_um2,28023.2
knysna_bin,excepted_endpoints,37086
knysna_bin,exceptions,16
knysna_bin,hold_slack_ns,0.008822
knysna_bin,max_delays_ns,0.909
knysna_bin,period_ns,0.909
knysna_bin,power_mw,41.7407
knysna_bin,setup_slack_ns,0.011655
knysna_bin,synth_cells,50772
knysna_bin,timed_endpoints,75835
knysna_bin,wire_length_um,428235
knysna_bin_eco,bench_flush_latency_cycles,10
knysna_bin_eco,bench_shift_window_end_ns,22388
knysna_bin_eco,bench_shift_window_start_ns,11388
knysna_bin_eco,bench_sliver_layer_cycles,176
knysna_bin_eco,bench_triangles_per_kcycle,1000
knysna_bin_eco,bench_workload_end_ns,5585
knysna_bin_eco,bench_workload_start_ns,878
knysna_bin_eco,cell_area_um2,10895.4
knysna_bin_eco,core_area_um2,27294.5
knysna_bin_eco,die_area_um2,28023.2
knysna_bin_eco,excepted_endpoints,37086
knysna_bin_eco,exceptions,16
knysna_bin_eco,hold_slack_ns,0.008822
knysna_bin_eco,max_delays_ns,0.909
knysna_bin_eco,period_ns,0.909
knysna_bin_eco,power_mw,41.7407
knysna_bin_eco,setup_slack_ns,0.011655
knysna_bin_eco,synth_cells,51407
knysna_bin_eco,timed_endpoints,75833
knysna_bin_eco,wire_length_um,428218
