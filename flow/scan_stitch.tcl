source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/place/place.odb
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
set_rc_by_corner

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build_dir/stitch
file mkdir $stage_dir

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} { regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName] }
proc is_repeater {inst} { expr {[is_buffer $inst] || [is_inverter $inst]} }
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads reached through buffers and inverters, each with its polarity. Scan
# inputs are left out, as the chains are stitched afresh below.
proc sinks_of {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [output_of $inst]
            if {$out ne "NULL"} { lappend found {*}[sinks_of $out [expr {$inverted ^ [is_inverter $inst]}]] }
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

proc repeaters_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
        lappend found $inst
        set out [output_of $inst]
        if {$out ne "NULL"} { lappend found {*}[repeaters_of $out] }
    }
    return $found
}

# Cuts a list of {x y item} into groups of nearly equal size by halving along
# the longer side.
proc split_by_place {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set lower [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $items]) * $lower / $groups))}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
        [split_by_place [lrange $sorted $cut end] [expr {$groups - $lower}]]
}

proc mean {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    expr {$total / [llength $values]}
}

proc q_slack {inst} {
    set paths [find_timing_paths -through [get_pins "[$inst getName]/Q"] -path_delay max -group_path_count 1]
    if {![llength $paths]} { return "" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# REGISTER COPIES

estimate_parasitics -placement

set heavy {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![string match {g_lane\\\[*\\\].u_lane.*} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set sinks [sinks_of $net]
    if {[llength $sinks] > $lane_max_sinks} { lappend heavy [list $inst $sinks [q_slack $inst]] }
}

set copies {}
set inverter_count 0
set copy_inverter [[ord::get_db] findMaster sg13g2_inv_1]
foreach entry $heavy {
    lassign $entry inst sinks slack_before
    set name [$inst getName]
    set master [$inst getMaster]
    set q_net [[$inst findITerm Q] getNet]
    set old_repeaters [repeaters_of $q_net]
    set groups [expr {([llength $sinks] + $lane_max_sinks - 1) / $lane_max_sinks}]
    set items [lmap sink $sinks { list {*}[center_of [[lindex $sink 0] getInst]] {*}$sink }]
    set parts [split_by_place $items $groups]

    # The original keeps the group nearest to it.
    lassign [center_of $inst] home_x home_y
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $parts]} {incr index} {
        set part [lindex $parts $index]
        set x [mean [lmap item $part { lindex $item 0 }]]
        set y [mean [lmap item $part { lindex $item 1 }]]
        set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
    }

    set number 0
    for {set index 0} {$index < [llength $parts]} {incr index} {
        set part [lindex $parts $index]
        if {$index == $best} {
            set target $q_net
        } else {
            incr number
            set copy [odb::dbInst_create $block $master "${name}_copy$number"]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin ne "SCD"} { [$copy findITerm $pin] connect $net }
            }
            set target [odb::dbNet_create $block "${name}_copy${number}_q"]
            [$copy findITerm Q] connect $target
            [$copy findITerm SCD] connect $target
            set x [mean [lmap item $part { lindex $item 0 }]]
            set y [mean [lmap item $part { lindex $item 1 }]]
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            lappend copies [list $copy $name [llength $part] $slack_before]
        }
        # Inverted sinks share one new inverter a group.
        set inverted_net ""
        foreach item $part {
            lassign $item x y iterm inverted
            set net $target
            if {$inverted} {
                if {$inverted_net eq ""} {
                    incr inverter_count
                    set inverter [odb::dbInst_create $block $copy_inverter "${name}_inv$index"]
                    [$inverter findITerm A] connect $target
                    set inverted_net [odb::dbNet_create $block "${name}_inv${index}_y"]
                    [$inverter findITerm Y] connect $inverted_net
                    $inverter setLocation [expr {int($x)}] [expr {int($y)}]
                    $inverter setPlacementStatus PLACED
                }
                set net $inverted_net
            }
            $iterm disconnect
            $iterm connect $net
        }
    }

    # The old repeaters drive nothing now.
    foreach repeater [lreverse $old_repeaters] {
        set out [output_of $repeater]
        if {$out ne "NULL" && [llength [$out getITerms]] <= 1 && ![llength [$out getBTerms]]} {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $out
        }
    }
}
global_connect
puts "register copies: [llength $copies] for [llength $heavy] lane registers over $lane_max_sinks sinks, $inverter_count inverters"

# TAP REACH

# Copies of a tap's input register sit with their loads, some beside the line
# buffer stack, further from the port's buffer than a lane reaches. The loads
# beyond tap_reach share a buffer halfway to them.
set reach [expr {round($tap_reach * $dbu)}]
set reach_buffers 0
set reach_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || ![regexp {^(cam|disp)_} [$term getName]]} continue
    set port_net [$term getNet]
    if {$port_net eq "NULL"} continue
    foreach port_load [$port_net getITerms] {
        set buffer [$port_load getInst]
        if {![is_buffer $buffer]} continue
        set net [output_of $buffer]
        if {$net eq "NULL"} continue
        lassign [center_of $buffer] home_x home_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [center_of [$iterm getInst]] x y
            if {abs($x - $home_x) + abs($y - $home_y) > $reach} { lappend far [list $x $y $iterm] }
        }
        if {![llength $far]} continue
        set x [expr {([mean [lmap item $far { lindex $item 0 }]] + $home_x) / 2.0}]
        set y [expr {([mean [lmap item $far { lindex $item 1 }]] + $home_y) / 2.0}]
        set name "[$buffer getName]_reach"
        set repeater [odb::dbInst_create $block $reach_master $name]
        [$repeater findITerm A] connect $net
        set far_net [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm X] connect $far_net
        foreach item $far {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $far_net
        }
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        incr reach_buffers
    }
}
global_connect
puts "tap nets beyond [format %.0f $tap_reach] um: $reach_buffers, each given a buffer halfway"

# SCAN CHAINS

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops [list {*}[center_of $inst] $inst] }
}
set flop_count [llength $flops]

# Each chain takes one horizontal band of the die, east along its lower half
# and back west along its upper half, so both ends stay near the west edge.
# Along each half, the flops on one clock net (one gate's group) follow each
# other, groups in the order of their mean place. A hop between two subtrees
# of the clock is hold-checked across their skew, in every mode, since the
# flop's scan input check does not depend on the scan enable.
proc clock_net_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}
proc order_by_clock {items decreasing} {
    set places [dict create]
    foreach item $items { dict lappend places [clock_net_of [lindex $item 2]] [lindex $item 0] }
    set keyed {}
    foreach item $items {
        set group [clock_net_of [lindex $item 2]]
        set position [expr {round([tcl::mathop::+ {*}[dict get $places $group]] / double([llength [dict get $places $group]]))}]
        lappend keyed [list $position $group {*}$item]
    }
    set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer $order -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    lmap item $keyed { lrange $item 2 end }
}
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set out [order_by_clock [lrange $band 0 [expr {$middle - 1}]] 0]
    set back [order_by_clock [lrange $band $middle end] 1]
    lappend chains [lmap item [concat $out $back] { lindex $item 2 }]
}

# A chain must not end on the first stage of a synchronizer, because its Q
# would then also drive an output port. Such a flop swaps places with the
# nearest free flop in the middle of its chain.
proc first_stage {inst} {
    set name [$inst getName]
    expr {[regexp {_sync\.stage\\?\[0\\?\]} $name] || [regexp {_reset\.first\$} $name]}
}
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set end [expr {[llength $order] - 1}]
    if {[first_stage [lindex $order $end]]} {
        for {set index [expr {$end / 2}]} {$index < $end} {incr index} {
            if {![first_stage [lindex $order $index]]} break
        }
        set tail [lindex $order $end]
        lset order $end [lindex $order $index]
        lset order $index $tail
        lset chains $chain $order
        incr moved
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out is tied low in the netlist. The tie and its buffers go.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
        set net $old
        while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            set input [expr {[is_buffer $driver] ? [[$driver findITerm A] getNet] : "NULL"}]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
            if {$net ne "NULL" && [llength [$net getITerms]] != 1} break
        }
    }
}

set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order { puts $chain_file "  [$inst getName]" }
}
close $chain_file

set lengths [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $scan_chains over $flop_count flops, lengths $shortest to $longest, $moved tails moved off a synchronizer"
if {$longest > $shortest * (1.0 + $scan_length_spread)} { error "scan chain lengths $shortest to $longest spread over [expr {100 * $scan_length_spread}]%" }

# PORT BUFFERS

# The scan outputs were constant when the ports were buffered, and the reset pins
# are left out by that command, so each gets its buffer here.
set port_nets {}
foreach port [concat [get_ports {core_rst_n fabric_rst_n}] [get_ports scan_out*]] {
    lappend port_nets [get_full_name [get_nets -of_objects $port]]
}
# Later repair takes a buffer on a port without a delay out again (the resets
# lost theirs in route-6), so these are kept.
foreach name $port_nets {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net $name -buffer_name port_buffer -net_name ${name}_port]
    set_dont_touch [get_cells [get_full_name $buffer]]
}
puts "port buffers added: [llength $port_nets]"

# REPAIR

# scan_en is held constant in the constraints, so repair skips its net unless
# asked to buffer case-analysis ports.
estimate_parasitics -placement
repair_design -case_ports

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Largest fan-out on the scan_en tree, through buffers and inverters.
proc tree_fanout {net} {
    set worst [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set worst [expr {max($worst, [tree_fanout [$out getNet]])}] }
        }
    }
    return $worst
}
set scan_enable_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
puts "scan_en tree: largest fan-out $scan_enable_fanout"
if {$scan_enable_fanout > $max_fanout} { error "scan_en tree drives $scan_enable_fanout pins from one net" }

# COPY REPORT

estimate_parasitics -placement
set copy_file [open $stage_dir/register_copies.rpt w]
puts $copy_file [format "%-70s %6s %10s %10s %8s" copy sinks "before ns" "after ns" "gain ns"]
foreach entry $copies {
    lassign $entry copy original sinks before
    set after [q_slack $copy]
    set gain [expr {$before ne "" && $after ne "" ? [format %.3f [expr {$after - $before}]] : "-"}]
    puts $copy_file [format "%-70s %6d %10s %10s %8s" [$copy getName] $sinks \
        [expr {$before eq "" ? "-" : [format %.3f $before]}] [expr {$after eq "" ? "-" : [format %.3f $after]}] $gain]
}
set left_over 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![string match {g_lane\\\[*\\\].u_lane.*} [$inst getName]]} continue
    if {[llength [sinks_of [[$inst findITerm Q] getNet]]] > $lane_max_sinks} { incr left_over }
}
puts $copy_file ""
puts $copy_file "[llength $copies] copies of [llength $heavy] registers; lane registers over $lane_max_sinks sinks now: $left_over"
close $copy_file
if {$left_over} { error "$left_over lane registers still drive over $lane_max_sinks sinks" }

write_db $stage_dir/stitch.odb
write_def $stage_dir/stitch.def

report_stage stitch [list "scan chains $scan_chains, lengths $shortest to $longest" \
    "register copies [llength $copies]" "scan_en tree largest fan-out $scan_enable_fanout"]
