name,figure,value
knysna_bin,bench_flush_latency_cycles,10
knysna_bin,bench_shift_window_end_ns,22388
knysna_bin,bench_shift_window_start_ns,11388
knysna_bin,bench_sliver_layer_cycles,176
knysna_bin,bench_triangles_per_kcycle,1000
knysna_bin,bench_workload_end_ns,5585
knysna_bin,bench_workload_start_ns,878
knysna_bin,cell_area_um2,11254.5
knysna_bin,core_area_um2,27294.5
knysna_bin,die_area_um2,28023.2
knysna_bin,excepted_endpoints,37094
knysna_bin,exceptions,16
knysna_bin,hold_slack_ns,0.003242
knysna_bin,max_delays_ns,0.909
knysna_bin,period_ns,0.909
knysna_bin,power_mw,41.8572
knysna_bin,setup_slack_ns,0.100978
knysna_bin,synth_cells,51407
knysna_bin,timed_endpoints,75833
knysna_bin,wire_length_um,431998
knysna_bin_1200,bench_flush_latency_cycles,10
knysna_bin_1200,bench_shift_window_end_ns,22387
knysna_bin_1200,bench_shift_window_start_ns,11387
knysna_bin_1200,bench_sliver_layer_cycles,176
knysna_bin_1200,bench_triangles_per_kcycle,1000
knysna_bin_1200,bench_workload_end_ns,5177
knysna_bin_1200,bench_workload_start_ns,835
knysna_bin_1200,cell_area_um2,11254.5
knysna_bin_1200,core_area_um2,27294.5
knysna_bin_1200,die_area_um2,28023.2
knysna_bin_1200,excepted_endpoints,37094
knysna_bin_1200,exceptions,16
knysna_bin_1200,hold_slack_ns,0.003242
knysna_bin_1200,max_delays_ns,0.833
knysna_bin_1200,period_ns,0.833
knysna_bin_1200,power_mw,45.0563
knysna_bin_1200,setup_slack_ns,0.024978
knysna_bin_1200,synth_cells,51407
knysna_bin_1200,timed_endpoints,75833
knysna_bin_1200,wire_length_um,431998
