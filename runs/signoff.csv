name,figure,value
fbwc_ingress,bench_allocator_spread_quads_per_cycle,2.33333
fbwc_ingress,bench_cycles,16682
fbwc_ingress,bench_max_open_bursts,16
fbwc_ingress,bench_resident_quads_per_cycle,4
fbwc_ingress,bench_resident_tiles_per_slice,24
fbwc_ingress,bench_resident_window_end_ns,7773
fbwc_ingress,bench_resident_window_start_ns,1773
fbwc_ingress,bench_tile_change_slice0_quads_per_cycle,0.948276
fbwc_ingress,bench_tile_change_slice1_quads_per_cycle,0.945946
fbwc_ingress,bench_tile_change_slice2_quads_per_cycle,0.945946
fbwc_ingress,bench_tile_change_slice3_quads_per_cycle,0.945813
fbwc_ingress,bench_uniform_quads_per_cycle,3.206
fbwc_ingress,bench_workload_end_ns,10658
fbwc_ingress,bench_workload_start_ns,2658
fbwc_ingress,cell_area_um2,10036.8
fbwc_ingress,core_area_um2,21502.5
fbwc_ingress,die_area_um2,22198.1
fbwc_ingress,excepted_endpoints,0
fbwc_ingress,exceptions,1
fbwc_ingress,hold_slack_ns,0.003028
fbwc_ingress,period_ns,1
fbwc_ingress,power_mw,99.5254
fbwc_ingress,setup_slack_ns,0.002534
fbwc_ingress,synth_cells,55523
fbwc_ingress,timed_endpoints,63799
fbwc_ingress,wire_length_um,597329
fbwc_ingress_b,bench_allocator_spread_quads_per_cycle,2.33333
fbwc_ingress_b,bench_cycles,16682
fbwc_ingress_b,bench_max_open_bursts,16
fbwc_ingress_b,bench_resident_quads_per_cycle,4
fbwc_ingress_b,bench_resident_tiles_per_slice,24
fbwc_ingress_b,bench_resident_window_end_ns,7773
fbwc_ingress_b,bench_resident_window_start_ns,1773
fbwc_ingress_b,bench_tile_change_slice0_quads_per_cycle,0.948276
fbwc_ingress_b,bench_tile_change_slice1_quads_per_cycle,0.945946
fbwc_ingress_b,bench_tile_change_slice2_quads_per_cycle,0.945946
fbwc_ingress_b,bench_tile_change_slice3_quads_per_cycle,0.945813
fbwc_ingress_b,bench_uniform_quads_per_cycle,3.206
fbwc_ingress_b,bench_workload_end_ns,10658
fbwc_ingress_b,bench_workload_start_ns,2658
fbwc_ingress_b,cell_area_um2,10048.8
fbwc_ingress_b,core_area_um2,21502.5
fbwc_ingress_b,die_area_um2,22198.1
fbwc_ingress_b,excepted_endpoints,0
fbwc_ingress_b,exceptions,1
fbwc_ingress_b,hold_slack_ns,0.001183
fbwc_ingress_b,period_ns,1
fbwc_ingress_b,power_mw,99.6039
fbwc_ingress_b,setup_slack_ns,-0.031651
fbwc_ingress_b,synth_cells,55611
fbwc_ingress_b,timed_endpoints,63816
fbwc_ingress_b,wire_length_um,601459
fbwc_slice,bench_allocator_spread_quads_per_cycle,2.33333
fbwc_slice,bench_cycles,16682
fbwc_slice,bench_max_open_bursts,16
fbwc_slice,bench_resident_quads_per_cycle,4
fbwc_slice,bench_resident_tiles_per_slice,24
fbwc_slice,bench_resident_window_end_ns,7773
fbwc_slice,bench_resident_window_start_ns,1773
fbwc_slice,bench_tile_change_slice0_quads_per_cycle,0.948276
fbwc_slice,bench_tile_change_slice1_quads_per_cycle,0.945946
fbwc_slice,bench_tile_change_slice2_quads_per_cycle,0.945946
fbwc_slice,bench_tile_change_slice3_quads_per_cycle,0.945813
fbwc_slice,bench_uniform_quads_per_cycle,3.206
fbwc_slice,bench_workload_end_ns,10658
fbwc_slice,bench_workload_start_ns,2658
fbwc_slice,cell_area_um2,3658.47
fbwc_slice,core_area_um2,11179.2
fbwc_slice,die_area_um2,11640.7
fbwc_slice,excepted_endpoints,0
fbwc_slice,exceptions,1
fbwc_slice,hold_slack_ns,0.000366
fbwc_slice,period_ns,1
fbwc_slice,power_mw,68.293
fbwc_slice,setup_slack_ns,0.008531
fbwc_slice,synth_cells,15641
fbwc_slice,timed_endpoints,34239
fbwc_slice,wire_length_um,208197
fbwc_top,bench_cycles,16692
fbwc_top,bench_max_open_bursts,16
fbwc_top,bench_resident_quads_per_cycle,4
fbwc_top,bench_resident_tiles_per_slice,24
fbwc_top,bench_resident_window_end_ns,7773
fbwc_top,bench_resident_window_start_ns,1773
fbwc_top,bench_tile_change_slice0_quads_per_cycle,0.948276
fbwc_top,bench_tile_change_slice1_quads_per_cycle,0.945946
fbwc_top,bench_tile_change_slice2_quads_per_cycle,0.948276
fbwc_top,bench_tile_change_slice3_quads_per_cycle,0.948276
fbwc_top,bench_uniform_quads_per_cycle,3.25362
fbwc_top,bench_workload_end_ns,10658
fbwc_top,bench_workload_start_ns,2658
fbwc_top,cell_area_um2,2861.92
fbwc_top,core_area_um2,93549
fbwc_top,die_area_um2,94902.5
fbwc_top,excepted_endpoints,9892
fbwc_top,exceptions,12
fbwc_top,hold_slack_ns,0.003502
fbwc_top,max_delays_ns,16
fbwc_top,period_ns,1
fbwc_top,power_mw,381.676
fbwc_top,setup_slack_ns,0.018968
fbwc_top,synth_cells,11128
fbwc_top,timed_endpoints,26986
fbwc_top,wire_length_um,373630
fbwc_top_b,bench_cycles,12037
fbwc_top_b,bench_max_open_bursts,16
fbwc_top_b,bench_resident_quads_per_cycle,4
fbwc_top_b,bench_resident_tiles_per_slice,24
fbwc_top_b,bench_resident_window_end_ns,3083
fbwc_top_b,bench_resident_window_start_ns,1083
fbwc_top_b,bench_tile_change_slice0_quads_per_cycle,0.948276
fbwc_top_b,bench_tile_change_slice1_quads_per_cycle,0.948276
fbwc_top_b,bench_tile_change_slice2_quads_per_cycle,0.945946
fbwc_top_b,bench_tile_change_slice3_quads_per_cycle,0.943627
fbwc_top_b,bench_uniform_quads_per_cycle,3.7786
fbwc_top_b,bench_workload_end_ns,4922
fbwc_top_b,bench_workload_start_ns,2754
fbwc_top_b,cell_area_um2,2817.59
fbwc_top_b,core_area_um2,93562.5
fbwc_top_b,die_area_um2,94916.1
fbwc_top_b,excepted_endpoints,368
fbwc_top_b,exceptions,10
fbwc_top_b,hold_slack_ns,0.002414
fbwc_top_b,max_delays_ns,6
fbwc_top_b,period_ns,1
fbwc_top_b,power_mw,373.9
fbwc_top_b,setup_slack_ns,0.00633
fbwc_top_b,synth_cells,11128
fbwc_top_b,timed_endpoints,22238
fbwc_top_b,wire_length_um,366447
