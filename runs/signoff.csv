name,figure,value
verdite_csc,bench_cycles,45340
verdite_csc,bench_tap_pixels_per_cycle,2
verdite_csc,cell_area_um2,1.97424e+06
verdite_csc,core_area_um2,5.79185e+06
verdite_csc,die_area_um2,6.241e+06
verdite_csc,excepted_endpoints,15524
verdite_csc,exceptions,12
verdite_csc,hold_slack_ns,0.028838
verdite_csc,max_delays_ns,9.259
verdite_csc,period_ns,9.259
verdite_csc,power_mw,141.031
verdite_csc,setup_slack_ns,0.959513
verdite_csc,synth_cells,87687
verdite_csc,timed_endpoints,89916
verdite_csc,wire_length_um,7.11332e+06
verdite_csc-eco1,bench_cycles,45340
verdite_csc-eco1,bench_tap_pixels_per_cycle,2
verdite_csc-eco1,cell_area_um2,1.97959e+06
verdite_csc-eco1,core_area_um2,5.79185e+06
verdite_csc-eco1,die_area_um2,6.241e+06
verdite_csc-eco1,excepted_endpoints,15536
verdite_csc-eco1,exceptions,12
verdite_csc-eco1,hold_slack_ns,0.004122
verdite_csc-eco1,max_delays_ns,9.259
verdite_csc-eco1,period_ns,9.259
verdite_csc-eco1,power_mw,141.454
verdite_csc-eco1,setup_slack_ns,0.474212
verdite_csc-eco1,synth_cells,87697
verdite_csc-eco1,timed_endpoints,89992
verdite_csc-eco1,wire_length_um,7.26609e+06
