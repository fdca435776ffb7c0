name,figure,value
verdite_csc,bench_cycles,45340
verdite_csc,bench_tap_pixels_per_cycle,2
verdite_csc,cell_area_um2,1.96598e+06
verdite_csc,core_area_um2,5.77006e+06
verdite_csc,die_area_um2,6.22521e+06
verdite_csc,excepted_endpoints,15574
verdite_csc,exceptions,12
verdite_csc,hold_slack_ns,0.055737
verdite_csc,max_delays_ns,9.259
verdite_csc,period_ns,9.259
verdite_csc,power_mw,137.628
verdite_csc,setup_slack_ns,0.49928
verdite_csc,synth_cells,87399
verdite_csc,timed_endpoints,89370
verdite_csc,wire_length_um,7.14157e+06
