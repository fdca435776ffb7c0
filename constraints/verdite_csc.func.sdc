# CLOCKS

create_clock -name core_clk -period 9.259 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# MODE

# Function: the link runs on fabric_clk and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Function: no shift, so the scan data inputs of the flops are not selected.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# VIDEO TAPS

set taps [get_ports {cam_valid* cam_sof* cam_eol* cam_eof* cam_pixels* disp_valid* disp_sof* disp_eol* disp_eof* disp_pixels*}]
set_input_delay {*}$core_outside -max 3.7 $taps
set_input_delay {*}$core_outside -min 0.0 $taps

# ALARM

set_output_delay {*}$core_outside -max 4.6 [get_ports alarm]
set_output_delay {*}$core_outside -min 0.0 [get_ports alarm]

# LINK

set link_inputs [get_ports {msg_in_valid msg_in_data* msg_in_last msg_out_ready}]
set_input_delay {*}$fabric_outside -max 5.0 $link_inputs
set_input_delay {*}$fabric_outside -min 0.0 $link_inputs

set link_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data* msg_out_last}]
set_output_delay {*}$fabric_outside -max 5.0 $link_outputs
set_output_delay {*}$fabric_outside -min 0.0 $link_outputs

# SCAN

# The chains are stitched by the flow. Outside shift the scan inputs reach only
# deselected scan data pins, and the outputs carry the chains' last flops.
set_input_delay {*}$core_outside -max 4.6 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.6 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS

# Both resets are asserted asynchronously and released through a synchronizer in
# each domain. Their paths are bounded to one core period and keep no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CROSSINGS

# The link crosses between the asynchronous clocks through two-stage synchronizers
# and held words. Each direction is bounded to one core period, with no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
