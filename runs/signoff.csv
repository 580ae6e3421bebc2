name,figure,value
rsmp_lane,bench_busy_end_ns,171763
rsmp_lane,bench_busy_start_ns,15305
rsmp_lane,bench_idle_end_ns,186758
rsmp_lane,bench_idle_start_ns,172508
rsmp_lane,bench_slips,6
rsmp_lane,bench_vectors,20855
rsmp_lane,bench_window_cycles,20861
rsmp_lane,cell_area_um2,302740
rsmp_lane,core_area_um2,837594
rsmp_lane,die_area_um2,858547
rsmp_lane,excepted_endpoints,72
rsmp_lane,exceptions,18
rsmp_lane,hold_slack_ns,0.087316
rsmp_lane,max_delays_ns,7.5
rsmp_lane,period_ns,7.5
rsmp_lane,power_mw,28.2593
rsmp_lane,setup_slack_ns,1.16056
rsmp_lane,synth_cells,15110
rsmp_lane,timed_endpoints,14106
rsmp_lane,wire_length_um,746498
rsmp_top,bench_busy_end_ns,171763
rsmp_top,bench_busy_start_ns,15305
rsmp_top,bench_idle_end_ns,186758
rsmp_top,bench_idle_start_ns,172508
rsmp_top,bench_slips,6
rsmp_top,bench_vectors,20855
rsmp_top,bench_window_cycles,20861
rsmp_top,cell_area_um2,186479
rsmp_top,core_area_um2,3.9496e+06
rsmp_top,die_area_um2,4.03804e+06
rsmp_top,excepted_endpoints,320
rsmp_top,exceptions,20
rsmp_top,hold_slack_ns,0.10707
rsmp_top,max_delays_ns,25
rsmp_top,period_ns,7.5
rsmp_top,power_mw,127.311
rsmp_top,setup_slack_ns,0.196631
rsmp_top,synth_cells,6729
rsmp_top,throughput_deficit,0
rsmp_top,timed_endpoints,11543
rsmp_top,wire_length_um,767091
