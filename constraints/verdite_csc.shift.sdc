# CLOCKS

# Shift runs on the core clock pin alone, and the link's fabric side with it.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE

# Test: the link's clock mux selects core_clk and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop loads its scan data input.
set_case_analysis 1 [get_ports scan_en]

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

# VIDEO TAPS

set taps [get_ports {cam_valid* cam_sof* cam_eol* cam_eof* cam_pixels* disp_valid* disp_sof* disp_eol* disp_eof* disp_pixels*}]
set_input_delay {*}$core_outside -max 3.7 $taps
set_input_delay {*}$core_outside -min 0.0 $taps

# ALARM

set_output_delay {*}$core_outside -max 4.6 [get_ports alarm]
set_output_delay {*}$core_outside -min 0.0 [get_ports alarm]

# LINK

set link_inputs [get_ports {msg_in_valid msg_in_data* msg_in_last msg_out_ready}]
set_input_delay {*}$core_outside -max 5.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

set link_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data* msg_out_last}]
set_output_delay {*}$core_outside -max 5.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# SCAN

set_input_delay {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS

# In test the reset pins drive the flops' clears directly and are held inactive
# during shift. They are bounded to one functional core period, with no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
