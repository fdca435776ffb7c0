source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/route/route.odb
set_extraction_rules_file $rcx_rules
source $flow_dir/scenes.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook before_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build_dir/eco
file mkdir $stage_dir

proc scene_slacks {} {
    set slacks {}
    foreach scene [get_scenes] {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
            lappend slacks [get_property $scene name] $side $slack
        }
    }
    return $slacks
}

proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return $nets
}

# TIMING ON THE ROUTED WIRES

# The route stage extracted this same layout.
read_spef_by_corner $build_dir/route/route.spef
set before_slacks [scene_slacks]
set before_electrical [electrical_misses]
# Nets with a wiring fault are routed again. A loop joins a net to itself and is
# only counted.
proc wiring_counts {} {
    if {![has_layout_hook wiring_faults]} { return [list "not checked" "not checked" {}] }
    set faults 0
    set loops 0
    set nets {}
    foreach {kind net} [layout_hook wiring_faults] {
        if {$kind eq "loop"} {
            incr loops
        } else {
            incr faults
            lappend nets $net
        }
    }
    return [list $faults $loops $nets]
}
lassign [wiring_counts] before_wiring before_loops wiring_nets
set before_masters [cell_masters]
set before_nets [dict create]
foreach inst [$block getInsts] { dict set before_nets [$inst getName] [cell_nets $inst] }

# REPAIR

# The fixes run on extracted parasitics of the routed wires, and only where a
# limit is missed: the repair would otherwise pad every endpoint that it finds
# narrow. Each change then moves only its own cells and reroutes only the nets on
# its pins.
# The worst of every scene: worst_slack alone reads the current mode's.
set worst_setup 1e9
set worst_hold 1e9
foreach {scene side slack} $before_slacks {
    if {$slack eq "none"} continue
    if {$side eq "max" && $slack < $worst_setup} { set worst_setup $slack }
    if {$side eq "min" && $slack < $worst_hold} { set worst_hold $slack }
}
set repairs {}
global_route -start_incremental
if {$before_electrical > 0} {
    repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    lappend repairs electrical
}
if {$worst_setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
    lappend repairs setup
}
if {$worst_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    lappend repairs hold
}
puts "ECO repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none needed}}]"

set after_masters [cell_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $after_masters {
    if {![dict exists $before_masters $name]} {
        lappend added $name
    } elseif {[dict get $before_masters $name] ne $master} {
        lappend resized $name
    }
}
dict for {name master} $before_masters {
    if {![dict exists $after_masters $name]} { lappend removed $name }
}

# Unchanged cells are locked while the new and resized ones are legalized.
set changed [concat $added $resized]
set changed_set [dict create]
foreach name $changed { dict set changed_set $name 1 }
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $changed_set [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTE

# The nets on the pins of new and resized cells, and the nets that removed cells
# left, where they still exist.
set rerouted [dict create]
foreach name $changed {
    foreach net [cell_nets [$block findInst $name]] { dict set rerouted $net 1 }
}
foreach name $removed {
    foreach net [dict get $before_nets $name] {
        if {[$block findNet $net] ne "NULL"} { dict set rerouted $net 1 }
    }
}
foreach net $wiring_nets { dict set rerouted $net 1 }
set rerouted [dict keys $rerouted]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# With nothing changed the routed wires stand, and nothing is routed again.
file delete $stage_dir/congestion.rpt
set overflow "0 gcell edges, nothing rerouted"
set drc_count 0
if {[llength $rerouted]} {
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    set overflow 0
    if {[file exists $stage_dir/congestion.rpt]} {
        set file [open $stage_dir/congestion.rpt]
        set overflow [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    set overflow "$overflow gcell edges"
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
    if {[file exists $stage_dir/route_drc.rpt]} {
        set file [open $stage_dir/route_drc.rpt]
        set drc_count [regexp -all -line {^violation type} [read $file]]
        close $file
    }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
lassign [wiring_counts] wiring_faults wiring_loops

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

# TIMING AFTER

extract_by_corner $stage_dir/eco.def $stage_dir/eco.spef
read_spef_by_corner $stage_dir/eco.spef
set after_slacks [scene_slacks]
set after_electrical [electrical_misses]

# CHANGE LIST

set report [open $stage_dir/changes.rpt w]
puts $report [format "%-10s %-9s %-9s %s" scene check before after]
foreach {scene side slack} $before_slacks {scene_after side_after slack_after} $after_slacks {
    puts $report [format "%-14s %-5s %9s %9s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack $slack_after]
}
puts $report "electrical misses: $before_electrical before, $after_electrical after"
puts $report ""
puts $report "added cells: [llength $added]"
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-40s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "resized cells: [llength $resized]"
foreach name $resized {
    puts $report [format "  %-40s %s -> %s" $name [dict get $before_masters $name] [dict get $after_masters $name]]
}
puts $report "removed cells: [llength $removed]"
foreach name $removed { puts $report "  $name [dict get $before_masters $name]" }
puts $report "rerouted nets: [llength $rerouted]"
foreach name $rerouted { puts $report "  $name" }
close $report

report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/timing.rpt
# Each endpoint's hold slack at the fast corner, for the comparison with sign-off.
report_checks -path_delay min -scenes fast_func -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
    > $stage_dir/hold_fast_func.txt
report_checks -path_delay min -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt

report_stage eco [list \
    "cells added: [llength $added]" \
    "cells resized: [llength $resized]" \
    "cells removed: [llength $removed]" \
    "nets rerouted: [llength $rerouted], [llength $wiring_nets] of them for wiring faults" \
    [format "%-28s %s" "ECO route overflow" $overflow] \
    "repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none needed}}]" \
    "electrical misses: $after_electrical" \
    "antenna faults after detailed route: $antennas" \
    "router DRC markers: $drc_count" \
    "wiring faults: $wiring_faults" \
    "wiring loops: $wiring_loops" \
    "unrouted nets: $unrouted"]
