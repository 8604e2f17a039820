name,figure,value
ifp_partition,bench_cycles,275287
ifp_partition,bench_frames_per_s,505
ifp_partition,bench_merge_port_occupancy_pct,25.5
ifp_partition,bench_scene_end_ns,2.30377e+06
ifp_partition,bench_scene_start_ns,186262
ifp_partition,cell_area_um2,448815
ifp_partition,core_area_um2,1.17597e+06
ifp_partition,die_area_um2,1.19513e+06
ifp_partition,excepted_endpoints,0
ifp_partition,exceptions,4
ifp_partition,hold_slack_ns,0.099756
ifp_partition,period_ns,7.692
ifp_partition,power_mw,16.8418
ifp_partition,setup_slack_ns,0.626072
ifp_partition,synth_cells,21315
ifp_partition,timed_endpoints,15014
ifp_partition,wire_length_um,1.31044e+06
ifp_partition_140,bench_cycles,275287
ifp_partition_140,bench_frames_per_s,505
ifp_partition_140,bench_merge_port_occupancy_pct,25.5
ifp_partition_140,bench_scene_end_ns,2.15236e+06
ifp_partition_140,bench_scene_start_ns,186263
ifp_partition_140,cell_area_um2,448815
ifp_partition_140,core_area_um2,1.17597e+06
ifp_partition_140,die_area_um2,1.19513e+06
ifp_partition_140,excepted_endpoints,0
ifp_partition_140,exceptions,4
ifp_partition_140,hold_slack_ns,0.099756
ifp_partition_140,period_ns,7.142
ifp_partition_140,power_mw,18.0271
ifp_partition_140,setup_slack_ns,0.092072
ifp_partition_140,synth_cells,21315
ifp_partition_140,timed_endpoints,15014
ifp_partition_140,wire_length_um,1.31044e+06
ifp_top,bench_cycles,275287
ifp_top,bench_frames_per_s,505
ifp_top,bench_merge_port_occupancy_pct,25.5
ifp_top,bench_scene_end_ns,2.30377e+06
ifp_top,bench_scene_start_ns,186262
ifp_top,cell_area_um2,300974
ifp_top,core_area_um2,6.21904e+06
ifp_top,die_area_um2,6.24179e+06
ifp_top,excepted_endpoints,846
ifp_top,exceptions,18
ifp_top,hold_slack_ns,0.059595
ifp_top,max_delays_ns,57.692
ifp_top,period_ns,7.692
ifp_top,power_mw,85.413
ifp_top,setup_slack_ns,0.603253
ifp_top,synth_cells,8220
ifp_top,timed_endpoints,14205
ifp_top,wire_length_um,2.31454e+06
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
ifp_top_140,bench_cycles,275287
ifp_top_140,bench_frames_per_s,505
ifp_top_140,bench_merge_port_occupancy_pct,25.5
ifp_top_140,bench_scene_end_ns,2.15236e+06
ifp_top_140,bench_scene_start_ns,186263
ifp_top_140,cell_area_um2,300974
ifp_top_140,core_area_um2,6.21904e+06
ifp_top_140,die_area_um2,6.24179e+06
ifp_top_140,excepted_endpoints,846
ifp_top_140,exceptions,18
ifp_top_140,hold_slack_ns,0.059595
ifp_top_140,max_delays_ns,57.142
ifp_top_140,period_ns,7.142
ifp_top_140,power_mw,91
ifp_top_140,rows_per_s,543.911
ifp_top_140,setup_slack_ns,0.069253
ifp_top_140,synth_cells,8220
ifp_top_140,timed_endpoints,14205
ifp_top_140,wire_length_um,2.31454e+06
ifp_top_2x2,bench_cycles,275287
ifp_top_2x2,bench_frames_per_s,505
ifp_top_2x2,bench_merge_port_occupancy_pct,25.5
ifp_top_2x2,bench_scene_end_ns,2.30377e+06
ifp_top_2x2,bench_scene_start_ns,186262
ifp_top_2x2,cell_area_um2,287488
ifp_top_2x2,core_area_um2,633516
ifp_top_2x2,die_area_um2,5.55431e+06
ifp_top_2x2,excepted_endpoints,846
ifp_top_2x2,exceptions,18
ifp_top_2x2,hold_slack_ns,0.066488
ifp_top_2x2,max_delays_ns,57.692
ifp_top_2x2,period_ns,7.692
ifp_top_2x2,power_mw,84.2676
ifp_top_2x2,setup_slack_ns,0.694107
ifp_top_2x2,synth_cells,8220
ifp_top_2x2,timed_endpoints,14205
ifp_top_2x2,wire_length_um,1.84044e+06
ifp_top_2x2_140,bench_cycles,275287
ifp_top_2x2_140,bench_frames_per_s,505
ifp_top_2x2_140,bench_merge_port_occupancy_pct,25.5
ifp_top_2x2_140,bench_scene_end_ns,2.15236e+06
ifp_top_2x2_140,bench_scene_start_ns,186263
ifp_top_2x2_140,cell_area_um2,287488
ifp_top_2x2_140,core_area_um2,633516
ifp_top_2x2_140,die_area_um2,5.55431e+06
ifp_top_2x2_140,excepted_endpoints,846
ifp_top_2x2_140,exceptions,18
ifp_top_2x2_140,hold_slack_ns,0.066488
ifp_top_2x2_140,max_delays_ns,57.142
ifp_top_2x2_140,period_ns,7.142
ifp_top_2x2_140,power_mw,89.8571
ifp_top_2x2_140,rows_per_s,543.911
ifp_top_2x2_140,setup_slack_ns,0.160108
ifp_top_2x2_140,synth_cells,8220
ifp_top_2x2_140,timed_endpoints,14205
ifp_top_2x2_140,wire_length_um,1.84044e+06
