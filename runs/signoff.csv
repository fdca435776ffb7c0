name,figure,value
verdite_csc,bench_cycles,45340
verdite_csc,bench_tap_pixels_per_cycle,2
verdite_csc,cell_area_um2,1.91355e+06
verdite_csc,core_area_um2,5.56502e+06
verdite_csc,die_area_um2,6.00625e+06
verdite_csc,excepted_endpoints,14728
verdite_csc,exceptions,12
verdite_csc,hold_slack_ns,0.049134
verdite_csc,max_delays_ns,9.259
verdite_csc,period_ns,9.259
verdite_csc,power_mw,91.3415
verdite_csc,setup_slack_ns,0.591371
verdite_csc,synth_cells,73408
verdite_csc,timed_endpoints,90466
verdite_csc,wire_length_um,8.31093e+06
