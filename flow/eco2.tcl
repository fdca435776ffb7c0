source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

# ECO2_DIR names another folder for a trial beside the ECO, with its own patch.
set stage_dir [expr {[info exists ::env(ECO2_DIR)] ? $::env(ECO2_DIR) : "$build_dir/eco2"}]
file mkdir $stage_dir

# STEPS

# Each step saves its database and a key over its inputs. A run starts at the
# first step whose key changed, from the database of the step before.
set steps {place global_route detailed_route finish}
set step_inputs [list $stage_dir/patch.tcl $build_dir/eco/eco.odb $build_dir/stitch/scan_chains.txt \
    $build_dir/stitch/register_copies.rpt $flow_dir/eco2.tcl $flow_dir/settings.tcl $flow_dir/regions.tcl \
    $flow_dir/scenes.tcl $flow_dir/parasitics.tcl $root_dir/constraints/verdite_csc.func.sdc \
    $root_dir/constraints/verdite_csc.shift.sdc $root_dir/constraints/verdite_csc.capture.sdc]
if {[file exists $root_dir/tools/layout_hooks.tcl]} { lappend step_inputs $root_dir/tools/layout_hooks.tcl }
set step_keys [dict create]
set key ""
foreach step $steps {
    set files [expr {$step eq "place" ? $step_inputs : {}}]
    lappend files $flow_dir/eco2_$step.tcl
    set key [lindex [exec sh -c "{ echo $key; sha256sum [join $files { }]; } | sha256sum"] 0]
    dict set step_keys $step $key
}
set start_step [lindex $steps 0]
set previous ""
foreach step $steps {
    set key_file $stage_dir/$step.key
    set saved [expr {[file exists $key_file] ? [string trim [exec cat $key_file]] : ""}]
    if {$saved ne [dict get $step_keys $step] || ($step ne "finish" && ![file exists $stage_dir/$step.odb])} {
        set start_step $step
        break
    }
    set previous $step
    set start_step ""
}
# ECO2_STOP ends the run after the named step, to judge it before routing.
set stop_step [expr {[info exists ::env(ECO2_STOP)] ? $::env(ECO2_STOP) : "finish"}]
if {$stop_step ni $steps} { error "ECO2_STOP names $stop_step, not one of $steps" }
if {$start_step eq ""} {
    puts "ECO 2: every step is up to date"
    exit 0
}
puts "ECO 2: starting at step $start_step"

# DATABASE

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db [expr {$previous eq "" ? "$build_dir/eco/eco.odb" : "$stage_dir/$previous.odb"}]
set_extraction_rules_file $rcx_rules
source $flow_dir/scenes.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook before_repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $stage_dir/patch.tcl

# ECO SETTINGS

set eco2_branch_reach 80      ;# um from a released driver to a new gate on its net
set eco2_corridor 60          ;# um of the east slot's west edge kept free of new cells beside the lanes
set eco2_clock_reach 60       ;# um from a flop to the clock leaf that it joins
set eco2_tree_reach 80        ;# um from a flop to a released reset or scan enable net that it joins
# The chains are 1159 and 1160 flops long, so 57 more on one chain still keeps
# every chain within scan_length_spread of the shortest.
set eco2_chain_room 56        ;# new flops a chain
set eco2_route_rounds 4       ;# incremental global route sessions at most
set eco2_setup_margin 0.55    ;# ns, on the paths through the new logic
set eco2_repair_margin 0.6    ;# ns
set eco2_repair_rounds 2
set eco2_placer 1             ;# the placer moves the new cells before legalization
set eco2_placer_density 0.92

# COMMON

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# Variables that a later step needs are written beside the step's database,
# with those of the steps before.
set state_names {}
proc save_state {step names} {
    lappend ::state_names {*}$names
    set ::state_names [lsort -unique $::state_names]
    set file [open $::stage_dir/$step.state.tcl w]
    puts $file [list set ::state_names $::state_names]
    foreach name $::state_names { puts $file [list set ::$name [set ::$name]] }
    close $file
}

# Ends the open incremental route session and returns the gcell edges over
# capacity, counted from the markers that this session stored. A session
# without overflow stores none and would leave the last session's in place, so
# those are cleared first. While edges stay over, a further session reroutes
# the nets around them.
proc route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} { return 0 }
    return [$category getMarkerCount]
}
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}
proc eco_end_route {report} {
    file delete $report
    clear_route_markers
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
    set overflow [route_markers]
    set round 1
    while {$overflow > 0 && $round < $::eco2_route_rounds} {
        puts "ECO route session $round left $overflow gcell edges over capacity; rerouting around them"
        clear_route_markers
        global_route -start_incremental
        global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
        set overflow [route_markers]
        incr round
    }
    puts "ECO route: $overflow gcell edges over capacity after $round session(s)"
    return $overflow
}

# A session that starts from a saved database touches each net to route once
# inside an incremental session, which routes the nets that changed in it.
proc route_touched {names report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name to route is missing" }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
    return [eco_end_route $report]
}

# Pins of the new logic for timing: the changed endpoints, the new registers'
# inputs and outputs, and the scan inputs behind the new flops.
proc eco_timing_pins {} {
    set ends {}
    foreach {name pin reference} $::eco_endpoints {
        if {$name ne "port"} { lappend ends "$name/$pin" }
    }
    foreach {name master sibling clock data} $::eco_new_flops { lappend ends "$name/D" "$name/SCD" }
    foreach {name master sibling enable} $::eco_new_gates { lappend ends "$name/GATE" }
    foreach entry $::stitched { lappend ends "[lindex $entry 3]/SCD" }
    set starts {}
    foreach {name master sibling clock data} $::eco_new_flops { lappend starts "$name/CLK" }
    list [get_pins -quiet $ends] [get_pins -quiet $starts]
}

# Worst slack of each check on the paths through the new logic, over every scene.
proc eco_slacks {} {
    lassign [eco_timing_pins] ends starts
    set slacks {}
    foreach side {max min} {
        set worst 1e9
        foreach selection [list [list -to $ends] [list -from $starts]] {
            if {![llength [lindex $selection 1]]} continue
            set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} { set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}] }
        }
        lappend slacks $worst
    }
    return $slacks
}

proc eco_timing_report {file} {
    lassign [eco_timing_pins] ends starts
    set channel [open $file w]
    close $channel
    foreach side {max min} {
        report_checks -path_delay $side -to $ends -group_path_count 5 -format end >> $file
        report_checks -path_delay $side -to $ends -fields {slew cap fanout} -digits 3 >> $file
        report_checks -path_delay $side -from $starts -fields {slew cap fanout} -digits 3 >> $file
    }
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Released cells and nets are held, so that a repair round buffers and sizes
# only the ECO's own gates and nets. Released cells are also held in place, since
# the repair legalizes its buffers as it goes. Returns the nets on the cells that
# the round added or resized, which lose their wires.
proc repair_new_logic {misses} {
    global block new_names new_nets eco_cap_margin eco_slew_margin eco2_repair_margin eco_hold_margin
    set new_set [dict create]
    foreach name $new_names { dict set new_set $name 1 }
    set new_net_set [dict create]
    foreach name $new_nets { dict set new_net_set $name 1 }
    # New flops on released clock leaves make those leaves later, so a released
    # scan input on them can miss hold (-0.30 ns in capture mode in the first
    # routed trial). The nets into such hold ends may take hold buffers too.
    if {"hold" in $misses} {
        foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 2000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            if {[catch { set name [[sta::sta_to_db_net $net] getName] }]} {
                set name [string map {[ \\[ ] \\]} [get_full_name $net]]
            }
            if {[$block findNet $name] eq "NULL"} { error "hold end net $name not found in the database" }
            if {![dict exists $new_net_set $name]} {
                dict set new_net_set $name 1
                lappend new_nets $name
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_set [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    # the new clock leaves are held too
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $new_net_set [$net getName]] || [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
    }
    set before [cell_masters]
    if {"electrical" in $misses || "setup" in $misses} {
        repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    }
    # The repair places a crowded die again behind the clock tree unless told
    # not to, which would move released cells.
    if {"setup" in $misses} {
        repair_timing -setup -setup_margin $eco2_repair_margin -skip_placing_again
    }
    if {"hold" in $misses} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again
    }
    set repaired {}
    dict for {name master} [cell_masters] {
        if {![dict exists $before $name] || [dict get $before $name] ne $master} { lappend repaired $name }
    }
    set repaired_set [dict create]
    foreach name $repaired { dict set repaired_set $name 1 }
    foreach inst $held { $inst setPlacementStatus PLACED }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $repaired_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    set nets [dict create]
    foreach name $repaired {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {![dict exists $new_set $name]} { lappend new_names $name }
        foreach net [signal_nets $inst] {
            dict set nets [$net getName] 1
            if {![dict exists $new_net_set [$net getName]]} {
                lappend new_nets [$net getName]
                dict set new_net_set [$net getName] 1
            }
        }
    }
    puts "ECO repair of [join $misses {, }]: [llength $repaired] cells added or resized, [dict size $nets] nets"
    return [dict keys $nets]
}

# A class misses where the new logic's paths fall below their margin, or where
# any path of any scene fails. Sign-off's fast corner saw hold 71 ps below the
# flow's on route-21, so the new logic keeps eco_hold_margin.
proc timing_misses {label} {
    lassign [eco_slacks] setup hold
    set misses {}
    if {$setup < $::eco2_setup_margin || [sta::worst_slack -max] < 0} { lappend misses setup }
    if {$hold < $::eco_hold_margin || [sta::worst_slack -min] < 0} { lappend misses hold }
    if {[electrical_misses]} { lappend misses electrical }
    puts [format "ECO timing %s: new logic setup %.3f ns, hold %.3f ns; all paths setup %.3f ns, hold %.3f ns; misses: %s" \
        $label $setup $hold [sta::worst_slack -max] [sta::worst_slack -min] [expr {[llength $misses] ? [join $misses {, }] : "none"}]]
    return $misses
}

# RUN

set running 0
foreach step $steps {
    if {$step eq $start_step} { set running 1 }
    if {!$running} continue
    if {$previous ne ""} { source $stage_dir/$previous.state.tcl }
    puts "ECO 2: step $step"
    if {[catch {source $flow_dir/eco2_$step.tcl} message options]} {
        puts [dict get $options -errorinfo]
        exit 1
    }
    set file [open $stage_dir/$step.key w]
    puts $file [dict get $step_keys $step]
    close $file
    set previous $step
    if {$step eq $stop_step} break
}
