name,figure,value
rxdm,bench_fc_to_payload_cycles,1
rxdm,bench_symbol_lane_cycles,2047
rxdm,cell_area_um2,707801
rxdm,core_area_um2,3.35263e+06
rxdm,die_area_um2,3.43284e+06
rxdm,excepted_endpoints,2382
rxdm,exceptions,16
rxdm,hold_slack_ns,0.09065
rxdm,max_delays_ns,8.5
rxdm,period_ns,8.51
rxdm,power_mw,29.5691
rxdm,setup_slack_ns,0.956923
rxdm,synth_cells,30576
rxdm,timed_endpoints,28032
rxdm,wire_length_um,2.31139e+06
rxdm_1lane,bench_fc_to_payload_cycles,1
rxdm_1lane,bench_symbol_lane_cycles,2047
rxdm_1lane,cell_area_um2,727872
rxdm_1lane,core_area_um2,3.35263e+06
rxdm_1lane,die_area_um2,3.43284e+06
rxdm_1lane,excepted_endpoints,2410
rxdm_1lane,exceptions,16
rxdm_1lane,hold_slack_ns,0.082606
rxdm_1lane,max_delays_ns,8.5
rxdm_1lane,period_ns,8.51
rxdm_1lane,power_mw,30.5127
rxdm_1lane,setup_slack_ns,0.802393
rxdm_1lane,synth_cells,30651
rxdm_1lane,timed_endpoints,28116
rxdm_1lane,wire_length_um,2.30883e+06
rxdm_2lane,bench_fc_to_payload_cycles,1
rxdm_2lane,bench_symbol_cycles,1024
rxdm_2lane,cell_area_um2,901969
rxdm_2lane,core_area_um2,3.75642e+06
rxdm_2lane,die_area_um2,3.84129e+06
rxdm_2lane,excepted_endpoints,2438
rxdm_2lane,exceptions,16
rxdm_2lane,hold_slack_ns,0.082326
rxdm_2lane,max_delays_ns,8.5
rxdm_2lane,period_ns,8.51
rxdm_2lane,power_mw,29.571
rxdm_2lane,setup_slack_ns,0.732683
rxdm_2lane,synth_cells,41317
rxdm_2lane,timed_endpoints,32172
rxdm_2lane,wire_length_um,2.96772e+06
rxdm_2lane_fast,bench_fc_to_payload_cycles,1
rxdm_2lane_fast,bench_full_end_ns,267432
rxdm_2lane_fast,bench_full_start_ns,93612
rxdm_2lane_fast,bench_idle_end_ns,134592
rxdm_2lane_fast,bench_idle_start_ns,75403
rxdm_2lane_fast,bench_maps_end_ns,93548
rxdm_2lane_fast,bench_maps_start_ns,208
rxdm_2lane_fast,bench_symbol_cycles,1024
rxdm_2lane_fast,cell_area_um2,894503
rxdm_2lane_fast,core_area_um2,3.75642e+06
rxdm_2lane_fast,die_area_um2,3.84129e+06
rxdm_2lane_fast,excepted_endpoints,2444
rxdm_2lane_fast,exceptions,16
rxdm_2lane_fast,hold_slack_ns,0.070677
rxdm_2lane_fast,max_delays_ns,7.5
rxdm_2lane_fast,period_ns,7.5
rxdm_2lane_fast,power_mw,20.1387
rxdm_2lane_fast,setup_slack_ns,0.385517
rxdm_2lane_fast,synth_cells,40448
rxdm_2lane_fast,timed_endpoints,32236
rxdm_2lane_fast,wire_length_um,2.9127e+06
rxdm_2lane_power,bench_fc_to_payload_cycles,1
rxdm_2lane_power,bench_full_end_ns,301046
rxdm_2lane_power,bench_full_start_ns,103895
rxdm_2lane_power,bench_idle_end_ns,147806
rxdm_2lane_power,bench_idle_start_ns,80647
rxdm_2lane_power,bench_maps_end_ns,103828
rxdm_2lane_power,bench_maps_start_ns,228
rxdm_2lane_power,bench_symbol_cycles,1024
rxdm_2lane_power,cell_area_um2,901173
rxdm_2lane_power,core_area_um2,3.75642e+06
rxdm_2lane_power,die_area_um2,3.84129e+06
rxdm_2lane_power,excepted_endpoints,2444
rxdm_2lane_power,exceptions,16
rxdm_2lane_power,hold_slack_ns,0.090075
rxdm_2lane_power,max_delays_ns,8.5
rxdm_2lane_power,period_ns,8.51
rxdm_2lane_power,power_mw,17.6821
rxdm_2lane_power,setup_slack_ns,1.03504
rxdm_2lane_power,synth_cells,40197
rxdm_2lane_power,timed_endpoints,32236
rxdm_2lane_power,wire_length_um,3.00985e+06
rxdm_2lane_revb,bench_fc_to_payload_cycles,1
rxdm_2lane_revb,bench_symbol_cycles,1024
rxdm_2lane_revb,cell_area_um2,909336
rxdm_2lane_revb,core_area_um2,3.35479e+06
rxdm_2lane_revb,die_area_um2,3.4343e+06
rxdm_2lane_revb,excepted_endpoints,2438
rxdm_2lane_revb,exceptions,16
rxdm_2lane_revb,hold_slack_ns,0.078837
rxdm_2lane_revb,max_delays_ns,8.5
rxdm_2lane_revb,period_ns,8.51
rxdm_2lane_revb,power_mw,29.8082
rxdm_2lane_revb,setup_slack_ns,0.938127
rxdm_2lane_revb,synth_cells,41317
rxdm_2lane_revb,timed_endpoints,32172
rxdm_2lane_revb,wire_length_um,3.00164e+06
rxdm_2lane_revb_fast,bench_fc_to_payload_cycles,1
rxdm_2lane_revb_fast,bench_full_end_ns,267432
rxdm_2lane_revb_fast,bench_full_start_ns,93612
rxdm_2lane_revb_fast,bench_idle_end_ns,134592
rxdm_2lane_revb_fast,bench_idle_start_ns,75403
rxdm_2lane_revb_fast,bench_maps_end_ns,93548
rxdm_2lane_revb_fast,bench_maps_start_ns,208
rxdm_2lane_revb_fast,bench_symbol_cycles,1024
rxdm_2lane_revb_fast,cell_area_um2,900670
rxdm_2lane_revb_fast,core_area_um2,3.35479e+06
rxdm_2lane_revb_fast,die_area_um2,3.4343e+06
rxdm_2lane_revb_fast,excepted_endpoints,2444
rxdm_2lane_revb_fast,exceptions,16
rxdm_2lane_revb_fast,hold_slack_ns,0.076279
rxdm_2lane_revb_fast,max_delays_ns,7.5
rxdm_2lane_revb_fast,period_ns,7.5
rxdm_2lane_revb_fast,power_mw,20.346
rxdm_2lane_revb_fast,setup_slack_ns,0.368594
rxdm_2lane_revb_fast,synth_cells,40448
rxdm_2lane_revb_fast,timed_endpoints,32236
rxdm_2lane_revb_fast,wire_length_um,2.94534e+06
rxdm_2lane_revb_power,bench_fc_to_payload_cycles,1
rxdm_2lane_revb_power,bench_full_end_ns,301046
rxdm_2lane_revb_power,bench_full_start_ns,103895
rxdm_2lane_revb_power,bench_idle_end_ns,147806
rxdm_2lane_revb_power,bench_idle_start_ns,80647
rxdm_2lane_revb_power,bench_maps_end_ns,103828
rxdm_2lane_revb_power,bench_maps_start_ns,228
rxdm_2lane_revb_power,bench_symbol_cycles,1024
rxdm_2lane_revb_power,cell_area_um2,899064
rxdm_2lane_revb_power,core_area_um2,3.35479e+06
rxdm_2lane_revb_power,die_area_um2,3.4343e+06
rxdm_2lane_revb_power,excepted_endpoints,2444
rxdm_2lane_revb_power,exceptions,16
rxdm_2lane_revb_power,hold_slack_ns,0.086797
rxdm_2lane_revb_power,max_delays_ns,8.5
rxdm_2lane_revb_power,period_ns,8.51
rxdm_2lane_revb_power,power_mw,17.6867
rxdm_2lane_revb_power,setup_slack_ns,1.15937
rxdm_2lane_revb_power,synth_cells,40197
rxdm_2lane_revb_power,timed_endpoints,32236
rxdm_2lane_revb_power,wire_length_um,2.96294e+06
rxdm_eco1,bench_fc_to_payload_cycles,1
rxdm_eco1,bench_symbol_lane_cycles,2047
rxdm_eco1,cell_area_um2,709118
rxdm_eco1,core_area_um2,3.35263e+06
rxdm_eco1,die_area_um2,3.43284e+06
rxdm_eco1,excepted_endpoints,2406
rxdm_eco1,exceptions,16
rxdm_eco1,hold_slack_ns,0.09916
rxdm_eco1,max_delays_ns,8.5
rxdm_eco1,period_ns,8.51
rxdm_eco1,power_mw,29.6607
rxdm_eco1,setup_slack_ns,0.957549
rxdm_eco1,synth_cells,30566
rxdm_eco1,timed_endpoints,28104
rxdm_eco1,wire_length_um,2.32619e+06
rxdm_metal1,bench_fc_to_payload_cycles,1
rxdm_metal1,bench_symbol_lane_cycles,2047
rxdm_metal1,cell_area_um2,717822
rxdm_metal1,core_area_um2,3.35263e+06
rxdm_metal1,die_area_um2,3.43284e+06
rxdm_metal1,excepted_endpoints,2408
rxdm_metal1,exceptions,16
rxdm_metal1,hold_slack_ns,0.09983
rxdm_metal1,max_delays_ns,8.5
rxdm_metal1,period_ns,8.51
rxdm_metal1,power_mw,29.6747
rxdm_metal1,setup_slack_ns,0.944823
rxdm_metal1,synth_cells,30671
rxdm_metal1,timed_endpoints,28110
rxdm_metal1,wire_length_um,2.34453e+06
rxdm_revb,bench_fc_to_payload_cycles,1
rxdm_revb,bench_symbol_lane_cycles,2047
rxdm_revb,cell_area_um2,713366
rxdm_revb,core_area_um2,2.99414e+06
rxdm_revb,die_area_um2,3.06928e+06
rxdm_revb,excepted_endpoints,2382
rxdm_revb,exceptions,16
rxdm_revb,hold_slack_ns,0.073617
rxdm_revb,max_delays_ns,8.5
rxdm_revb,period_ns,8.51
rxdm_revb,power_mw,29.6803
rxdm_revb,setup_slack_ns,0.774969
rxdm_revb,synth_cells,30576
rxdm_revb,timed_endpoints,28032
rxdm_revb,wire_length_um,2.26767e+06
rxdm_revb_1lane,bench_fc_to_payload_cycles,1
rxdm_revb_1lane,bench_symbol_lane_cycles,2047
rxdm_revb_1lane,cell_area_um2,716683
rxdm_revb_1lane,core_area_um2,2.99414e+06
rxdm_revb_1lane,die_area_um2,3.06928e+06
rxdm_revb_1lane,excepted_endpoints,2410
rxdm_revb_1lane,exceptions,16
rxdm_revb_1lane,hold_slack_ns,0.079479
rxdm_revb_1lane,max_delays_ns,8.5
rxdm_revb_1lane,period_ns,8.51
rxdm_revb_1lane,power_mw,29.0671
rxdm_revb_1lane,setup_slack_ns,0.801192
rxdm_revb_1lane,synth_cells,30651
rxdm_revb_1lane,timed_endpoints,28116
rxdm_revb_1lane,wire_length_um,2.21439e+06
rxdm_revb_eco1,bench_fc_to_payload_cycles,1
rxdm_revb_eco1,bench_symbol_lane_cycles,2047
rxdm_revb_eco1,cell_area_um2,714888
rxdm_revb_eco1,core_area_um2,2.99414e+06
rxdm_revb_eco1,die_area_um2,3.06928e+06
rxdm_revb_eco1,excepted_endpoints,2406
rxdm_revb_eco1,exceptions,16
rxdm_revb_eco1,hold_slack_ns,0.100918
rxdm_revb_eco1,max_delays_ns,8.5
rxdm_revb_eco1,period_ns,8.51
rxdm_revb_eco1,power_mw,29.7728
rxdm_revb_eco1,setup_slack_ns,0.706208
rxdm_revb_eco1,synth_cells,30566
rxdm_revb_eco1,timed_endpoints,28104
rxdm_revb_eco1,wire_length_um,2.28448e+06
rxdm_revb_metal1,bench_fc_to_payload_cycles,1
rxdm_revb_metal1,bench_symbol_lane_cycles,2047
rxdm_revb_metal1,cell_area_um2,722699
rxdm_revb_metal1,core_area_um2,2.99414e+06
rxdm_revb_metal1,die_area_um2,3.06928e+06
rxdm_revb_metal1,excepted_endpoints,2408
rxdm_revb_metal1,exceptions,16
rxdm_revb_metal1,hold_slack_ns,0.100821
rxdm_revb_metal1,max_delays_ns,8.5
rxdm_revb_metal1,period_ns,8.51
rxdm_revb_metal1,power_mw,29.786
rxdm_revb_metal1,setup_slack_ns,0.328964
rxdm_revb_metal1,synth_cells,30671
rxdm_revb_metal1,timed_endpoints,28110
rxdm_revb_metal1,wire_length_um,2.29949e+06
rxdm_revb_spare,bench_fc_to_payload_cycles,1
rxdm_revb_spare,bench_symbol_lane_cycles,2047
rxdm_revb_spare,cell_area_um2,722699
rxdm_revb_spare,core_area_um2,2.99414e+06
rxdm_revb_spare,die_area_um2,3.06928e+06
rxdm_revb_spare,excepted_endpoints,2406
rxdm_revb_spare,exceptions,16
rxdm_revb_spare,hold_slack_ns,0.100925
rxdm_revb_spare,max_delays_ns,8.5
rxdm_revb_spare,period_ns,8.51
rxdm_revb_spare,power_mw,29.7762
rxdm_revb_spare,setup_slack_ns,0.696745
rxdm_revb_spare,synth_cells,30566
rxdm_revb_spare,timed_endpoints,28104
rxdm_revb_spare,wire_length_um,2.29137e+06
rxdm_spare,bench_fc_to_payload_cycles,1
rxdm_spare,bench_symbol_lane_cycles,2047
rxdm_spare,cell_area_um2,717822
rxdm_spare,core_area_um2,3.35263e+06
rxdm_spare,die_area_um2,3.43284e+06
rxdm_spare,excepted_endpoints,2406
rxdm_spare,exceptions,16
rxdm_spare,hold_slack_ns,0.099255
rxdm_spare,max_delays_ns,8.5
rxdm_spare,period_ns,8.51
rxdm_spare,power_mw,29.6634
rxdm_spare,setup_slack_ns,0.957548
rxdm_spare,synth_cells,30566
rxdm_spare,timed_endpoints,28104
rxdm_spare,wire_length_um,2.33296e+06
