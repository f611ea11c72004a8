name,figure,value
lzd_slice,bench_output_bytes_per_cycle,15.19
lzd_slice,cell_area_um2,8378.95
lzd_slice,core_area_um2,29862.8
lzd_slice,die_area_um2,30266.7
lzd_slice,excepted_endpoints,3
lzd_slice,exceptions,3
lzd_slice,hold_slack_ns,0.009222
lzd_slice,max_delays_ns,0.9375
lzd_slice,period_ns,0.9375
lzd_slice,power_mw,55.2377
lzd_slice,setup_slack_ns,0.064415
lzd_slice,synth_cells,40228
lzd_slice,timed_endpoints,40543
lzd_slice,wire_length_um,442353
lzd_top,bench_output_bytes_per_cycle,15.19
lzd_top,cell_area_um2,7130.31
lzd_top,core_area_um2,179963
lzd_top,die_area_um2,181913
lzd_top,excepted_endpoints,1082
lzd_top,exceptions,15
lzd_top,hold_slack_ns,-0.002056
lzd_top,max_delays_ns,16.8125
lzd_top,multicycles,3
lzd_top,period_ns,0.9375
lzd_top,power_mw,263.413
lzd_top,setup_slack_ns,-0.019294
lzd_top,synth_cells,27228
lzd_top,timed_endpoints,51511
lzd_top,wire_length_um,824121
