source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count 4

set fabric_mux u_link.u_fabric_clock.u_cell
set hold_name {^hold[0-9]+$}
set hold_cell {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$}
set repeater_cell {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$}
set register_cell {^sg13g2_s?df}
set gate_cell sg13g2_slgcp_1
set macro_cell {^RM_IHPSG13_}

# INPUTS

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set mode [setting HOLD_MODE]
if {$mode ni {func shift}} { puts "FAIL: HOLD_MODE must be func or shift, not '$mode'"; exit 2 }
set def_file [setting HOLD_DEF]
set spef_file [setting HOLD_SPEF]
set sdc_file [setting HOLD_SDC [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]]
set work_dir [setting HOLD_WORK $build_dir/record/hold_causes]
set output [setting HOLD_OUTPUT $build_dir/record/hold_causes.rst]
set run [setting HOLD_RUN build]
foreach file [list $def_file $spef_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} { puts "FAIL: cannot read '$file' (HOLD_DEF, HOLD_SPEF, HOLD_SDC)"; exit 2 }
}
if {$mode eq "shift" && ![file readable $work_dir/func.tsv]} {
    puts "FAIL: no $work_dir/func.tsv, which the func session writes first"
    exit 2
}
file mkdir $work_dir
set started [clock seconds]

# DESIGN

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $fast_libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Every timing query on a layout with both clocks repeats this warning.
suppress_message STA 1010
set block [ord::get_db_block]

set buffers {}
foreach inst [$block getInsts] {
    if {[regexp $hold_name [$inst getName]]} { lappend buffers [$inst getName] }
}
set buffers [lsort -dictionary $buffers]
if {![llength $buffers]} { puts "FAIL: no instance named hold<N> in $def_file"; exit 1 }
puts "$mode: [llength $buffers] hold buffers in $def_file"

# CHAINS

# A chain runs through hold buffers and the plain buffers and inverters around
# them, so that port buffers and the repair's rebuffers do not hide its ends.
# Pins are written as port:NAME or INSTANCE/PIN, with the database's names.
proc is_repeater {inst} { regexp $::repeater_cell [[$inst getMaster] getName] }

proc signal_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc chain_ends {inst {depth 0}} {
    set net [signal_net $inst 1]
    if {$net eq "NULL" || $depth > 64} { return {} }
    set ends {}
    foreach bterm [$net getBTerms] { lappend ends "port:[$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_repeater $load]} {
            lappend ends {*}[chain_ends $load [expr {$depth + 1}]]
        } else {
            lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    lsort -unique $ends
}

proc chain_start {inst {depth 0}} {
    set net [signal_net $inst 0]
    if {$net eq "NULL" || $depth > 64} { return - }
    foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_repeater $driver]} { return [chain_start $driver [expr {$depth + 1}]] }
        return "[$driver getName]/[[$iterm getMTerm] getName]"
    }
    return -
}

proc split_pin {text} {
    set at [string last / $text]
    list [string range $text 0 [expr {$at - 1}]] [string range $text [expr {$at + 1}] end]
}
proc pin_instance {text} { lindex [split_pin $text] 0 }

proc master_of {instance} {
    set inst [$::block findInst $instance]
    expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}
}

# What a chain or path ends on: none, port, sram, scan, data, reset, enable or logic.
proc pin_kind {text} {
    if {$text eq "-"} { return none }
    if {[string match port:* $text]} { return port }
    lassign [split_pin $text] instance pin
    set master [master_of $instance]
    if {[regexp $::macro_cell $master]} { return sram }
    if {[regexp $::register_cell $master]} {
        switch -- $pin {
            SCD { return scan }
            D { return data }
            RESET_B - SET_B { return reset }
        }
    }
    if {$master eq $::gate_cell && $pin eq "GATE"} { return enable }
    return logic
}

proc is_register_pin {text pins} {
    if {[string match port:* $text]} { return 0 }
    lassign [split_pin $text] instance pin
    expr {[regexp $::register_cell [master_of $instance]] && $pin in $pins}
}

set chains [dict create]
foreach name $buffers {
    set inst [$block findInst $name]
    dict set chains $name [list [chain_start $inst] [chain_ends $inst]]
}

# TIMING THROUGH EACH BUFFER

proc pin_text {pin} {
    if {[get_property $pin is_port]} { return "port:[get_full_name $pin]" }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The worst hold path through the buffer's output, as {start end slack}. A search
# to the chain's own ends is far quicker than one to every endpoint, so it is
# used wherever each end is a timing endpoint.
proc worst_path {name ends} {
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $outputs] != 1} { return {- - -} }
    # A list of escaped names given to get_pins at once finds nothing, so one a call.
    set to [lmap end $ends {
        expr {[string match port:* $end] ? [get_ports [string range $end 5 end]] : [get_pins $end]}
    }]
    if {[llength $to]} { set to [list -to $to] }
    set paths [find_timing_paths -path_delay min -through $outputs {*}$to -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {- - -} }
    set path [lindex $paths 0]
    list [pin_text [get_property $path startpoint]] [pin_text [get_property $path endpoint]] \
        [format %.3f [get_property $path slack]]
}

proc endpoint_ends {ends} {
    foreach end $ends {
        if {[pin_kind $end] ni {port sram scan data}} { return {} }
    }
    return $ends
}

proc write_paths {file names targets} {
    set channel [open $file w]
    puts $channel "# $::def_file $::spef_file"
    set traced 0
    foreach name $names {
        set path [worst_path $name [dict get $targets $name]]
        if {[lindex $path 0] ne "-"} { incr traced }
        puts $channel [join [list $name {*}$path] \t]
    }
    close $channel
    return $traced
}

proc read_paths {file} {
    set paths [dict create]
    set channel [open $file]
    if {[gets $channel line] < 0 || $line ne "# $::def_file $::spef_file"} {
        error "$file was written for another layout ([string range $line 2 end])"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 4} { error "unparsed line in $file: $line" }
        dict set paths [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $paths
}

if {$mode eq "func"} {
    set targets [dict create]
    dict for {name chain} $chains { dict set targets $name [endpoint_ends [lindex $chain 1]] }
    set traced [write_paths $work_dir/func.tsv $buffers $targets]
    puts [format "func: the timer traced a hold path through %d of %d buffers, %d s" $traced [llength $buffers] \
        [expr {[clock seconds] - $started}]]
    exit 0
}
if {[catch {read_paths $work_dir/func.tsv} func_paths]} { puts "FAIL: $func_paths"; exit 2 }

# The SRAM and port rows need no shift path, nor does a func path from a register
# to a D pin whose chain reaches no scan input. A chain that reaches scan inputs
# is timed to those alone, as shift times its D pins too.
proc settled {chain func_path} {
    lassign $chain start ends
    lassign $func_path func_start func_end
    set kinds [lmap point [list $start {*}$ends $func_start $func_end] { pin_kind $point }]
    expr {"sram" in $kinds || "port" in $kinds
        || ("scan" ni $kinds && [pin_kind $func_end] eq "data" && [is_register_pin $func_start {CLK Q Q_N}])}
}

set shift_names {}
set targets [dict create]
foreach name $buffers {
    set chain [dict get $chains $name]
    set func_path [expr {[dict exists $func_paths $name] ? [dict get $func_paths $name] : {- - -}}]
    if {[settled $chain $func_path]} continue
    lappend shift_names $name
    set scan_ends [lsearch -all -inline -glob [lindex $chain 1] */SCD]
    dict set targets $name [expr {[llength $scan_ends] ? $scan_ends : [endpoint_ends [lindex $chain 1]]}]
}
set traced [write_paths $work_dir/shift.tsv $shift_names $targets]
set shift_paths [read_paths $work_dir/shift.tsv]
puts [format "shift: the timer traced a hold path through %d of the %d buffers that need one, %d s" $traced \
    [llength $shift_names] [expr {[clock seconds] - $started}]]

# CLOCK TRACE

# Each register's clock is followed back through buffers and inverters to the
# first clock gate, and on through the gate to the clock port or the fabric clock
# mux, which gives its side: the port's name, or fabric for the mux.
if {[$block findInst $fabric_mux] eq "NULL"} { puts "FAIL: no fabric clock mux $fabric_mux in $def_file"; exit 2 }
set clock_cache [dict create]
proc trace_clock {net} {
    global clock_cache
    set key [$net getName]
    if {[dict exists $clock_cache $key]} { return [dict get $clock_cache $key] }
    set result ""
    foreach bterm [$net getBTerms] { set result [list "" [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {$result ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[$driver getName] eq $::fabric_mux} {
            set result [list "" fabric]
        } elseif {[regexp $::repeater_cell $master]} {
            set result [trace_clock [signal_net $driver 0]]
        } elseif {$master eq $::gate_cell && [[$iterm getMTerm] getName] eq "GCLK"} {
            set result [list [$driver getName] [lindex [trace_clock [[$driver findITerm CLK] getNet]] 1]]
        } else {
            error "its clock passes [$driver getName] ($master), which the trace does not follow"
        }
    }
    if {$result eq ""} { error "its clock net [$net getName] has no driver" }
    dict set clock_cache $key $result
    return $result
}

proc register_clock {instance} {
    set inst [$::block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register $instance has no clock net" }
    trace_clock [$iterm getNet]
}

# CAUSES

set causes {
    sram           "SRAM inputs"
    port           "Port paths"
    scan_crossing  "Scan hops across the fabric clock mux"
    scan_local     "Scan hops on one side of the mux"
    data_crossing  "D pins across the fabric clock mux"
    gated_ungated  "Gated against ungated registers"
    gated_same     "Gated against gated, one gate"
    gated_other    "Gated against gated, two gates"
    ungated        "Ungated against ungated registers"
}

# Returns {cause source launch capture launch_clock capture_clock}, where source
# names what gave the registers (func, shift or nets), or an error that says what
# the buffer's chain and paths reach.
proc classify {name chain func_path shift_path} {
    set master [master_of $name]
    if {![regexp $::hold_cell $master]} { error "it is a $master, no buffer or delay cell" }
    lassign $chain start ends
    lassign $func_path func_start func_end
    lassign $shift_path shift_start shift_end
    set kinds [lmap point [list $start {*}$ends] { pin_kind $point }]
    set timed [lmap point [list $func_start $func_end $shift_start $shift_end] { pin_kind $point }]
    foreach cause {sram port} {
        if {$cause in $kinds} { return [list $cause nets - - - -] }
        if {$cause in $timed} { return [list $cause timing - - - -] }
    }

    set launch_pins {CLK Q Q_N}
    if {[pin_kind $shift_end] eq "scan" && [is_register_pin $shift_start $launch_pins]} {
        lassign [list scan shift [pin_instance $shift_start] [pin_instance $shift_end]] cause source launch capture
    } elseif {"scan" in $kinds && [is_register_pin $start {Q Q_N}]} {
        set capture [pin_instance [lindex [lsearch -all -inline -glob $ends */SCD] 0]]
        lassign [list scan nets [pin_instance $start] $capture] cause source launch capture
    } elseif {[pin_kind $func_end] eq "data" && [is_register_pin $func_start $launch_pins]} {
        lassign [list data func [pin_instance $func_start] [pin_instance $func_end]] cause source launch capture
    } elseif {[pin_kind $shift_end] eq "data" && [is_register_pin $shift_start $launch_pins]} {
        lassign [list data shift [pin_instance $shift_start] [pin_instance $shift_end]] cause source launch capture
    } elseif {"data" in $kinds && [is_register_pin $start {Q Q_N}]} {
        set capture [pin_instance [lindex [lsearch -all -inline -glob $ends */D] 0]]
        lassign [list data nets [pin_instance $start] $capture] cause source launch capture
    } else {
        error "its chain runs from $start to [join $ends {, }], its func path from $func_start to $func_end\
            and its shift path from $shift_start to $shift_end"
    }

    lassign [register_clock $launch] launch_gate launch_side
    lassign [register_clock $capture] capture_gate capture_side
    if {$launch_side ne $capture_side} {
        set cause ${cause}_crossing
    } elseif {$cause eq "scan"} {
        set cause scan_local
    } elseif {($launch_gate eq "") != ($capture_gate eq "")} {
        set cause gated_ungated
    } elseif {$launch_gate eq ""} {
        set cause ungated
    } elseif {$launch_gate eq $capture_gate} {
        set cause gated_same
    } else {
        set cause gated_other
    }
    set clocks [lmap {gate side} [list $launch_gate $launch_side $capture_gate $capture_side] {
        expr {$gate eq "" ? $side : "$side $gate"}
    }]
    list $cause $source $launch $capture {*}$clocks
}

set counts [dict create]
set areas [dict create]
foreach {cause label} $causes {
    dict set counts $cause 0
    dict set areas $cause 0.0
}
set from_nets 0
set scan_with_data 0
set scan_in_func 0
set failures {}
set dbu [$block getDbUnitsPerMicron]
set listing [open $work_dir/buffers.tsv w]
puts $listing [join {buffer cell area cause source launch capture launch_clock capture_clock} \t]
foreach name $buffers {
    set chain [dict get $chains $name]
    set func_path [expr {[dict exists $func_paths $name] ? [dict get $func_paths $name] : {- - -}}]
    set shift_path [expr {[dict exists $shift_paths $name] ? [dict get $shift_paths $name] : {- - -}}]
    if {![dict exists $func_paths $name]} {
        lappend failures "$name: the func session wrote no line for it"
        continue
    }
    if {[catch {classify $name $chain $func_path $shift_path} result]} {
        lappend failures "$name: $result"
        continue
    }
    lassign $result cause source
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
    if {$source eq "nets" && $cause ni {sram port}} { incr from_nets }
    if {[string match scan_* $cause]} {
        if {[lsearch -glob [lindex $chain 1] */D] >= 0} { incr scan_with_data }
        if {[pin_kind [lindex $func_path 1]] eq "scan"} { incr scan_in_func }
    }
    puts $listing [join [list $name [$master getName] [format %.2f $area] {*}$result] \t]
}
close $listing

# TABLE

set total 0
set total_area 0.0
foreach {cause label} $causes {
    incr total [dict get $counts $cause]
    set total_area [expr {$total_area + [dict get $areas $cause]}]
    puts [format "%-40s %6d %10.1f um2" $label [dict get $counts $cause] [dict get $areas $cause]]
}
puts [format "%-40s %6d %10.1f um2" all $total $total_area]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    puts "FAIL: [llength $failures] of [llength $buffers] hold buffers fit no cause, so no table is written"
    exit 1
}
if {$total != [llength $buffers]} {
    puts "FAIL: the table counts $total buffers against [llength $buffers] named hold<N>"
    exit 1
}

proc thousands {number} { regsub -all {\d(?=(\d{3})+$)} $number {&,} }
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format [expr {[llength $parts] ? "%${width}s" : "%-${width}s"}] $cell]
    }
    string trimright [join $parts "  "]
}

set rows {}
foreach {cause label} $causes {
    set count [dict get $counts $cause]
    lappend rows [list $label [thousands $count] [format %.1f%% [expr {100.0 * $count / $total}]] \
        [thousands [format %.0f [dict get $areas $cause]]]]
}
set all [list All [thousands $total] 100.0% [thousands [format %.0f $total_area]]]
set header {Cause Buffers Share {Area um2}}
set widths {}
foreach column {0 1 2 3} {
    set width 0
    foreach row [list $header $all {*}$rows] { set width [expr {max($width, [string length [lindex $row $column]])}] }
    lappend widths $width
}
set rule [table_line [lmap width $widths { string repeat = $width }] $widths]
set title "Hold buffers by cause, $run"
set func_untraced 0
dict for {name path} $func_paths { if {[lindex $path 0] eq "-"} { incr func_untraced } }

proc paragraph {channel text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            puts $channel $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $channel $line
    puts $channel ""
}

file mkdir [file dirname $output]
set table [open $output w]
puts $table ".. Generated by make hold-causes HOLD_DEF=$def_file HOLD_SPEF=$spef_file HOLD_RUN=$run (scripts/hold_causes.tcl)."
puts $table ""
puts $table $title
puts $table [string repeat = [string length $title]]
puts $table ""
paragraph $table "Every instance named ``hold<N>`` is counted once, under the first row that it serves. A buffer's
    chain takes in the hold buffers, buffers and inverters that it drives or is driven by. Its paths are the worst hold
    paths through it at the fast corner on minimum-RC parasitics, one from a func session and one from a shift session.
    SRAM inputs and port paths are found from the chain or from either path. A scan hop reaches a scan input (SCD) and
    is timed in shift to those pins, then split by whether its launch and capture flops sit on two sides of the link's
    fabric clock mux (``$fabric_mux``). D pins across the mux are the link's crossings, which func does not check for
    hold and shift times inside core_clk. The other rows are func paths from a register to a D pin, split by whether
    each register's clock passes a clock gate (a gate's copies in other regions count as other gates)."
puts $table $rule
puts $table [table_line $header $widths]
puts $table $rule
foreach row $rows { puts $table [table_line $row $widths] }
puts $table $rule
puts $table [table_line $all $widths]
puts $table $rule
puts $table ""
paragraph $table "[thousands $scan_with_data] of the scan hops also reach a D pin, and [thousands $scan_in_func] are
    checked in the func session as well, since the kit's hold check on a scan input does not depend on the scan enable.
    Both are counted as scan hops alone. The func session traced no path through [thousands $func_untraced] buffers,
    and the shift session traced [thousands $traced] of the [thousands [llength $shift_names]] that it was given.
    [expr {$from_nets ? "For [thousands $from_nets] buffers of the scan and register rows the registers came from the
    chain's nets, because neither path reached a scan input or D pin from a register." : "Every buffer of the scan
    and register rows took its registers from a timed path."}]"
close $table
puts "ok: [thousands $total] hold buffers by cause in $output, [expr {[clock seconds] - $started}] s"
