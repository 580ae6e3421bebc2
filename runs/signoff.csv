name,figure,value
rsmp_lane,bench_busy_end_ns,152686
rsmp_lane,bench_busy_start_ns,13606
rsmp_lane,bench_idle_end_ns,166016
rsmp_lane,bench_idle_start_ns,153349
rsmp_lane,bench_slips,6
rsmp_lane,bench_vectors,20855
rsmp_lane,bench_window_cycles,20861
rsmp_lane,cell_area_um2,306530
rsmp_lane,core_area_um2,837594
rsmp_lane,die_area_um2,858547
rsmp_lane,excepted_endpoints,76
rsmp_lane,exceptions,20
rsmp_lane,hold_slack_ns,0.09291
rsmp_lane,max_delays_ns,6.667
rsmp_lane,period_ns,6.667
rsmp_lane,power_mw,31.7125
rsmp_lane,setup_slack_ns,0.494162
rsmp_lane,synth_cells,15263
rsmp_lane,timed_endpoints,14106
rsmp_lane,wire_length_um,744706
rsmp_top,bench_busy_end_ns,152686
rsmp_top,bench_busy_start_ns,13606
rsmp_top,bench_idle_end_ns,166016
rsmp_top,bench_idle_start_ns,153349
rsmp_top,bench_slips,6
rsmp_top,bench_vectors,20855
rsmp_top,bench_window_cycles,20861
rsmp_top,cell_area_um2,188088
rsmp_top,core_area_um2,3.9496e+06
rsmp_top,die_area_um2,4.03804e+06
rsmp_top,excepted_endpoints,322
rsmp_top,exceptions,22
rsmp_top,hold_slack_ns,0.044484
rsmp_top,max_delays_ns,23.334
rsmp_top,period_ns,6.667
rsmp_top,power_mw,143.336
rsmp_top,setup_slack_ns,0.759817
rsmp_top,synth_cells,6840
rsmp_top,throughput_deficit,0
rsmp_top,timed_endpoints,11345
rsmp_top,wire_length_um,839942
