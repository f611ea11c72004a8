name,figure,value
lzd_slice,bench_output_bytes_per_cycle,15.19
lzd_slice,cell_area_um2,8336.03
lzd_slice,core_area_um2,29957.1
lzd_slice,die_area_um2,30361.9
lzd_slice,excepted_endpoints,11
lzd_slice,exceptions,3
lzd_slice,hold_slack_ns,0.009816
lzd_slice,max_delays_ns,0.9375
lzd_slice,period_ns,0.9375
lzd_slice,power_mw,55.3655
lzd_slice,setup_slack_ns,0.06316
lzd_slice,synth_cells,40947
lzd_slice,timed_endpoints,40543
lzd_slice,wire_length_um,436644
