name,figure,value
pss_lane,bench_cycles_per_offset,6
pss_lane,cell_area_um2,3249.4
pss_lane,core_area_um2,7371.65
pss_lane,die_area_um2,10535
pss_lane,excepted_endpoints,48
pss_lane,exceptions,7
pss_lane,hold_slack_ns,0.009793
pss_lane,max_delays_ns,10.8888
pss_lane,period_ns,0.8888
pss_lane,power_mw,50.4802
pss_lane,setup_slack_ns,0.035146
pss_lane,synth_cells,17290
pss_lane,timed_endpoints,19758
pss_lane,wire_length_um,105546
pss_lane_b1,bench_cycles_per_offset,6
pss_lane_b1,cell_area_um2,3282.31
pss_lane_b1,core_area_um2,7371.65
pss_lane_b1,die_area_um2,10535
pss_lane_b1,excepted_endpoints,54
pss_lane_b1,exceptions,7
pss_lane_b1,hold_slack_ns,0.003887
pss_lane_b1,max_delays_ns,10.8888
pss_lane_b1,period_ns,0.8888
pss_lane_b1,power_mw,50.5239
pss_lane_b1,setup_slack_ns,0.030458
pss_lane_b1,synth_cells,17465
pss_lane_b1,timed_endpoints,19774
pss_lane_b1,wire_length_um,106443
pss_lane_eco,bench_cycles_per_offset,6
pss_lane_eco,cell_area_um2,3266.49
pss_lane_eco,core_area_um2,7371.65
pss_lane_eco,die_area_um2,10535
pss_lane_eco,excepted_endpoints,48
pss_lane_eco,exceptions,7
pss_lane_eco,hold_slack_ns,0.009793
pss_lane_eco,max_delays_ns,10.8888
pss_lane_eco,period_ns,0.8888
pss_lane_eco,power_mw,50.5948
pss_lane_eco,setup_slack_ns,0.035069
pss_lane_eco,synth_cells,17529
pss_lane_eco,timed_endpoints,19758
pss_lane_eco,wire_length_um,108612
pss_lane_fast,bench_cycles_per_offset,6
pss_lane_fast,cell_area_um2,3322.42
pss_lane_fast,core_area_um2,7371.65
pss_lane_fast,die_area_um2,10535
pss_lane_fast,excepted_endpoints,48
pss_lane_fast,exceptions,7
pss_lane_fast,hold_slack_ns,0.009789
pss_lane_fast,max_delays_ns,10.8
pss_lane_fast,period_ns,0.8
pss_lane_fast,power_mw,56.0094
pss_lane_fast,setup_slack_ns,0.022811
pss_lane_fast,synth_cells,17951
pss_lane_fast,timed_endpoints,19758
pss_lane_fast,wire_length_um,105861
pss_lane_revb,bench_cycles_per_offset,6
pss_lane_revb,cell_area_um2,3282.31
pss_lane_revb,core_area_um2,7371.65
pss_lane_revb,die_area_um2,10535
pss_lane_revb,excepted_endpoints,48
pss_lane_revb,exceptions,7
pss_lane_revb,hold_slack_ns,0.003793
pss_lane_revb,max_delays_ns,10.8888
pss_lane_revb,period_ns,0.8888
pss_lane_revb,power_mw,50.5203
pss_lane_revb,setup_slack_ns,0.030458
pss_lane_revb,synth_cells,17529
pss_lane_revb,timed_endpoints,19758
pss_lane_revb,wire_length_um,105115
pss_lane_revc,bench_cycles_per_offset,6
pss_lane_revc,cell_area_um2,3308.77
pss_lane_revc,cell_power_mw,8.00648
pss_lane_revc,core_area_um2,7371.65
pss_lane_revc,die_area_um2,10535
pss_lane_revc,excepted_endpoints,54
pss_lane_revc,exceptions,7
pss_lane_revc,hold_slack_ns,0.005648
pss_lane_revc,max_delays_ns,10.8888
pss_lane_revc,period_ns,0.8888
pss_lane_revc,power_mw,31.013
pss_lane_revc,setup_slack_ns,0.034956
pss_lane_revc,synth_cells,16947
pss_lane_revc,timed_endpoints,20736
pss_lane_revc,wire_length_um,105487
pss_top,bench_cycles_per_offset,6
pss_top,cell_area_um2,3561.43
pss_top,core_area_um2,108180
pss_top,die_area_um2,108641
pss_top,excepted_endpoints,356
pss_top,exceptions,20
pss_top,hold_slack_ns,0.00952
pss_top,max_delays_ns,0.8888
pss_top,period_ns,0.8888
pss_top,power_mw,203.388
pss_top,setup_slack_ns,0.038715
pss_top,synth_cells,15425
pss_top,timed_endpoints,22112
pss_top,wire_length_um,363450
pss_top_b1,bench_cycles_per_offset,6
pss_top_b1,cell_area_um2,3628.67
pss_top_b1,core_area_um2,108180
pss_top_b1,die_area_um2,108641
pss_top_b1,excepted_endpoints,356
pss_top_b1,exceptions,20
pss_top_b1,hold_slack_ns,0.010029
pss_top_b1,max_delays_ns,0.8888
pss_top_b1,period_ns,0.8888
pss_top_b1,power_mw,203.728
pss_top_b1,setup_slack_ns,0.027943
pss_top_b1,synth_cells,15428
pss_top_b1,timed_endpoints,22112
pss_top_b1,wire_length_um,373220
pss_top_eco,bench_cycles_per_offset,6
pss_top_eco,cell_area_um2,3561.43
pss_top_eco,core_area_um2,108180
pss_top_eco,die_area_um2,108641
pss_top_eco,excepted_endpoints,356
pss_top_eco,exceptions,20
pss_top_eco,hold_slack_ns,0.00952
pss_top_eco,max_delays_ns,0.8888
pss_top_eco,period_ns,0.8888
pss_top_eco,power_mw,203.388
pss_top_eco,setup_slack_ns,0.038715
pss_top_eco,synth_cells,15425
pss_top_eco,timed_endpoints,22112
pss_top_eco,wire_length_um,363450
pss_top_fast,bench_cycles_per_offset,6
pss_top_fast,cell_area_um2,3494.94
pss_top_fast,core_area_um2,108180
pss_top_fast,die_area_um2,108641
pss_top_fast,excepted_endpoints,356
pss_top_fast,exceptions,20
pss_top_fast,hold_slack_ns,0.009233
pss_top_fast,max_delays_ns,0.8
pss_top_fast,period_ns,0.8
pss_top_fast,power_mw,227.719
pss_top_fast,setup_slack_ns,0.04211
pss_top_fast,synth_cells,15389
pss_top_fast,timed_endpoints,22112
pss_top_fast,wire_length_um,362915
pss_top_revb,bench_cycles_per_offset,6
pss_top_revb,cell_area_um2,3628.67
pss_top_revb,core_area_um2,108180
pss_top_revb,die_area_um2,108641
pss_top_revb,excepted_endpoints,356
pss_top_revb,exceptions,20
pss_top_revb,hold_slack_ns,0.006564
pss_top_revb,max_delays_ns,0.8888
pss_top_revb,period_ns,0.8888
pss_top_revb,power_mw,203.723
pss_top_revb,setup_slack_ns,0.028787
pss_top_revb,synth_cells,15425
pss_top_revb,timed_endpoints,22112
pss_top_revb,wire_length_um,367785
pss_top_revc,bench_cycles_per_offset,6
pss_top_revc,cell_area_um2,3703.99
pss_top_revc,cell_power_mw,3.05599
pss_top_revc,core_area_um2,108180
pss_top_revc,die_area_um2,108641
pss_top_revc,excepted_endpoints,356
pss_top_revc,exceptions,20
pss_top_revc,hold_slack_ns,0.009729
pss_top_revc,max_delays_ns,0.8888
pss_top_revc,period_ns,0.8888
pss_top_revc,power_mw,195.856
pss_top_revc,setup_slack_ns,0.031652
pss_top_revc,synth_cells,15197
pss_top_revc,timed_endpoints,22098
pss_top_revc,wire_length_um,368526
