name,figure,value
lttpr,bench_cold_fifo_peak_words,28
lttpr,bench_full_symbols_per_kcycle,1000
lttpr,bench_symbols_per_kcycle,762
lttpr,bench_window_end_ns,12040
lttpr,bench_window_start_ns,748
lttpr,cell_area_um2,1818.13
lttpr,core_area_um2,21444.7
lttpr,die_area_um2,21444.7
lttpr,excepted_endpoints,4163
lttpr,exceptions,17
lttpr,hold_slack_ns,0.010901
lttpr,max_delays_ns,4.704
lttpr,period_ns,0.941
lttpr,power_mw,33.115
lttpr,setup_slack_ns,0.026983
lttpr,synth_cells,7425
lttpr,timed_endpoints,11640
lttpr,wire_length_um,101758
lttpr_eco,bench_cold_fifo_peak_words,28
lttpr_eco,bench_full_symbols_per_kcycle,1000
lttpr_eco,bench_symbols_per_kcycle,762
lttpr_eco,bench_window_end_ns,12040
lttpr_eco,bench_window_start_ns,748
lttpr_eco,cell_area_um2,1824.83
lttpr_eco,core_area_um2,21444.7
lttpr_eco,die_area_um2,21444.7
lttpr_eco,excepted_endpoints,4231
lttpr_eco,exceptions,21
lttpr_eco,hold_slack_ns,0.010896
lttpr_eco,max_delays_ns,7.173
lttpr_eco,period_ns,0.941
lttpr_eco,power_mw,33.1462
lttpr_eco,setup_slack_ns,0.026983
lttpr_eco,synth_cells,7547
lttpr_eco,timed_endpoints,11628
lttpr_eco,wire_length_um,102081
lttpr_lane,bench_cold_fifo_peak_words,28
lttpr_lane,bench_full_symbols_per_kcycle,1000
lttpr_lane,bench_symbols_per_kcycle,762
lttpr_lane,bench_window_end_ns,12040
lttpr_lane,bench_window_start_ns,748
lttpr_lane,cell_area_um2,2113.68
lttpr_lane,core_area_um2,3312.01
lttpr_lane,die_area_um2,3312.01
lttpr_lane,excepted_endpoints,844
lttpr_lane,exceptions,17
lttpr_lane,hold_slack_ns,0.013577
lttpr_lane,max_delays_ns,3.082
lttpr_lane,period_ns,0.941
lttpr_lane,power_mw,3.06826
lttpr_lane,setup_slack_ns,0.076451
lttpr_lane,synth_cells,8633
lttpr_lane,timed_endpoints,14384
lttpr_lane,wire_length_um,50135.8
lttpr_lane_eco,bench_cold_fifo_peak_words,28
lttpr_lane_eco,bench_full_symbols_per_kcycle,1000
lttpr_lane_eco,bench_symbols_per_kcycle,762
lttpr_lane_eco,bench_window_end_ns,12040
lttpr_lane_eco,bench_window_start_ns,748
lttpr_lane_eco,cell_area_um2,2115.11
lttpr_lane_eco,core_area_um2,3312.01
lttpr_lane_eco,die_area_um2,3312.01
lttpr_lane_eco,excepted_endpoints,850
lttpr_lane_eco,exceptions,19
lttpr_lane_eco,hold_slack_ns,0.013577
lttpr_lane_eco,max_delays_ns,3.082
lttpr_lane_eco,period_ns,0.941
lttpr_lane_eco,power_mw,3.07393
lttpr_lane_eco,setup_slack_ns,0.076561
lttpr_lane_eco,synth_cells,8698
lttpr_lane_eco,timed_endpoints,14378
lttpr_lane_eco,wire_length_um,50374.3
lttpr_lane_power,bench_cold_fifo_peak_words,28
lttpr_lane_power,bench_full_symbols_per_kcycle,1000
lttpr_lane_power,bench_symbols_per_kcycle,762
lttpr_lane_power,bench_window_end_ns,12040
lttpr_lane_power,bench_window_start_ns,748
lttpr_lane_power,cell_area_um2,2149.47
lttpr_lane_power,core_area_um2,3312.01
lttpr_lane_power,die_area_um2,3312.01
lttpr_lane_power,excepted_endpoints,862
lttpr_lane_power,exceptions,19
lttpr_lane_power,hold_slack_ns,0.013376
lttpr_lane_power,max_delays_ns,3.082
lttpr_lane_power,period_ns,0.941
lttpr_lane_power,power_mw,2.76426
lttpr_lane_power,setup_slack_ns,0.010621
lttpr_lane_power,synth_cells,9072
lttpr_lane_power,timed_endpoints,14452
lttpr_lane_power,wire_length_um,51738.9
lttpr_lane_repair,bench_cold_fifo_peak_words,24
lttpr_lane_repair,bench_full_symbols_per_kcycle,1000
lttpr_lane_repair,bench_symbols_per_kcycle,762
lttpr_lane_repair,bench_window_end_ns,12028
lttpr_lane_repair,bench_window_start_ns,737
lttpr_lane_repair,cell_area_um2,2196.39
lttpr_lane_repair,core_area_um2,3312.01
lttpr_lane_repair,die_area_um2,3312.01
lttpr_lane_repair,excepted_endpoints,852
lttpr_lane_repair,exceptions,19
lttpr_lane_repair,hold_slack_ns,0.011965
lttpr_lane_repair,max_delays_ns,3.082
lttpr_lane_repair,period_ns,0.941
lttpr_lane_repair,power_mw,2.75659
lttpr_lane_repair,setup_slack_ns,0.0858
lttpr_lane_repair,synth_cells,9032
lttpr_lane_repair,timed_endpoints,14486
lttpr_lane_repair,wire_length_um,52624.2
lttpr_lane_spare,bench_cold_fifo_peak_words,28
lttpr_lane_spare,bench_full_symbols_per_kcycle,1000
lttpr_lane_spare,bench_symbols_per_kcycle,762
lttpr_lane_spare,bench_window_end_ns,12040
lttpr_lane_spare,bench_window_start_ns,748
lttpr_lane_spare,cell_area_um2,2176.97
lttpr_lane_spare,core_area_um2,3312.01
lttpr_lane_spare,die_area_um2,3312.01
lttpr_lane_spare,excepted_endpoints,862
lttpr_lane_spare,exceptions,19
lttpr_lane_spare,hold_slack_ns,0.011105
lttpr_lane_spare,max_delays_ns,3.082
lttpr_lane_spare,period_ns,0.941
lttpr_lane_spare,power_mw,2.73852
lttpr_lane_spare,setup_slack_ns,0.062464
lttpr_lane_spare,synth_cells,8908
lttpr_lane_spare,timed_endpoints,14452
lttpr_lane_spare,wire_length_um,52471.5
lttpr_power,bench_cold_fifo_peak_words,28
lttpr_power,bench_full_symbols_per_kcycle,1000
lttpr_power,bench_symbols_per_kcycle,762
lttpr_power,bench_window_end_ns,12040
lttpr_power,bench_window_start_ns,748
lttpr_power,cell_area_um2,1991.67
lttpr_power,core_area_um2,21444.7
lttpr_power,die_area_um2,21444.7
lttpr_power,excepted_endpoints,4511
lttpr_power,exceptions,22
lttpr_power,hold_slack_ns,0.003
lttpr_power,max_delays_ns,9.014
lttpr_power,own_cells_power_mw,2.94433
lttpr_power,period_ns,0.941
lttpr_power,power_mw,23.7383
lttpr_power,setup_slack_ns,0.014364
lttpr_power,synth_cells,8899
lttpr_power,timed_endpoints,11756
lttpr_power,wire_length_um,114539
lttpr_repair,bench_cold_fifo_peak_words,24
lttpr_repair,bench_full_symbols_per_kcycle,1000
lttpr_repair,bench_symbols_per_kcycle,762
lttpr_repair,bench_window_end_ns,12028
lttpr_repair,bench_window_start_ns,737
lttpr_repair,cell_area_um2,2240.35
lttpr_repair,core_area_um2,21444.7
lttpr_repair,die_area_um2,21444.7
lttpr_repair,excepted_endpoints,4839
lttpr_repair,exceptions,22
lttpr_repair,hold_slack_ns,0.011896
lttpr_repair,max_delays_ns,9.014
lttpr_repair,own_cells_power_mw,3.45016
lttpr_repair,period_ns,0.941
lttpr_repair,power_mw,24.2226
lttpr_repair,setup_slack_ns,0.062589
lttpr_repair,synth_cells,9677
lttpr_repair,timed_endpoints,12630
lttpr_repair,wire_length_um,132611
lttpr_spare,bench_cold_fifo_peak_words,28
lttpr_spare,bench_full_symbols_per_kcycle,1000
lttpr_spare,bench_symbols_per_kcycle,762
lttpr_spare,bench_window_end_ns,12040
lttpr_spare,bench_window_start_ns,748
lttpr_spare,cell_area_um2,2067.08
lttpr_spare,core_area_um2,21444.7
lttpr_spare,die_area_um2,21444.7
lttpr_spare,excepted_endpoints,4511
lttpr_spare,exceptions,22
lttpr_spare,hold_slack_ns,0.013186
lttpr_spare,max_delays_ns,9.014
lttpr_spare,own_cells_power_mw,3.20017
lttpr_spare,period_ns,0.941
lttpr_spare,power_mw,23.8908
lttpr_spare,setup_slack_ns,0.03209
lttpr_spare,synth_cells,8867
lttpr_spare,timed_endpoints,11756
lttpr_spare,wire_length_um,110006
