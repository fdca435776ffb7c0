# DETAILED ROUTE

proc route_and_check {} {
    global stage_dir antenna_margin
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    set rounds 0
    while {$antennas > 0 && $rounds < 3} {
        repair_antennas -ratio_margin $antenna_margin
        detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
        incr rounds
    }
    set markers 0
    if {[file exists $stage_dir/route_drc.rpt]} {
        set file [open $stage_dir/route_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    list $antennas $rounds $markers
}
# The guides of the global route live in the session that made them.
if {![info exists global_routed_here]} { set global_overflow [route_touched $rerouted $stage_dir/congestion.rpt] }
lassign [route_and_check] antennas antenna_rounds drc_count

# TIMING ON THE ROUTED WIRES

proc extract_routed {name} {
    write_def $::stage_dir/$name.def
    extract_by_corner $::stage_dir/$name.def $::stage_dir/$name.spef
    read_spef_by_corner $::stage_dir/$name.spef
}
extract_routed routed
set misses [timing_misses "on the routed wires"]
lassign [eco_slacks] routed_setup routed_hold
eco_timing_report $stage_dir/routed_timing.rpt

# REPAIR

set route_repairs {}
set round 0
while {[llength $misses] && $round < $eco2_repair_rounds} {
    incr round
    global_route -start_incremental
    set nets [repair_new_logic $misses]
    lappend route_repairs "[join $misses {, }] (round $round)"
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
    }
    set global_overflow [eco_end_route $stage_dir/congestion_repair.rpt]
    lassign [route_and_check] antennas antenna_rounds drc_count
    extract_routed routed
    set misses [timing_misses "on the routed wires after repair round $round"]
    eco_timing_report $stage_dir/repaired_timing.rpt
}
# What still misses is kept in the stage's summary and left to sign-off.
set route_misses $misses
if {[llength $misses]} { puts "ECO timing still misses [join $misses {, }] after $round repair rounds" }

write_db $stage_dir/detailed_route.odb
save_state detailed_route {new_names new_nets rerouted route_repairs route_misses antennas antenna_rounds drc_count
    global_overflow routed_setup routed_hold}
