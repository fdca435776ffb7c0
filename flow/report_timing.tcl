# TIMING AFTER PLACEMENT

estimate_parasitics -placement
set report $build_dir/place/timing.rpt
set channel [open $report w]

puts $channel "setup at the slow corner after placement (derates and uncertainty from the functional constraints)"
puts $channel [format "WNS %.3f ns" [sta::worst_slack -max]]
puts $channel [format "TNS %.3f ns" [sta::total_negative_slack -max]]
puts $channel [format "hold WNS %.3f ns" [sta::worst_slack -min]]
puts $channel ""

# Lane stage groups: registers named *_N hold stage N, the sums stage 8. Paths from
# SRAM outputs and ports are left out.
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
set launch [all_registers -edge_triggered -clock_pins]
puts $channel [format "%-6s %8s %10s  %s" stage endpoints "slack ns" "worst endpoint"]
foreach stage [lsort -integer [dict keys $stage_pins]] {
    set pins [dict get $stage_pins $stage]
    set ends [find_timing_paths -from $launch -to $pins -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        puts $channel [format "%-6s %8d %10s" $stage [llength $pins] untimed]
        continue
    }
    set worst [lindex $ends 0]
    puts $channel [format "%-6s %8d %10.3f  %s" $stage [llength $pins] [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
