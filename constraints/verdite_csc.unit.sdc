# CLOCKS

foreach {port period} {clk 9.259 core_clk 9.259 fabric_clk 10.0} {
    set clock_port [get_ports -quiet $port]
    if {[llength $clock_port] > 0} {
        create_clock -name $port -period $period $clock_port
        set_clock_uncertainty -setup 0.28 [get_clocks $port]
    }
}

# MODE

set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CROSSINGS

if {[llength [get_clocks -quiet {core_clk fabric_clk}]] == 2} {
    set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_max_delay 9.259 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
