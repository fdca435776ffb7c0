# The capture constraints with 2 ns of hold uncertainty, which no path meets.
source constraints/verdite_csc.capture.sdc
set_clock_uncertainty -hold 2.0 [get_clocks core_clk]
