name,figure,value
verdite_csc,bench_cycles,45340
verdite_csc,bench_tap_pixels_per_cycle,2
verdite_csc,cell_area_um2,1.98689e+06
verdite_csc,core_area_um2,5.64494e+06
verdite_csc,die_area_um2,6.084e+06
verdite_csc,excepted_endpoints,15438
verdite_csc,exceptions,12
verdite_csc,hold_slack_ns,0.048391
verdite_csc,max_delays_ns,9.259
verdite_csc,period_ns,9.259
verdite_csc,power_mw,95.9238
verdite_csc,setup_slack_ns,0.830782
verdite_csc,synth_cells,75250
verdite_csc,timed_endpoints,92557
verdite_csc,wire_length_um,8.70028e+06
