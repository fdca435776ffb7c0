# Arguments by environment: SLACK_SIDE (flat or model), SLACK_CORNER (slow or fast),
# SLACK_SDC (the functional constraints less their driving cells), SLACK_OUT, and
# CHECK_DEF with CHECK_SPEF for the flat side, or CHECK_LIB with CHECK_NETLIST for
# the model side.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set side $::env(SLACK_SIDE)
set corner $::env(SLACK_CORNER)
set inputs {}
if {$side eq "flat"} {
    lappend inputs $::env(CHECK_DEF) $::env(CHECK_SPEF)
} else {
    lappend inputs $::env(CHECK_LIB) $::env(CHECK_NETLIST)
}
foreach file [concat $inputs [list $::env(SLACK_SDC)]] {
    if {![file exists $file]} { puts "FAIL: no $file"; exit 2 }
}

# FLAT BLOCK

if {$side eq "flat"} {
    set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)
}

# MODEL IN A WRAPPER

# The wrapper has the netlist's ports and one instance of the model, so the same
# constraints apply to both sides.
if {$side eq "model"} {
    read_liberty $::env(CHECK_LIB)
    set netlist [open $::env(CHECK_NETLIST)]
    set header {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> way width name]} {
            lappend header " $way $width $name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|assign|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $header]} { puts "FAIL: no ports in $::env(CHECK_NETLIST)"; exit 2 }
    set wrapper [file rootname $::env(SLACK_OUT)]_wrapper.v
    set output [open $wrapper w]
    puts $output "module ${design}_wrapper ([join $names {, }]);"
    puts $output [join $header \n]
    puts $output " $design block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# CONSTRAINTS

# Without a built tree the port delays count from the clock pins, which is where
# the model's arcs start.
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# SLACKS

set groups {
    tap_input   {cam_valid* cam_sof* cam_eol* cam_eof* cam_pixels* disp_valid* disp_sof* disp_eol* disp_eof* disp_pixels*}
    link_input  {msg_in_valid msg_in_data* msg_in_last msg_out_ready}
    alarm       {alarm}
    link_output {msg_in_ready msg_out_valid msg_out_data* msg_out_last}
}
set output [open $::env(SLACK_OUT) w]
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { puts "FAIL: no port matches $patterns"; exit 2 }
    foreach port $ports {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        puts $output [format "%s %s %s %s" $group [get_full_name $port] $setup $hold]
    }
}
close $output
puts "slacks of the $side side at the $corner corner written to $::env(SLACK_OUT)"
