name,figure,value
lzd_slice,bench_output_bytes_per_cycle,15.19
lzd_slice,cell_area_um2,7521.87
lzd_slice,core_area_um2,30242.2
lzd_slice,die_area_um2,30647.4
lzd_slice,excepted_endpoints,3
lzd_slice,exceptions,3
lzd_slice,hold_slack_ns,0.00692
lzd_slice,max_delays_ns,0.9375
lzd_slice,period_ns,0.9375
lzd_slice,power_mw,55.0666
lzd_slice,setup_slack_ns,0.064554
lzd_slice,synth_cells,39846
lzd_slice,timed_endpoints,40635
lzd_slice,wire_length_um,412731
lzd_slice_1200,bench_output_bytes_per_cycle,15.19
lzd_slice_1200,cell_area_um2,7633.72
lzd_slice_1200,core_area_um2,30242.2
lzd_slice_1200,die_area_um2,30647.4
lzd_slice_1200,excepted_endpoints,3
lzd_slice_1200,exceptions,3
lzd_slice_1200,hold_slack_ns,0.007668
lzd_slice_1200,max_delays_ns,0.8333
lzd_slice_1200,period_ns,0.8333
lzd_slice_1200,power_mw,61.5372
lzd_slice_1200,setup_slack_ns,0.022677
lzd_slice_1200,synth_cells,40710
lzd_slice_1200,timed_endpoints,40635
lzd_slice_1200,wire_length_um,402786
lzd_top,bench_output_bytes_per_cycle,15.19
lzd_top,cell_area_um2,6371.23
lzd_top,core_area_um2,183872
lzd_top,die_area_um2,185843
lzd_top,excepted_endpoints,3310
lzd_top,exceptions,17
lzd_top,hold_slack_ns,0.002736
lzd_top,max_delays_ns,25.36
lzd_top,multicycles,3
lzd_top,period_ns,0.9375
lzd_top,power_mw,262.04
lzd_top,setup_slack_ns,0.013306
lzd_top,synth_cells,27398
lzd_top,timed_endpoints,51535
lzd_top,wire_length_um,839017
lzd_top_1200,bench_output_bytes_per_cycle,15.19
lzd_top_1200,cell_area_um2,6409.43
lzd_top_1200,core_area_um2,183872
lzd_top_1200,die_area_um2,185843
lzd_top_1200,excepted_endpoints,3310
lzd_top_1200,exceptions,17
lzd_top_1200,hold_slack_ns,-0.009013
lzd_top_1200,max_delays_ns,24.8749
lzd_top_1200,multicycles,3
lzd_top_1200,period_ns,0.8333
lzd_top_1200,power_mw,292.901
lzd_top_1200,setup_slack_ns,0.002957
lzd_top_1200,synth_cells,27206
lzd_top_1200,timed_endpoints,51535
lzd_top_1200,wire_length_um,822195
lzd_top_eco,bench_output_bytes_per_cycle,15.19
lzd_top_eco,cell_area_um2,6863.78
lzd_top_eco,core_area_um2,183872
lzd_top_eco,die_area_um2,185843
lzd_top_eco,excepted_endpoints,3329
lzd_top_eco,exceptions,17
lzd_top_eco,hold_slack_ns,0.006346
lzd_top_eco,max_delays_ns,25.36
lzd_top_eco,multicycles,3
lzd_top_eco,period_ns,0.9375
lzd_top_eco,power_mw,260.174
lzd_top_eco,setup_slack_ns,0.006805
lzd_top_eco,synth_cells,27136
lzd_top_eco,timed_endpoints,51525
lzd_top_eco,wire_length_um,805513
lzd_top_r13,bench_output_bytes_per_cycle,15.19
lzd_top_r13,cell_area_um2,6398.48
lzd_top_r13,core_area_um2,183872
lzd_top_r13,die_area_um2,185843
lzd_top_r13,excepted_endpoints,3329
lzd_top_r13,exceptions,17
lzd_top_r13,hold_slack_ns,0.00316
lzd_top_r13,max_delays_ns,25.36
lzd_top_r13,multicycles,3
lzd_top_r13,period_ns,0.9375
lzd_top_r13,power_mw,259.372
lzd_top_r13,setup_slack_ns,0.001708
lzd_top_r13,synth_cells,27136
lzd_top_r13,timed_endpoints,51525
lzd_top_r13,wire_length_um,819994
lzd_top_r14,bench_output_bytes_per_cycle,15.19
lzd_top_r14,cell_area_um2,6606.56
lzd_top_r14,core_area_um2,183872
lzd_top_r14,die_area_um2,185843
lzd_top_r14,excepted_endpoints,3329
lzd_top_r14,exceptions,17
lzd_top_r14,hold_slack_ns,-0.011224
lzd_top_r14,max_delays_ns,25.36
lzd_top_r14,multicycles,3
lzd_top_r14,period_ns,0.9375
lzd_top_r14,power_mw,260.49
lzd_top_r14,setup_slack_ns,0.012944
lzd_top_r14,synth_cells,27136
lzd_top_r14,timed_endpoints,51601
lzd_top_r14,wire_length_um,824194
lzd_top_r14_eco,bench_output_bytes_per_cycle,15.19
lzd_top_r14_eco,cell_area_um2,6606.56
lzd_top_r14_eco,core_area_um2,183872
lzd_top_r14_eco,die_area_um2,185843
lzd_top_r14_eco,excepted_endpoints,3329
lzd_top_r14_eco,exceptions,17
lzd_top_r14_eco,hold_slack_ns,-0.011224
lzd_top_r14_eco,max_delays_ns,25.36
lzd_top_r14_eco,multicycles,3
lzd_top_r14_eco,period_ns,0.9375
lzd_top_r14_eco,power_mw,260.488
lzd_top_r14_eco,setup_slack_ns,0.012628
lzd_top_r14_eco,synth_cells,27168
lzd_top_r14_eco,timed_endpoints,51601
lzd_top_r14_eco,wire_length_um,824244
lzd_top_r15,bench_output_bytes_per_cycle,15.19
lzd_top_r15,cell_area_um2,6613.82
lzd_top_r15,core_area_um2,183872
lzd_top_r15,die_area_um2,185843
lzd_top_r15,excepted_endpoints,3329
lzd_top_r15,exceptions,17
lzd_top_r15,hold_slack_ns,0.004486
lzd_top_r15,max_delays_ns,25.36
lzd_top_r15,multicycles,3
lzd_top_r15,period_ns,0.9375
lzd_top_r15,power_mw,260.539
lzd_top_r15,setup_slack_ns,0.013401
lzd_top_r15,synth_cells,27136
lzd_top_r15,timed_endpoints,51601
lzd_top_r15,wire_length_um,826016
lzd_top_r15_eco,bench_output_bytes_per_cycle,15.19
lzd_top_r15_eco,cell_area_um2,6613.82
lzd_top_r15_eco,core_area_um2,183872
lzd_top_r15_eco,die_area_um2,185843
lzd_top_r15_eco,excepted_endpoints,3329
lzd_top_r15_eco,exceptions,17
lzd_top_r15_eco,hold_slack_ns,0.004486
lzd_top_r15_eco,max_delays_ns,25.36
lzd_top_r15_eco,multicycles,3
lzd_top_r15_eco,period_ns,0.9375
lzd_top_r15_eco,power_mw,260.538
lzd_top_r15_eco,setup_slack_ns,0.013401
lzd_top_r15_eco,synth_cells,27168
lzd_top_r15_eco,timed_endpoints,51601
lzd_top_r15_eco,wire_length_um,826069
