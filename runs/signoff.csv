name,figure,value
disparity_estimator,bench_cycles_per_block,18
disparity_estimator,bench_pass_start_cycles,486
disparity_estimator,bench_pass_start_plain_cycles,18
disparity_estimator,bench_pix_reset_ready_max,20
disparity_estimator,bench_pix_reset_ready_min,20
disparity_estimator,bench_row_cycles,4320
disparity_estimator,cell_area_um2,574274
disparity_estimator,core_area_um2,1.76804e+06
disparity_estimator,die_area_um2,1.83673e+06
disparity_estimator,excepted_endpoints,3504
disparity_estimator,exceptions,32
disparity_estimator,frame_cycles,2.3328e+06
disparity_estimator,hold_slack_ns,0.051077
disparity_estimator,max_delays_ns,36.734
disparity_estimator,period_ns,6.734
disparity_estimator,power_mw,57.5317
disparity_estimator,setup_slack_ns,0.296347
disparity_estimator,synth_cells,23880
disparity_estimator,timed_endpoints,22694
disparity_estimator,wire_length_um,1.66099e+06
disparity_estimator_eco,bench_cycles_per_block,18
disparity_estimator_eco,bench_pass_start_cycles,486
disparity_estimator_eco,bench_pass_start_plain_cycles,18
disparity_estimator_eco,bench_pix_reset_ready_max,20
disparity_estimator_eco,bench_pix_reset_ready_min,20
disparity_estimator_eco,bench_row_cycles,4320
disparity_estimator_eco,cell_area_um2,621864
disparity_estimator_eco,core_area_um2,1.76804e+06
disparity_estimator_eco,die_area_um2,1.83673e+06
disparity_estimator_eco,excepted_endpoints,3506
disparity_estimator_eco,exceptions,32
disparity_estimator_eco,frame_cycles,2.3328e+06
disparity_estimator_eco,hold_slack_ns,0.055206
disparity_estimator_eco,max_delays_ns,36.734
disparity_estimator_eco,period_ns,6.734
disparity_estimator_eco,power_mw,64.945
disparity_estimator_eco,setup_slack_ns,0.240265
disparity_estimator_eco,synth_cells,23880
disparity_estimator_eco,timed_endpoints,22695
disparity_estimator_eco,wire_length_um,1.67514e+06
