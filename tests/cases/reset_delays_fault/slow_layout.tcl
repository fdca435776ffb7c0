# Fault case of check-reset-delays: every cell and wire delay on data paths is
# five times as long, as on a layout far slower than the slow corner.
set_timing_derate -late -data -cell_delay 5.0
set_timing_derate -late -data -net_delay 5.0
