create_clock -name core_clk -period 9.259 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
