name,figure,value
verdite_csc,bench_cycles,45340
verdite_csc,bench_tap_pixels_per_cycle,2
verdite_csc,cell_area_um2,1.91804e+06
verdite_csc,core_area_um2,5.79185e+06
verdite_csc,die_area_um2,6.241e+06
verdite_csc,excepted_endpoints,14650
verdite_csc,exceptions,12
verdite_csc,hold_slack_ns,0.046604
verdite_csc,max_delays_ns,9.259
verdite_csc,period_ns,9.259
verdite_csc,power_mw,94.9011
verdite_csc,setup_slack_ns,0.58179
verdite_csc,synth_cells,73408
verdite_csc,timed_endpoints,90444
verdite_csc,wire_length_um,8.75614e+06
