source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/cts/cts.odb
set_extraction_rules_file $rcx_rules
source $flow_dir/scenes.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook before_repair

set stage_dir $build_dir/route
file mkdir $stage_dir

# GLOBAL ROUTE

# The congestion report lists each gcell edge over its adjusted capacity. A stale
# report from an earlier run must not be counted.
proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set edges [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $edges
}
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repair.rpt

# A route that still overflows the real capacity stops here, before detailed
# routing. Overflow against the adjusted capacity alone is reported and goes on.
global_route -critical_nets_percentage $route_critical_nets -congestion_iterations 100 \
    -congestion_report_file $stage_dir/congestion.rpt -verbose

set grt_overflow [overflow_edges $stage_dir/congestion.rpt]
estimate_parasitics -global_routing
set grt_setup [sta::worst_slack -max]
set grt_hold [sta::worst_slack -min]
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns" $grt_setup $grt_hold]

# REPAIR ON ROUTED ESTIMATES

# The first sign-off pass found SRAM address pins over their slew limit and SRAM
# outputs over their load, which placement estimates missed, and hold into the
# input registers short at the fast corner.
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
# Pin swaps here cost hold slack, which is repaired later on extracted wires,
# and the repair was taken back whole for it (+0.136 ns against +0.813 ns).
repair_timing -setup -setup_margin $setup_target -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
set repair_overflow [overflow_edges $stage_dir/congestion_repair.rpt]
estimate_parasitics -global_routing
set repair_setup [sta::worst_slack -max]
set repair_hold [sta::worst_slack -min]
puts [format "after repair: setup WNS %.3f ns, hold WNS %.3f ns" $repair_setup $repair_hold]

# ANTENNAS

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
set antennas_global [check_antennas -report_file $stage_dir/antenna_global.rpt]
detailed_placement
check_placement -verbose

# DETAILED ROUTE

# Detailed routing starts only once global routing leaves no more gcell edges over
# their adjusted capacity than the settings allow. Judging a layout at global
# route stops here too.
write_db $stage_dir/global.odb
puts [format "global route for detailed routing: %d gcell edges over, setup WNS %.3f ns" $repair_overflow $repair_setup]
if {$repair_overflow > $route_overflow_allowed} {
    error "global routing leaves $repair_overflow gcell edges over their adjusted capacity, so detailed routing is not started"
}
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} { exit 0 }

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
# The wiring check is the router's own. Without it the figures are left unstated,
# which the route check refuses. A loop joins a net to itself and is listed apart.
set wiring_faults "not checked"
set wiring_loops "not checked"
if {[has_layout_hook wiring_faults]} {
    set found [layout_hook wiring_faults]
    set wiring_faults 0
    set wiring_loops 0
    foreach {kind net} $found { incr wiring_[expr {$kind eq "loop" ? "loops" : "faults"}] }
}

set drc_count 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set file [open $stage_dir/route_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# TIMING ON EXTRACTED WIRES

extract_by_corner $stage_dir/route.def $stage_dir/route.spef
read_spef_by_corner $stage_dir/route.spef
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay min -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt

report_stage route [list \
    [format "%-28s %d gcell edges" "global route overflow" $grt_overflow] \
    [format "%-28s %d gcell edges" "overflow after repair" $repair_overflow] \
    [format "%-28s %.3f ns" "setup WNS at global route" $grt_setup] \
    [format "%-28s %.3f ns" "hold WNS at global route" $grt_hold] \
    [format "%-28s %.3f ns" "setup WNS after repair" $repair_setup] \
    [format "%-28s %.3f ns" "hold WNS after repair" $repair_hold] \
    "antenna faults after global route: $antennas_global" \
    "antenna faults after detailed route: $antennas" \
    "router DRC markers: $drc_count" \
    "wiring faults: $wiring_faults" \
    "wiring loops: $wiring_loops" \
    "unrouted nets: $unrouted"]
