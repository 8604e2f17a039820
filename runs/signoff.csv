name,figure,value
ifp_partition,bench_cycles,275287
ifp_partition,bench_frames_per_s,505
ifp_partition,bench_merge_port_occupancy_pct,25.5
ifp_partition,bench_scene_end_ns,2.30377e+06
ifp_partition,bench_scene_start_ns,186262
ifp_partition,cell_area_um2,447411
ifp_partition,core_area_um2,1.18669e+06
ifp_partition,die_area_um2,1.20596e+06
ifp_partition,excepted_endpoints,0
ifp_partition,exceptions,4
ifp_partition,hold_slack_ns,0.093024
ifp_partition,period_ns,7.692
ifp_partition,power_mw,20.6903
ifp_partition,setup_slack_ns,0.366934
ifp_partition,synth_cells,21947
ifp_partition,timed_endpoints,14642
ifp_partition,wire_length_um,1.2941e+06
ifp_top,bench_cycles,275287
ifp_top,bench_frames_per_s,505
ifp_top,bench_merge_port_occupancy_pct,25.5
ifp_top,bench_scene_end_ns,2.30377e+06
ifp_top,bench_scene_start_ns,186262
ifp_top,cell_area_um2,299512
ifp_top,core_area_um2,6.21904e+06
ifp_top,die_area_um2,6.24179e+06
ifp_top,excepted_endpoints,840
ifp_top,exceptions,20
ifp_top,hold_slack_ns,0.060844
ifp_top,max_delays_ns,57.692
ifp_top,period_ns,7.692
ifp_top,power_mw,103.949
ifp_top,setup_slack_ns,0.66154
ifp_top,synth_cells,8101
ifp_top,timed_endpoints,14174
ifp_top,wire_length_um,2.46387e+06
ifp_top-eco,bench_cycles,275287
ifp_top-eco,bench_frames_per_s,505
ifp_top-eco,bench_merge_port_occupancy_pct,25.5
ifp_top-eco,bench_scene_end_ns,2.30377e+06
ifp_top-eco,bench_scene_start_ns,186262
ifp_top-eco,cell_area_um2,299512
ifp_top-eco,core_area_um2,6.21904e+06
ifp_top-eco,die_area_um2,6.24179e+06
ifp_top-eco,excepted_endpoints,844
ifp_top-eco,exceptions,24
ifp_top-eco,hold_slack_ns,0.061403
ifp_top-eco,max_delays_ns,57.692
ifp_top-eco,period_ns,7.692
ifp_top-eco,power_mw,104.014
ifp_top-eco,setup_slack_ns,0.526228
ifp_top-eco,synth_cells,8328
ifp_top-eco,timed_endpoints,14180
ifp_top-eco,wire_length_um,2.49605e+06
