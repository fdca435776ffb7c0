source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/eco/eco.odb
source $flow_dir/scenes.tcl
source $platform/setRC.tcl
set_extraction_rules_file $rcx_rules

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook before_repair
set eco1_max_wire 200        ;# um, a buffer at least this often on the ECO's own nets

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build_dir/eco1
file mkdir $stage_dir

# The patch of scripts/eco_cones.py: new flops, copied gates and the endpoints
# that they drive, each net given as a reference into this database.
source $stage_dir/patch.tcl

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

set new_nets [dict create]

# A reference is "net NAME" (made here), "pin INSTANCE PIN" (the net on a cell's
# pin) or "port NAME".
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                dict set ::new_nets $name 1
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "ECO reference to a missing cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "ECO reference to the unconnected pin $name/$pin" }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default { error "ECO reference not understood: $reference" }
    }
    return $net
}

proc is_clock_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# The cell or port at the root of a clock net, through the tree's buffers.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_clock_buffer $driver]} {
            return [expr {$driver eq "" ? [[lindex [$net getBTerms] 0] getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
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

# Ends the open incremental route session and returns the gcell edges over
# capacity, counted from the global route markers that this session stored
# (the older ones are cleared first, since a session without overflow stores
# none and would otherwise leave the last session's in place). While edges
# stay over, a further session reroutes the nets around them, since each
# session's passes rip up the neighbours of the crowded edges: up to
# eco1_route_rounds sessions in all. The report file holds the last markers.
set eco1_route_rounds 4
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
    while {$overflow > 0 && $round < $::eco1_route_rounds} {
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

set before_masters [cell_masters]
set before_locations [dict create]
foreach inst [$block getInsts] { dict set before_locations [$inst getName] [$inst getLocation] }
global_route -start_incremental

# NEW FLOPS

# Each new register is the scan twin of its synthesized flop. A released flop of
# its own module on the same clock and reset gives it the clock root, the reset
# and the scan enable once it is placed.
set new_insts {}
set flop_siblings [dict create]
set new_flops {}
foreach {name master sibling data} $eco_new_flops {
    set twin [$db findMaster [dict get $scan_twins $master]]
    set flop [odb::dbInst_create $block $twin $name]
    set sibling_inst [$block findInst $sibling]
    if {$sibling_inst eq "NULL"} { error "no sibling $sibling for $name" }
    [$flop findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
    dict set new_nets "${name}_q" 1
    lappend new_insts $flop
    dict set flop_siblings $name $sibling_inst
    lappend new_flops $name
}

# COPIED GATES

foreach {name master connections} $eco_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} { error "could not create $name ($master)" }
    lappend new_insts $cell
}
foreach {name master connections} $eco_cells {
    set cell [$block findInst $name]
    foreach {pin reference} $connections {
        [$cell findITerm $pin] connect [reference_net $reference]
    }
}
foreach {name master sibling data} $eco_new_flops {
    [[$block findInst $name] findITerm D] connect [reference_net $data]
}
global_connect

# ENDPOINTS

# A changed register must have no copy from the stitch stage, which would keep the
# released logic.
set copies_file [open $build_dir/stitch/register_copies.rpt]
set copies [read $copies_file]
close $copies_file
foreach {name pin reference} $eco_endpoints {
    if {[string first "${name}_copy" $copies] >= 0} { error "$name has register copies, which the ECO does not handle" }
}

set released_nets {}
foreach {name pin reference} $eco_endpoints {
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released_nets [$old getName]
    }
    $iterm connect [reference_net $reference]
}

# DEAD LOGIC

# Gates and buffers left without loads are removed, back through their inputs. A
# net with only antenna diodes on it counts as unloaded.
set removed {}
set dead_nets {}
set lost_loads [dict create]
while {[llength $released_nets]} {
    set net [$block findNet [lindex $released_nets 0]]
    set released_nets [lrange $released_nets 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match sg13g2_antennanp [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
        set driver_master [[$driver getMaster] getName]
        if {[$driver isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $driver_master]} continue
        foreach input [signal_nets $driver] {
            if {$input ne $net} {
                lappend released_nets [$input getName]
                dict set lost_loads [$input getName] 1
            }
        }
        lappend removed [list [$driver getName] $driver_master]
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
    }
    lappend dead_nets [$net getName]
    odb::dbNet_destroy $net
}

# PLACEMENT

# A new flop starts at its sibling. A new gate starts at the mean of the pins that
# it joins on released cells, or, with none, of the new cells placed so far, and
# all settle over two more rounds. Legalization then moves only the new cells,
# with every other cell locked.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set anchored [dict create]
proc pin_mean {inst include} {
    global new_names anchored max_fanout
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [signal_nets $inst] {
        if {[sink_count $net] > $max_fanout * 4} continue
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            set name [$other getName]
            if {$other eq $inst} continue
            if {[dict exists $new_names $name] && !($include && [dict exists $anchored $name])} continue
            lassign [inst_center $other] px py
            incr sum_x $px
            incr sum_y $py
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
# A point inside a macro or its halo goes to the nearest released pin that the
# cell joins, which lies on a row.
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc off_macros {inst point} {
    global macro_boxes new_names
    lassign $point x y
    set inside 0
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside 1 }
    }
    if {!$inside} { return $point }
    set best $point
    set best_distance 1e15
    foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$other isBlock] || [dict exists $new_names [$other getName]]} continue
            lassign [inst_center $other] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} { set best [list $px $py]; set best_distance $distance }
        }
    }
    return $best
}
proc place_at {inst point} {
    lassign [off_macros $inst $point] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
# A copied gate sits with the released cells that its cone feeds, as the
# released cone did: its released loads, found forward through the new gates.
proc released_loads {inst} {
    global new_names
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    set loads {}
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    set name [$other getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[dict exists $new_names $name]} { lappend next $other } else { lappend loads $other }
                }
            }
        }
        set front $next
    }
    return $loads
}
foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [released_loads $inst] {
        if {[$load isBlock]} continue
        lassign [inst_center $load] px py
        incr sum_x $px
        incr sum_y $py
        incr count
    }
    set point [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [pin_mean $inst 0]}]
    if {$point eq ""} { error "new cell [$inst getName] has no released load and no released pin" }
    place_at $inst $point
    dict set anchored [$inst getName] 1
}

# A new gate takes a released value from the nearest point of its buffer tree,
# a register's copies from the stitch stage included, where the value has the
# same sense, as the released gates do.
set copy_file [open $build_dir/stitch/register_copies.rpt]
set register_copies [dict create]
foreach line [lrange [split [read $copy_file] \n] 1 end] {
    if {[regexp {^((\S+)_copy\d+)\s} $line -> copy original]} { dict lappend register_copies $original $copy }
}
close $copy_file
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
# the nets of a released value through buffers and inverter pairs, from the
# driver's own net and, for a register, from its copies' outputs
proc value_taps {net} {
    global register_copies block
    set driver [net_driver $net]
    set front [list [list $net 0 $driver]]
    if {$driver ne "" && [dict exists $register_copies [$driver getName]]} {
        foreach name [dict get $register_copies [$driver getName]] {
            set copy [$block findInst $name]
            lappend front [list [[$copy findITerm Q] getNet] 0 $copy]
        }
    }
    set taps {}
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted root
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {!$inverted} { lappend taps [list $net $root] }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    set out [[[$load getInst] findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
                    lappend next [list $out [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}] $root]
                }
            }
        }
        set front $next
    }
    return $taps
}

# A register's sinks, counted through buffers and inverters as the fanout check
# counts them; antenna diodes aside.
proc register_sinks {register} {
    set count 0
    set front [list [[$register findITerm Q] getNet]]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    lappend next [[[$load getInst] findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
                } elseif {$master ne "sg13g2_antennanp"} {
                    incr count
                }
            }
        }
        set front $next
    }
    return $count
}
# The cell whose value a net carries, above its buffers and inverters.
proc value_root {net} {
    lindex [value_root_sense $net] 0
}
# that cell, and 1 where the net carries its complement
proc value_root_sense {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { return [list "" $inverted] }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} { return [list $driver $inverted] }
        if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
}

# The sinks that an input pin brings a register: one, or through a buffer or an
# inverter, that cell's own sinks.
proc iterm_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} { return 1 }
    set count 0
    set front [list [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $load_master]} {
                    lappend next [[[$load getInst] findITerm [expr {[string match sg13g2_buf* $load_master] ? "X" : "Y"}]] getNet]
                } elseif {$load_master ne "sg13g2_antennanp"} {
                    incr count
                }
            }
        }
        set front $next
    }
    return $count
}

# A tap is taken only with room under Liberty's fanout limit on its net and, for
# a register, under the front end's limit of 16 sinks, unless the value has no
# other.
# One sink short of it, as the stitch stage sizes its copies, since a new flop
# stitched after a register can add a scan input behind it.
set register_sink_limit [expr {$lane_max_sinks}]
set copy_loads 0
set crowded [dict create]
set copy_needs [dict create]
# the input pins of the new cells, and the rewired pins of released registers
set new_inputs {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend new_inputs $iterm } }
}
foreach {name pin reference} $eco_endpoints {
    if {$name ne "port"} { lappend new_inputs [[$block findInst $name] findITerm $pin] }
}
foreach iterm $new_inputs {
    lassign [inst_center [$iterm getInst]] x y
    if {[$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [dict exists $new_names [$driver getName]] || [$driver isBlock]} continue
    set current [$iterm getNet]
    set candidates {}
    foreach tap [value_taps $current] {
        lassign $tap net root
        set tap_driver [net_driver $net]
        lassign [inst_center $tap_driver] tx ty
        set loads [sink_count $net]
        if {$net eq $current} { incr loads -1 }
        set room [expr {$loads < $max_fanout}]
        set root [value_root $net]
        if {$room && $root ne "" && [regexp {^sg13g2_s?df} [[$root getMaster] getName]]} {
            set sinks [register_sinks $root]
            if {$net eq $current} { incr sinks -[iterm_sinks $iterm] }
            set room [expr {$sinks + [iterm_sinks $iterm] <= $register_sink_limit}]
        }
        lappend candidates [list [expr {abs($tx - $x) + abs($ty - $y)}] $room $net $root]
    }
    set best ""
    foreach candidate [lsort -real -index 0 $candidates] {
        if {[lindex $candidate 1]} { set best [lindex $candidate 2]; break }
    }
    if {$best eq ""} {
        lassign [lindex [lsort -real -index 0 $candidates] 0] distance room best root
        if {$root ne "" && [regexp {^sg13g2_s?df} [[$root getMaster] getName]] && [register_sinks $root] + [iterm_sinks $iterm] > $register_sink_limit} {
            dict lappend copy_needs [$root getName] [list $iterm [lindex [value_root_sense $best] 1]]
            continue
        }
        dict set crowded [$best getName] 1
    }
    if {$best ne "" && $best ne $current} {
        $iterm disconnect
        $iterm connect $best
        incr copy_loads
    }
}
puts "new gate inputs moved to a nearer point of their value's tree: $copy_loads"

# A register whose every copy is at the sink limit gets one more copy, beside
# the new gates that read it, on the released register's D net.
set eco_copies 0
dict for {register_name iterms} $copy_needs {
    set register [$block findInst $register_name]
    # named as the stitch stage names copies, after the original register
    set base [regsub {_copy\d+$} $register_name ""]
    set index 1
    while {[$block findInst "${base}_copy$index"] ne "NULL"} { incr index }
    set copy_name "${base}_copy$index"
    set copy [odb::dbInst_create $block [$register getMaster] $copy_name]
    [$copy findITerm D] connect [[$register findITerm D] getNet]
    set copy_net [odb::dbNet_create $block "${copy_name}_q"]
    dict set new_nets "${copy_name}_q" 1
    [$copy findITerm Q] connect $copy_net
    # pins that read the register's complement take it from an inverter on the copy
    set inverted_net ""
    set sum_x 0
    set sum_y 0
    foreach entry $iterms {
        lassign $entry iterm inverted
        if {$inverted && $inverted_net eq ""} {
            set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "${copy_name}_inv"]
            [$inverter findITerm A] connect $copy_net
            set inverted_net [odb::dbNet_create $block "${copy_name}_inv_y"]
            dict set new_nets "${copy_name}_inv_y" 1
            [$inverter findITerm Y] connect $inverted_net
            lappend new_insts $inverter
            dict set new_names "${copy_name}_inv" 1
        }
        $iterm disconnect
        $iterm connect [expr {$inverted ? $inverted_net : $copy_net}]
        lassign [inst_center [$iterm getInst]] px py
        incr sum_x $px
        incr sum_y $py
    }
    set middle [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    $copy setLocation {*}$middle
    if {$inverted_net ne ""} { [$block findInst "${copy_name}_inv"] setLocation {*}$middle }
    lappend new_insts $copy
    dict set new_names $copy_name 1
    lappend new_flops $copy_name
    dict set flop_siblings $copy_name $register
    incr eco_copies
}
puts "register copies for registers at the sink limit: $eco_copies"

# A new gate that still reads a released value from far away, or from a net with
# no room left, reads it through a branch buffer of its own beside the value's
# driver, so that the released net keeps its loads and wires, and the repair
# buffers only the new branch.
set branch_reach [expr {round($eco1_max_wire * $dbu)}]
set branches [dict create]
foreach inst $new_insts {
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $new_nets [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $new_names [$driver getName]]} continue
        lassign [inst_center $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $branch_reach && ![dict exists $crowded [$net getName]]} continue
        if {![dict exists $branches [$net getName]]} {
            set name "eco1_branch_[dict size $branches]"
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
            $buffer setLocation $dx $dy
            [$buffer findITerm A] connect $net
            set branch_net [odb::dbNet_create $block "${name}_x"]
            dict set new_nets "${name}_x" 1
            [$buffer findITerm X] connect $branch_net
            lappend new_insts $buffer
            dict set new_names $name 1
            dict set branches [$net getName] $branch_net
        }
        $iterm disconnect
        $iterm connect [dict get $branches [$net getName]]
    }
}
global_connect
puts "branch buffers on far released values: [dict size $branches]"

# A new flop takes reset and scan enable from the nearest net of its sibling's
# buffer tree that has room under the fanout limit. Where every net of the tree
# is full, the nearest full net gives one of its flops and the new flop a
# buffer of their own.
set pin_buffers 0
set eco_ties 0
foreach name $new_flops {
    set flop [$block findInst $name]
    lassign [inst_center $flop] x y
    foreach pin {RESET_B SCE} {
        set net [[[dict get $flop_siblings $name] findITerm $pin] getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        # a tied pin gets a tie cell of its own
        if {$driver ne "" && [regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName]]} {
            set tie_name "eco1_tie_$eco_ties"
            incr eco_ties
            set tie [odb::dbInst_create $block [$driver getMaster] $tie_name]
            $tie setLocation $x $y
            set tie_net [odb::dbNet_create $block "${tie_name}_net"]
            dict set new_nets "${tie_name}_net" 1
            [$tie findITerm [expr {[string match *tiehi [[$driver getMaster] getName]] ? "L_HI" : "L_LO"}]] connect $tie_net
            [$flop findITerm $pin] connect $tie_net
            lappend new_insts $tie
            dict set new_names $tie_name 1
            continue
        }
        set best ""
        set best_distance 1e15
        set full ""
        set full_distance 1e15
        foreach tap [value_taps $net] {
            set tap_net [lindex $tap 0]
            set tap_driver [net_driver $tap_net]
            if {$tap_driver eq ""} continue
            lassign [inst_center $tap_driver] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {[sink_count $tap_net] < $max_fanout} {
                if {$distance < $best_distance} { set best $tap_net; set best_distance $distance }
            } elseif {$distance < $full_distance} {
                set full $tap_net
                set full_distance $distance
            }
        }
        if {$best eq "" && $full ne ""} {
            set moved ""
            set moved_distance 1e15
            foreach load [$full getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne $pin} continue
                lassign [inst_center [$load getInst]] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance < $moved_distance} { set moved $load; set moved_distance $distance }
            }
            if {$moved ne ""} {
                set buffer_name "eco1_${pin}_buffer_$pin_buffers"
                incr pin_buffers
                set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $buffer_name]
                lassign [inst_center [$moved getInst]] lx ly
                $buffer setLocation $lx $ly
                set best [odb::dbNet_create $block "${buffer_name}_x"]
                dict set new_nets "${buffer_name}_x" 1
                $moved disconnect
                [$buffer findITerm A] connect $full
                [$buffer findITerm X] connect $best
                $moved connect $best
                lappend new_insts $buffer
                dict set new_names $buffer_name 1
            }
        }
        if {$best eq ""} { error "no net of the $pin tree of [[dict get $flop_siblings $name] getName] serves $name" }
        [$flop findITerm $pin] connect $best
    }
}
puts "buffers split from full reset and scan enable nets: $pin_buffers"

# CLOCK

# A new flop joins the nearest leaf of its sibling's clock root that has room
# under the fanout limit, if that leaf is near, else a leaf buffer of its own.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [dict exists $leaves [$clock getName]]} continue
    dict set leaves [$clock getName] $clock
}
set root_of [dict create]
proc leaf_root {net} {
    global root_of
    if {![dict exists $root_of [$net getName]]} { dict set root_of [$net getName] [clock_root $net] }
    dict get $root_of [$net getName]
}
set clock_joins {}
set clock_buffers {}
set clock_reach [expr {60 * $dbu}]
foreach name $new_flops {
    set flop [$block findInst $name]
    set root [leaf_root [[[dict get $flop_siblings $name] findITerm CLK] getNet]]
    lassign [inst_center $flop] x y
    set leaf ""
    set best_distance 1e12
    dict for {leaf_name candidate} $leaves {
        if {[sink_count $candidate] >= $max_fanout} continue
        set driver ""
        foreach iterm [$candidate getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![is_clock_buffer $driver] || [leaf_root $candidate] ne $root} continue
        lassign [inst_center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set leaf $candidate; set best_distance $distance }
    }
    # a leaf far away is no use: the flop gets a leaf buffer of its own on the
    # net above the nearest leaf of the root, if that net has room
    if {$leaf eq "" || $best_distance > $clock_reach} {
        set near ""
        set near_distance 1e12
        dict for {leaf_name candidate} $leaves {
            set driver [net_driver $candidate]
            if {$driver eq "" || ![is_clock_buffer $driver] || [leaf_root $candidate] ne $root} continue
            set parent [[$driver findITerm A] getNet]
            if {[sink_count $parent] >= $max_fanout} continue
            lassign [inst_center $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $near_distance} { set near $driver; set near_distance $distance }
        }
        if {$near ne ""} {
            set buffer_name "eco1_clock_buffer_[llength $clock_buffers]"
            set buffer [odb::dbInst_create $block [$near getMaster] $buffer_name]
            $buffer setLocation $x $y
            [$buffer findITerm A] connect [[$near findITerm A] getNet]
            set leaf [odb::dbNet_create $block "${buffer_name}_x"]
            $leaf setSigType CLOCK
            dict set new_nets "${buffer_name}_x" 1
            [$buffer findITerm X] connect $leaf
            lappend new_insts $buffer
            dict set new_names $buffer_name 1
            lappend clock_buffers $buffer_name
        }
    }
    if {$leaf eq ""} { error "no clock leaf of $root has room for $name" }
    [$flop findITerm CLK] connect $leaf
    lappend clock_joins [list $name [$leaf getName] [sink_count $leaf]]

}

# The placement's padding of one site a side stays in the database and leaves
# the released rows with gaps too small for it, which sent new cells hundreds of
# microns away. The new cells may abut the released ones.
set_placement_padding -global -left 0 -right 0
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# SCAN

# Each new flop enters the chain of the nearest stitched flop, just after it.
set chain_file [open $build_dir/stitch/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file]] \n]
close $chain_file
set chain_flops {}
foreach line $chain_lines {
    if {[regexp {^  (\S+)$} $line -> flop]} { lappend chain_flops $flop }
}
set stitched {}
foreach name $new_flops {
    set flop [$block findInst $name]
    lassign [inst_center $flop] x y
    set best ""
    set best_distance 1e12
    foreach candidate $chain_flops {
        lassign [inst_center [$block findInst $candidate]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
    # the flop after the nearest one, or the chain's scan output
    set index [lsearch -exact $chain_lines "  $best"]
    set next [lindex $chain_lines [expr {$index + 1}]]
    if {[regexp {^  (\S+)$} $next -> next_flop]} {
        set next_pin [[$block findInst $next_flop] findITerm SCD]
        set shift_net [$next_pin getNet]
        $next_pin disconnect
        $next_pin connect [[$flop findITerm Q] getNet]
    } else {
        for {set k $index} {$k >= 0} {incr k -1} {
            if {[regexp {^chain \S+ \S+ (\S+)} [lindex $chain_lines $k] -> scan_out]} break
        }
        set port [$block findBTerm $scan_out]
        set shift_net [$port getNet]
        # the scan output keeps its port net; the last flop now drives the new one
        error "stitching after the last flop of a chain is not handled ($name after $best)"
    }
    [$flop findITerm SCD] connect $shift_net
    # the shift net changed its loads, so the repair may pad it for hold
    dict set new_nets [$shift_net getName] 1
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $name"]
    lappend chain_flops $name
    lappend stitched [list $name $best [expr {double($best_distance) / $dbu}]]
}
# chain headers carry the new lengths
set output [open $stage_dir/scan_chains.txt w]
set lengths {}
for {set k 0} {$k < [llength $chain_lines]} {incr k} {
    set line [lindex $chain_lines $k]
    if {[regexp {^chain (\S+) (\S+) (\S+) \d+$} $line -> chain scan_in scan_out]} {
        set count 0
        for {set j [expr {$k + 1}]} {$j < [llength $chain_lines] && [string match "  *" [lindex $chain_lines $j]]} {incr j} { incr count }
        set line "chain $chain $scan_in $scan_out $count"
        lappend lengths $count
    }
    puts $output $line
}
close $output
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1.0 + $scan_length_spread)} { error "chains of $shortest to $longest flops after the ECO" }

write_db $stage_dir/placed.odb
write_def $stage_dir/placed.def

# ROUTE

set rerouted [dict create]
foreach inst $new_insts {
    foreach net [signal_nets $inst] { dict set rerouted [$net getName] 1 }
}
foreach {name pin reference} $eco_endpoints {
    dict set rerouted [[[[$block findInst $name] findITerm $pin] getNet] getName] 1
}
# nets that lost a load to a removed cell, where they still exist
dict for {name flag} $lost_loads {
    if {[$block findNet $name] ne "NULL"} { dict set rerouted $name 1 }
}
set rerouted [lsort [dict keys $rerouted]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set overflow [eco_end_route $stage_dir/congestion.rpt]
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Antenna repair adds diodes at the new wires and routes them.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < 3} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    incr antenna_rounds
}
set drc_count 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set file [open $stage_dir/route_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}

write_db $stage_dir/routed.odb

# TIMING

# A repair round runs only for a class that misses on the extracted wires. The
# released cells are held, so that it sizes and buffers only the new logic.
# The stage-1 paths that the ECO rebuilds must stay within the front end's stage
# balance of 1.9 ns: with the other stages' worst paths at about 5.9 ns, their
# delay stays under 7.7 ns, which is a setup slack of about 0.9 ns. The repair
# aims higher, since sign-off's slow corner sees 12% more wire capacitance.
set eco1_setup_margin 0.9    ;# ns, on the changed endpoints
set eco1_repair_margin 1.3   ;# ns
set eco1_endpoint_pins {}
foreach {name pin reference} $eco_endpoints { lappend eco1_endpoint_pins [get_pins -quiet "$name/$pin"] }
if {[llength [concat {*}$eco1_endpoint_pins]] != [llength $eco_endpoints] / 3} {
    error "[llength [concat {*}$eco1_endpoint_pins]] of [expr {[llength $eco_endpoints] / 3}] changed endpoints found for timing"
}
proc timing_misses {} {
    global eco1_endpoint_pins eco1_setup_margin
    set misses {}
    set paths [find_timing_paths -path_delay max -to [concat {*}$eco1_endpoint_pins] -group_path_count 1 -sort_by_slack]
    set eco_slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
    puts "ECO endpoints: worst setup slack [format %.3f $eco_slack] ns"
    if {[sta::worst_slack -max] < 0 || $eco_slack < $eco1_setup_margin} { lappend misses setup }
    if {[sta::worst_slack -min] < 0} { lappend misses hold }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[regexp -all -line {\(VIOLATED\)} $text]} { lappend misses electrical }
    return $misses
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
set misses [timing_misses]
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
puts "ECO timing on the routed wires: setup [format %.3f $routed_setup] ns, hold [format %.3f $routed_hold] ns, misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/routed_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $stage_dir/routed_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $stage_dir/routed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/routed_timing.rpt
set repairs {}
if {[llength $misses]} {
    # Released cells and nets are held: the round buffers and sizes only the
    # ECO's own gates and nets, long wires first.
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
    # Held in place before the repair too, which legalizes its buffers as it goes.
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set before_repair [cell_masters]
    global_route -start_incremental
    if {"electrical" in $misses} {
        repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
        lappend repairs electrical
    }
    if {"setup" in $misses} {
        repair_design -max_wire_length $eco1_max_wire -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    }
    if {"setup" in $misses} {
        repair_timing -setup -setup_margin $eco1_repair_margin
        lappend repairs setup
    }
    if {"hold" in $misses} {
        repair_timing -hold -hold_margin $eco_hold_margin
        lappend repairs hold
    }
    set repaired {}
    dict for {name master} [cell_masters] {
        if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $master} { lappend repaired $name }
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $repaired [$inst getName]] >= 0} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    set repair_nets [dict create]
    foreach name $repaired {
        set inst [$block findInst $name]
        dict set new_names $name 1
        foreach net [signal_nets $inst] { dict set repair_nets [$net getName] 1 }
    }
    foreach name [dict keys $repair_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
    }
    # the overflow that stands is the last session's
    set overflow [eco_end_route $stage_dir/congestion_repair.rpt]
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    if {[file exists $stage_dir/route_drc.rpt]} {
        set file [open $stage_dir/route_drc.rpt]
        set drc_count [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/routed.spef
    read_spef $stage_dir/routed.spef
    set misses [timing_misses]
    report_checks -path_delay max -to [concat {*}$eco1_endpoint_pins] -fields {slew cap fanout} -digits 3 > $stage_dir/repaired_timing.rpt
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $stage_dir/repaired_timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/repaired_timing.rpt
    if {[llength $misses]} { error "the ECO still misses [join $misses {, }] after its repair round" }
}

# FILL AND OUTPUTS

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $stage_dir/final.spef]
    set scaled [open $stage_dir/final.$corner.spef w]
    set found 0
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $scaled "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    if {!$found} { error "final.spef has no *C_UNIT 1 PF line to scale for the $corner corner" }
}

# CHANGE LIST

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

set report [open $stage_dir/changes.rpt w]
puts $report "added cells: [llength $added]"
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-52s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "resized cells: [llength $resized]"
foreach name $resized {
    puts $report [format "  %-52s %s -> %s" $name [dict get $before_masters $name] [dict get $after_masters $name]]
}
puts $report "removed cells: [llength $removed]"
foreach entry $removed {
    lassign $entry name master
    lassign [dict get $before_locations $name] x y
    puts $report [format "  %-52s %-18s %10.2f %10.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "moved cells: $moved"
puts $report "new clock sinks: [llength $clock_joins]"
foreach entry $clock_joins { puts $report "  [lindex $entry 0] on [lindex $entry 1], [lindex $entry 2] sinks" }
puts $report "new clock buffers: [llength $clock_buffers]"
foreach name $clock_buffers { puts $report "  $name" }
puts $report "new scan flops: [llength $stitched]"
foreach entry $stitched { puts $report [format "  %s after %s (%.1f um)" {*}$entry] }
puts $report "rerouted nets: [llength $rerouted]"
foreach name $rerouted { puts $report "  $name" }
puts $report "removed nets: [llength $dead_nets]"
foreach name $dead_nets { puts $report "  $name" }
close $report

# The stitch stage's copy list with the ECO's copies added, for the fold before
# the equivalence proof.
set input [open $build_dir/stitch/register_copies.rpt]
set output [open $stage_dir/register_copies.rpt w]
puts -nonewline $output [read $input]
close $input
dict for {register_name iterms} $copy_needs {
    set base [regsub {_copy\d+$} $register_name ""]
    foreach name $new_flops {
        if {[string equal -length [string length "${base}_copy"] "${base}_copy" $name]} {
            puts $output [format "%-72s %6d %10s %10s %8s" $name [llength $iterms] - - -]
        }
    }
}
close $output

report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/timing.rpt
report_checks -path_delay min -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt

report_stage eco1 [list \
    "cells added: [llength $added]" \
    "cells resized: [llength $resized]" \
    "cells removed: [llength $removed]" \
    "cells moved: $moved" \
    "nets rerouted: [llength $rerouted]" \
    [format "%-28s %s" "ECO route overflow" "$overflow gcell edges"] \
    "repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none needed}}]" \
    "antenna faults after detailed route: $antennas, $antenna_rounds repair rounds" \
    "router DRC markers: $drc_count" \
    "chains: $shortest to $longest flops"]
