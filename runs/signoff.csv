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
