# Arguments by environment: RECORD_MODE (func, shift or capture), RECORD_CORNER (slow
# or fast), RECORD_DEF and RECORD_SPEF (the sign-off run's layout and its parasitics).
# Each session times one mode at one corner. A second SDC can't replace the port
# delays that take a reference pin, and corners loaded together mix their figures.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count 4

set mode $::env(RECORD_MODE)
set corner $::env(RECORD_CORNER)
set sdc $root_dir/constraints/$design.$mode.sdc
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach file [list $::env(RECORD_DEF) $::env(RECORD_SPEF) $sdc {*}$libs] {
    if {![file exists $file]} { puts "FAIL: no $file"; exit 1 }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(RECORD_DEF)
read_spef $::env(RECORD_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

proc row {args} { puts [join [list row {*}$args] \t] }
proc ns {value} { format %.4f $value }

# WORST SLACKS

row wns $mode $corner [ns [sta::worst_slack -max]] [ns [sta::worst_slack -min]]

# PORT BUDGET GROUPS

# name, ports, direction
set port_groups {
    func {
        tap_in   {cam_valid* cam_sof* cam_eol* cam_eof* cam_pixels* disp_valid* disp_sof* disp_eol* disp_eof* disp_pixels*} in
        link_in  {msg_in_valid msg_in_data* msg_in_last msg_out_ready} in
        link_out {msg_in_ready msg_out_valid msg_out_data* msg_out_last} out
        alarm    {alarm} out
    }
    shift {
        scan_in  {scan_in*} in
        scan_out {scan_out*} out
    }
    capture {}
}

# Path objects go stale once another search runs, so each one is read at once.
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [ns [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set failed 0
foreach {name patterns direction} [dict get $port_groups $mode] {
    set ports [get_ports $patterns]
    if {![llength $ports]} { puts "FAIL: no ports match $name ($patterns)"; incr failed; continue }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set found [worst $delay $side $ports]
        if {![llength $found]} { puts "FAIL: no timed $check path $side $name"; incr failed; continue }
        row port $mode $corner $name $check {*}$found
    }
}

# HOLD

set found [worst min]
if {![llength $found]} { puts "FAIL: no hold path was timed"; incr failed } else { row hold $mode $corner {*}$found }

# CLOCK LATENCY

# Latency at a flip-flop is the midway of its early and late clock arrival, as
# sign-off takes it. SRAM clock pins are left out, since the tree puts them ahead.
if {$mode eq "func"} {
    foreach clock {core_clk fabric_clk} {
        if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
            puts "FAIL: $clock has falling-edge registers, which this latency does not measure"
            incr failed
        }
        set latencies {}
        # all_registers ignores the link's clock mux, so the fabric side is listed
        # under core_clk too. Only pins that this clock alone reaches are kept.
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[lmap reaching [get_property $pin clocks] { get_name $reaching }] ne $clock} continue
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend latencies [expr {($early + $late) / 2}]
        }
        if {![llength $latencies]} { puts "FAIL: no flip-flop of $clock was found"; incr failed; continue }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        row latency $clock $corner [llength $latencies] [ns [tcl::mathfunc::min {*}$latencies]] [ns $mean] \
            [ns [tcl::mathfunc::max {*}$latencies]]
    }
}

if {$failed} { exit 1 }
row done $mode $corner
