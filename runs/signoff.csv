name,figure,value
sassuolo_sd,bench_cycles,16241
sassuolo_sd,bench_lanes,3
sassuolo_sd,bench_radius_event_cycles,154
sassuolo_sd,bench_radius_window_left_cycles,314
sassuolo_sd,bench_steady_end_ns,19042.5
sassuolo_sd,bench_steady_start_ns,15202.5
sassuolo_sd,bench_symbols_per_kcycle,2250
sassuolo_sd,cell_area_um2,11759.6
sassuolo_sd,core_area_um2,24875.4
sassuolo_sd,die_area_um2,25738
sassuolo_sd,excepted_endpoints,2772
sassuolo_sd,exceptions,13
sassuolo_sd,hold_slack_ns,0.006192
sassuolo_sd,max_delays_ns,11.25
sassuolo_sd,period_ns,1.25
sassuolo_sd,power_mw,55.1724
sassuolo_sd,setup_slack_ns,0.022846
sassuolo_sd,symbols_per_kcycle_per_lane,750
sassuolo_sd,synth_cells,65745
sassuolo_sd,timed_endpoints,79343
sassuolo_sd,wire_length_um,548531
sassuolo_sd_4lane,bench_cycles,15181
sassuolo_sd_4lane,bench_lanes,4
sassuolo_sd_4lane,bench_radius_event_cycles,147
sassuolo_sd_4lane,bench_radius_window_left_cycles,307
sassuolo_sd_4lane,bench_steady_end_ns,17758.8
sassuolo_sd_4lane,bench_steady_start_ns,15198.8
sassuolo_sd_4lane,bench_symbols_per_kcycle,3000
sassuolo_sd_4lane,cell_area_um2,15363.2
sassuolo_sd_4lane,core_area_um2,31606.6
sassuolo_sd_4lane,die_area_um2,32577.9
sassuolo_sd_4lane,excepted_endpoints,2772
sassuolo_sd_4lane,exceptions,13
sassuolo_sd_4lane,hold_slack_ns,0.009224
sassuolo_sd_4lane,max_delays_ns,11.25
sassuolo_sd_4lane,period_ns,1.25
sassuolo_sd_4lane,power_mw,70.6889
sassuolo_sd_4lane,setup_slack_ns,0.028995
sassuolo_sd_4lane,symbols_per_kcycle_per_lane,750
sassuolo_sd_4lane,synth_cells,85694
sassuolo_sd_4lane,timed_endpoints,103173
sassuolo_sd_4lane,wire_length_um,719626
sassuolo_sd_4lane_out_stall,bench_cycles,15181
sassuolo_sd_4lane_out_stall,bench_lanes,4
sassuolo_sd_4lane_out_stall,bench_steady_end_ns,17758.8
sassuolo_sd_4lane_out_stall,bench_steady_start_ns,15198.8
sassuolo_sd_4lane_out_stall,bench_symbols_per_kcycle,3000
sassuolo_sd_4lane_out_stall,cell_area_um2,15325.4
sassuolo_sd_4lane_out_stall,core_area_um2,31606.6
sassuolo_sd_4lane_out_stall,die_area_um2,32577.9
sassuolo_sd_4lane_out_stall,excepted_endpoints,2128
sassuolo_sd_4lane_out_stall,exceptions,14
sassuolo_sd_4lane_out_stall,hold_slack_ns,0.006369
sassuolo_sd_4lane_out_stall,max_delays_ns,11.25
sassuolo_sd_4lane_out_stall,period_ns,1.25
sassuolo_sd_4lane_out_stall,power_mw,70.639
sassuolo_sd_4lane_out_stall,setup_slack_ns,0.018407
sassuolo_sd_4lane_out_stall,symbols_per_kcycle_per_lane,750
sassuolo_sd_4lane_out_stall,synth_cells,85694
sassuolo_sd_4lane_out_stall,timed_endpoints,82996
sassuolo_sd_4lane_out_stall,wire_length_um,721966
sassuolo_sd_out_stall,bench_cycles,16241
sassuolo_sd_out_stall,bench_lanes,3
sassuolo_sd_out_stall,bench_steady_end_ns,19042.5
sassuolo_sd_out_stall,bench_steady_start_ns,15202.5
sassuolo_sd_out_stall,bench_symbols_per_kcycle,2250
sassuolo_sd_out_stall,cell_area_um2,11748.8
sassuolo_sd_out_stall,core_area_um2,24875.4
sassuolo_sd_out_stall,die_area_um2,25738
sassuolo_sd_out_stall,excepted_endpoints,2128
sassuolo_sd_out_stall,exceptions,14
sassuolo_sd_out_stall,hold_slack_ns,0.008843
sassuolo_sd_out_stall,max_delays_ns,11.25
sassuolo_sd_out_stall,period_ns,1.25
sassuolo_sd_out_stall,power_mw,55.191
sassuolo_sd_out_stall,setup_slack_ns,0.023272
sassuolo_sd_out_stall,symbols_per_kcycle_per_lane,750
sassuolo_sd_out_stall,synth_cells,65745
sassuolo_sd_out_stall,timed_endpoints,63852
sassuolo_sd_out_stall,wire_length_um,547258
