source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage_limit 1.9          ;# ns, worst path delay of one stage against any other

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL: no readable DEF in CHECK_DEF"
    exit 2
}
set def_file $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $func_sdc}]
if {$spef_file ne "" && ![file readable $spef_file]} {
    puts "FAIL: CHECK_SPEF names $spef_file, which cannot be read"
    exit 2
}
if {![file readable $sdc_file]} {
    puts "FAIL: no readable SDC at $sdc_file"
    exit 2
}

# DESIGN

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $def_file
read_sdc $sdc_file

# With extracted parasitics the clocks are taken as built, too.
if {$spef_file ne ""} {
    read_spef $spef_file
    set_propagated_clock [all_clocks]
    set parasitics "extracted ($spef_file), propagated clocks"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

# STAGE GROUPS

# The stage is the number at the end of a lane register's name, and the sums are
# stage 8. Input registers and the unnumbered registers belong to no stage.
set stage_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    if {![string match {*u_lane.*/D} $name]} continue
    if {[regexp {u_lane\.sum_[a-z]+} $name]} {
        dict lappend stage_pins 8 $pin
    } elseif {[regexp {u_lane\.[a-z_0-9]*_([1-7])(\[[0-9]+\])*\$} $name -> stage]} {
        dict lappend stage_pins $stage $pin
    }
}

# Launching only from register clock pins leaves out the SRAM outputs and the ports.
# The data arrival counts from the clock edge at the port, so the insertion delay
# up to the launching register's clock pin is taken off. The path end's own source
# latency is only the latency set in the SDC, which is zero here.
set launch [all_registers -edge_triggered -clock_pins]

proc launch_latency {startpoint} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "is_clock"]
    return [get_property [lindex $clock_pin 0] arrival_max_rise]
}

# WORST PATH OF EACH STAGE

puts "stage balance of $def_file"
puts "SDC $sdc_file, slow corner, parasitics $parasitics"
puts "path delay: data arrival at the endpoint less the clock arrival at the launching register, clock-to-output included"
puts ""
puts [format "%-6s %9s %10s %10s  %s" stage endpoints "delay ns" "slack ns" "worst endpoint (by delay)"]

set failures 0
set delays [dict create]
for {set stage 1} {$stage <= 8} {incr stage} {
    if {![dict exists $stage_pins $stage]} {
        puts [format "%-6s %9d %10s %10s" $stage 0 - -]
        puts "FAIL: stage $stage has no registers in the design"
        incr failures
        continue
    }
    set pins [dict get $stage_pins $stage]
    set ends [find_timing_paths -from $launch -to $pins -path_delay max \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    set worst_delay ""
    set worst_slack ""
    set worst_pin ""
    # Path ends go stale at the next timing query, so their figures are read first.
    set figures {}
    foreach end $ends {
        lappend figures [list [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end pin]] [get_property $end startpoint]]
    }
    foreach figure $figures {
        lassign $figure arrival slack pin startpoint
        set delay [expr {$arrival - [launch_latency $startpoint]}]
        if {$worst_delay eq "" || $delay > $worst_delay} {
            set worst_delay $delay
            set worst_pin $pin
        }
        if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
    }
    if {$worst_delay eq ""} {
        puts [format "%-6s %9d %10s %10s" $stage [llength $pins] untimed -]
        puts "FAIL: stage $stage has no timed path from a register"
        incr failures
        continue
    }
    puts [format "%-6s %9d %10.3f %10.3f  %s" $stage [llength $pins] $worst_delay $worst_slack $worst_pin]
    dict set delays $stage $worst_delay
}

# BALANCE

puts ""
if {[dict size $delays] >= 2} {
    set longest_stage ""
    set shortest_stage ""
    dict for {stage delay} $delays {
        if {$longest_stage eq "" || $delay > [dict get $delays $longest_stage]} { set longest_stage $stage }
        if {$shortest_stage eq "" || $delay < [dict get $delays $shortest_stage]} { set shortest_stage $stage }
    }
    set spread [expr {[dict get $delays $longest_stage] - [dict get $delays $shortest_stage]}]
    set line [format "stage %s %.3f ns against stage %s %.3f ns, spread %.3f ns (limit %.1f ns)" \
        $longest_stage [dict get $delays $longest_stage] $shortest_stage [dict get $delays $shortest_stage] $spread $stage_limit]
    if {$spread > $stage_limit} {
        puts "FAIL: $line"
        incr failures
    } else {
        puts "ok:   $line"
    }
}

if {$failures} {
    puts "check_stage_balance: $failures failures in $def_file"
    exit 1
}
puts "check_stage_balance: stages within $stage_limit ns in $def_file"
exit 0
