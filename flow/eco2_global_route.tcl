# GLOBAL ROUTE

set global_overflow [route_touched $rerouted $stage_dir/congestion.rpt]

# TIMING AT GLOBAL ROUTE

# A repair round here takes hold, with the clock leaves and shift paths routed.
estimate_parasitics -global_routing
set misses [timing_misses "at global route"]
eco_timing_report $stage_dir/global_timing.rpt
set global_repairs {}
if {[llength $misses]} {
    global_route -start_incremental
    foreach name [repair_new_logic $misses] {
        if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
    }
    set global_repairs $misses
    set global_overflow [eco_end_route $stage_dir/congestion_repair.rpt]
    estimate_parasitics -global_routing
    timing_misses "at global route after repair"
    eco_timing_report $stage_dir/global_repaired_timing.rpt
}
lassign [eco_slacks] global_setup global_hold

set global_routed_here 1
write_db $stage_dir/global_route.odb
save_state global_route {new_names new_nets rerouted global_overflow global_setup global_hold global_repairs}
