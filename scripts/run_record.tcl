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

# CLOCK GATES

# The gating check at each gate's enable, and the clock insertion (the midway of
# the early and late arrival) at the gates, at the registers behind a gate and at
# those that no gate reaches, found back through the tree's buffers and inverters
# and the link's clock mux.
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { puts "FAIL: no clock gate in the layout"; incr failed }
set worst_setup {}
set worst_hold {}
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
            puts "FAIL: no $side check timed at [get_full_name $pin]"
            incr failed
            continue
        }
        set worst [expr {$side eq "setup" ? "worst_setup" : "worst_hold"}]
        if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} { set $worst [list $slack [get_full_name $pin]] }
    }
}
if {[llength $worst_setup] && [llength $worst_hold]} {
    row gating $mode $corner [llength $gates] [ns [lindex $worst_setup 0]] [lindex $worst_setup 1] \
        [ns [lindex $worst_hold 0]] [lindex $worst_hold 1]
}

proc behind_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return 1 }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [[$driver getInst] findITerm A]
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set iterm [[$driver getInst] findITerm A0]
        } else {
            return 0
        }
    }
    return 0
}
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc insertion_row {mode corner clock kind values} {
    if {![llength $values]} { return }
    row insertion $mode $corner $clock $kind [llength $values] [ns [tcl::mathfunc::min {*}$values]] \
        [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [ns [tcl::mathfunc::max {*}$values]]
}
foreach clock [lmap reaching [all_clocks] { get_name $reaching }] {
    set at_gates {}
    foreach gate $gates {
        set pin [get_pins [get_full_name $gate]/CLK]
        if {[lmap reaching [get_property $pin clocks] { get_name $reaching }] ne $clock} continue
        lappend at_gates [midway $pin]
    }
    set gated {}
    set ungated {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[lmap reaching [get_property $pin clocks] { get_name $reaching }] ne $clock} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { puts "FAIL: no database pin for [get_full_name $pin]"; incr failed; break }
        if {[behind_gate $iterm]} { lappend gated [midway $pin] } else { lappend ungated [midway $pin] }
    }
    insertion_row $mode $corner $clock gates $at_gates
    insertion_row $mode $corner $clock gated $gated
    insertion_row $mode $corner $clock ungated $ungated
}

if {$failed} { exit 1 }
row done $mode $corner
