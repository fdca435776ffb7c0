# FILL AND OUTPUTS

filler_placement $fill_cells
global_connect
check_placement -verbose

# The DEF and database go first, as extraction drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
extract_by_corner $stage_dir/final.def $stage_dir/final.spef
read_spef_by_corner $stage_dir/final.spef
lassign [eco_slacks] final_setup final_hold

# CHANGE LIST

source $flow_dir/regions.tcl
set after_masters [cell_masters]
set added {}
set resized {}
dict for {name master} $after_masters {
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $before_masters $name]} {
        lappend added $name
    } elseif {[dict get $before_masters $name] ne $master} {
        lappend resized $name
    }
}
set moved 0
dict for {name location} $before_locations {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
}

# Cells by unit and by the region that the unit's cells are placed in.
set regions [find_regions]
proc cell_group {name} {
    set unit [unit_of_name $name]
    if {![dict exists $::region_of_unit $unit]} {
        # the top's own cells by the region that they stand in
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { return "top -" }
        lassign [inst_center $inst] x y
        dict for {region boxes} $::regions {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return "top $region" }
            }
        }
        return "top -"
    }
    set register [register_of_name $name]
    set region [expr {[dict exists $::region_of_registers $register] ? [dict get $::region_of_registers $register] : [dict get $::region_of_unit $unit]}]
    return "$unit $region"
}
set tally [dict create]
foreach {kind names} [list added $added resized $resized removed [lmap entry $removed { lindex $entry 0 }]] {
    foreach name $names { dict incr tally "[cell_group $name] $kind" }
}
set net_tally [dict create]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    dict incr net_tally [expr {$driver eq "" ? "top -" : [cell_group [$driver getName]]}]
}
set groups [lsort -unique [concat [lmap key [dict keys $tally] { lrange $key 0 1 }] [dict keys $net_tally]]]

set report [open $stage_dir/changes.rpt w]
puts $report [format "%-16s %-11s %6s %8s %8s %6s %9s" unit region added resized removed moved rerouted]
foreach group $groups {
    set counts {}
    foreach kind {added resized removed} {
        lappend counts [expr {[dict exists $tally "$group $kind"] ? [dict get $tally "$group $kind"] : 0}]
    }
    set nets [expr {[dict exists $net_tally $group] ? [dict get $net_tally $group] : 0}]
    puts $report [format "%-16s %-11s %6d %8d %8d %6d %9d" {*}$group {*}$counts 0 $nets]
}
puts $report [format "%-16s %-11s %6d %8d %8d %6d %9d" all "" [llength $added] [llength $resized] [llength $removed] $moved \
    [llength $rerouted]]
puts $report ""
puts $report "added cells: [llength $added]"
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-60s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "resized cells: [llength $resized]"
foreach name $resized {
    puts $report [format "  %-60s %s -> %s" $name [dict get $before_masters $name] [dict get $after_masters $name]]
}
puts $report "removed cells: [llength $removed]"
foreach entry $removed {
    lassign $entry name master
    lassign [dict get $before_locations $name] x y
    puts $report [format "  %-60s %-18s %10.2f %10.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "moved cells: $moved"
puts $report "new clock sinks: [llength $clock_joins]"
foreach entry $clock_joins { puts $report "  [lindex $entry 0] on [lindex $entry 1], [lindex $entry 2] sinks" }
puts $report "new clock buffers: [llength $clock_buffers]"
foreach name $clock_buffers { puts $report "  $name" }
puts $report "new clock gates: [llength $new_gates]"
foreach name $new_gates { puts $report "  $name" }
puts $report "new scan flops: [llength $stitched]"
foreach entry $stitched { puts $report [format "  %s after %s (%.1f um)" {*}[lrange $entry 0 2]] }
puts $report "rerouted nets: [llength $rerouted]"
foreach name $rerouted { puts $report "  $name" }
puts $report "removed nets: [llength $dead_nets]"
foreach name $dead_nets { puts $report "  $name" }
close $report

report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast_func -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
    > $stage_dir/hold_fast_func.txt
report_checks -path_delay min -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt
eco_timing_report $stage_dir/final_timing.rpt

set flop_count [llength $new_flops]
report_stage [file tail $stage_dir] [list \
    [format "%-28s %d" "new flops" $flop_count] \
    [format "%-28s %d" "new clock gates" [llength $new_gates]] \
    [format "%-28s %d" "new clock buffers" [llength $clock_buffers]] \
    [format "%-28s %d" "cells added" [llength $added]] \
    [format "%-28s %d" "cells resized" [llength $resized]] \
    [format "%-28s %d" "cells removed" [llength $removed]] \
    [format "%-28s %d" "cells moved" $moved] \
    [format "%-28s %d" "nets rerouted" [llength $rerouted]] \
    [format "%-28s %.3f ns, hold %.3f ns" "new logic at placement" $placed_setup $placed_hold] \
    [format "%-28s %.3f ns, hold %.3f ns" "new logic at global route" $global_setup $global_hold] \
    [format "%-28s %.3f ns, hold %.3f ns" "new logic after routing" $routed_setup $routed_hold] \
    [format "%-28s %.3f ns, hold %.3f ns" "new logic final" $final_setup $final_hold] \
    [format "%-28s %s gcell edges" "ECO route overflow" $global_overflow] \
    "repairs: placement [expr {[llength $place_repairs] ? [join $place_repairs {, }] : {none}}]; global route [expr {[llength $global_repairs] ? [join $global_repairs {, }] : {none}}]; routed [expr {[llength $route_repairs] ? [join $route_repairs {; }] : {none}}]" \
    "timing misses after repair: [expr {[llength $route_misses] ? [join $route_misses {, }] : {none}}]" \
    "electrical misses: [electrical_misses]" \
    "antenna faults after detailed route: $antennas, $antenna_rounds repair rounds" \
    "router DRC markers: $drc_count" \
    "chains: $shortest to $longest flops"]
