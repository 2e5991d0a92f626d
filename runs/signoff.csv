name,figure,value
wcj_top,bench_cmd_beats_per_kcycle,1000
wcj_top,bench_cycles,33953
wcj_top,bench_workload_window_end_ns,24247
wcj_top,bench_workload_window_start_ns,17047
wcj_top,cell_area_um2,15808.9
wcj_top,core_area_um2,65516.7
wcj_top,die_area_um2,66638.8
wcj_top,excepted_endpoints,234
wcj_top,exceptions,30
wcj_top,hold_slack_ns,0.008589
wcj_top,max_delays_ns,10.9009
wcj_top,period_ns,0.9009
wcj_top,power_mw,107.566
wcj_top,setup_slack_ns,0.075926
wcj_top,synth_cells,72140
wcj_top,timed_endpoints,154593
wcj_top,wire_length_um,1.19073e+06
