name,figure,value
wcj_top,bench_cmd_beats_per_kcycle,1000
wcj_top,bench_cycles,33953
wcj_top,bench_workload_window_end_ns,24247
wcj_top,bench_workload_window_start_ns,17047
wcj_top,cell_area_um2,15905
wcj_top,core_area_um2,65516.7
wcj_top,die_area_um2,66638.8
wcj_top,excepted_endpoints,234
wcj_top,exceptions,32
wcj_top,hold_slack_ns,0.009887
wcj_top,max_delays_ns,10.9009
wcj_top,period_ns,0.9009
wcj_top,power_mw,107.656
wcj_top,setup_slack_ns,0.070615
wcj_top,synth_cells,77369
wcj_top,timed_endpoints,154267
wcj_top,wire_length_um,1.16857e+06
wcj_top_eco1,bench_cmd_beats_per_kcycle,1000
wcj_top_eco1,bench_cycles,33953
wcj_top_eco1,bench_workload_window_end_ns,24247
wcj_top_eco1,bench_workload_window_start_ns,17047
wcj_top_eco1,cell_area_um2,15913.3
wcj_top_eco1,core_area_um2,65516.7
wcj_top_eco1,die_area_um2,66638.8
wcj_top_eco1,eco_cells_changed,151
wcj_top_eco1,excepted_endpoints,234
wcj_top_eco1,exceptions,32
wcj_top_eco1,hold_slack_ns,0.009064
wcj_top_eco1,max_delays_ns,10.9009
wcj_top_eco1,period_ns,0.9009
wcj_top_eco1,power_mw,107.658
wcj_top_eco1,setup_slack_ns,0.070629
wcj_top_eco1,synth_cells,77367
wcj_top_eco1,timed_endpoints,154261
wcj_top_eco1,wire_length_um,1.17041e+06
