# BASELINE

set before_masters [cell_masters]
set before_locations [dict create]
foreach inst [$block getInsts] { dict set before_locations [$inst getName] [$inst getLocation] }

set new_nets [dict create]
set constant_ties {}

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
        const {
            # a tie cell for each constant pin, placed with its load
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie_name "eco2_const_[llength $::constant_ties]"
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $tie_name]
            set net [odb::dbNet_create $block "${tie_name}_net"]
            dict set ::new_nets "${tie_name}_net" 1
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            lappend ::constant_ties $tie_name
            lappend ::new_insts $tie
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

# NEW REGISTERS

# Each new register is the scan twin of its synthesized flop. A released flop of
# its own module on the same reset gives it the reset and the scan enable once it
# is placed, and its clock comes from a released flop's clock root or from a new
# clock gate. A new gate takes clock and scan enable as a released gate does.
set new_insts {}
set flop_siblings [dict create]
set flop_clocks [dict create]
set new_flops {}
foreach {name master sibling clock data} $eco_new_flops {
    set twin [$db findMaster [dict get $scan_twins $master]]
    set flop [odb::dbInst_create $block $twin $name]
    set sibling_inst [$block findInst $sibling]
    if {$sibling_inst eq "NULL"} { error "no sibling $sibling for $name" }
    [$flop findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
    dict set new_nets "${name}_q" 1
    lappend new_insts $flop
    dict set flop_siblings $name $sibling_inst
    dict set flop_clocks $name $clock
    lappend new_flops $name
}
set new_gates {}
foreach {name master sibling enable} $eco_new_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    set sibling_inst [$block findInst $sibling]
    if {$sibling_inst eq "NULL"} { error "no sibling $sibling for $name" }
    [$gate findITerm GCLK] connect [odb::dbNet_create $block "${name}_gclk"]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    dict set new_nets "${name}_gclk" 1
    lappend new_gates $name
    dict set flop_siblings $name $sibling_inst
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
foreach {name master sibling clock data} $eco_new_flops {
    [[$block findInst $name] findITerm D] connect [reference_net $data]
}
foreach {name master sibling enable} $eco_new_gates {
    [[$block findInst $name] findITerm GATE] connect [reference_net $enable]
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
set kept_on_ports {}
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
        # A dead cell on a port's net stays with its output left open. Removing it
        # would reroute the port net and change the abstract's antenna figures.
        set on_port 0
        foreach input [signal_nets $driver] {
            if {$input ne $net && [llength [$input getBTerms]]} { set on_port 1 }
        }
        if {$on_port} {
            foreach iterm [$driver getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
            lappend kept_on_ports [$driver getName]
            foreach diode $diodes {
                lappend removed [list [$diode getName] [[$diode getMaster] getName]]
                odb::dbInst_destroy $diode
            }
            lappend dead_nets [$net getName]
            odb::dbNet_destroy $net
            continue
        }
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
foreach name $new_gates { dict set new_names $name 1 }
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
# released cone did: its nearest released loads, found forward through the new
# gates. Further loads would draw a cone shared by several taps to their middle.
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
        if {[llength $loads]} break
        set front $next
    }
    return $loads
}
# A new flop starts at its sibling, the released register of its module on the
# same reset, so that new pairing records sit with the released ones.
foreach name $new_flops {
    set inst [$block findInst $name]
    place_at $inst [inst_center [dict get $flop_siblings $name]]
    dict set anchored $name 1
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
# Each copied gate then moves to the mean of the cells that its nets join, new
# ones included, over three rounds, so that a cone spreads along its paths. At
# its released loads alone, control's new cones piled up in one spot and global
# routing left 286 gcell edges over there.
set copied_gates [lmap {name master connections} $eco_cells { set name }]
set copied_set [dict create]
foreach name $copied_gates { dict set copied_set $name 1 }
for {set round 0} {$round < 3} {incr round} {
    foreach name $copied_gates {
        set inst [$block findInst $name]
        set point [pin_mean $inst 1]
        if {$point ne ""} { place_at $inst $point }
    }
}
foreach name $new_gates {
    set flops {}
    dict for {flop clock} $flop_clocks {
        if {[lindex $clock 0] eq "gate" && [lindex $clock 1] eq $name} { lappend flops [inst_center [$block findInst $flop]] }
    }
    if {![llength $flops]} { error "new clock gate $name clocks no flop" }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $flops { lindex $point 0 }]] / double([llength $flops]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $flops { lindex $point 1 }]] / double([llength $flops]))}]
    set gate [$block findInst $name]
    place_at $gate [list $x $y]
    lappend new_insts $gate
    dict set new_names $name 1
}

# REGIONS

# A new cell of a unit with a region starts at the nearest point of that region
# and is legalized inside it. The regions are found from the macros as placement
# found them and hold only the new cells.
source $flow_dir/regions.tcl
set regions [find_regions]

# The lanes' flush words enter the east slot over its west edge, where route-21
# already had its overflowed gcell edges, so new cells keep out of a strip there
# beside the lanes. In the first full trial 100 of 293 overflowed edges lay in it.
set slot_west [tcl::mathfunc::min {*}[lmap box [dict get $regions back_east] { lindex $box 0 }]]
set lanes_top [tcl::mathfunc::max {*}[lmap box [concat [dict get $regions lanes_0] [dict get $regions lanes_1] \
    [dict get $regions lanes_2]] { lindex $box 3 }]]
set corridor [list $slot_west [[$block getCoreArea] yMin] [expr {$slot_west + round($eco2_corridor * $dbu)}] $lanes_top]
set east_boxes {}
foreach box [dict get $regions back_east] { lappend east_boxes {*}[boxes_less $box [list $corridor]] }
dict set regions back_east $east_boxes
proc region_of_cell {name} {
    set register [register_of_name $name]
    if {[dict exists $::region_of_registers $register]} { return [dict get $::region_of_registers $register] }
    set unit [unit_of_name $name]
    if {[dict exists $::region_of_unit $unit]} { return [dict get $::region_of_unit $unit] }
    return ""
}
proc inside_boxes {inst boxes} {
    set box [$inst getBBox]
    foreach region_box $boxes {
        lassign $region_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
proc into_boxes {inst boxes} {
    lassign [inst_center $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_distance 1e15
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $width || $y1 - $y0 < $height} continue
        set px [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
        set py [expr {min(max($y, $y0 + $height / 2), $y1 - $height / 2)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} { set best [list $px $py]; set best_distance $distance }
    }
    lassign $best px py
    $inst setLocation [expr {$px - $width / 2}] [expr {$py - $height / 2}]
}
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    set region_name [region_of_cell $name]
    if {$region_name ne "" && ![inside_boxes $inst [dict get $regions $region_name]]} {
        into_boxes $inst [dict get $regions $region_name]
    }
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
# the nets of a released value through released buffers and inverter pairs,
# from the driver's own net and, for a register, from its copies' outputs. A
# copied inverter pair is no tap: a copied inverter moved to the output of the
# copied inverter behind it closed a loop in the first routed ECO.
proc value_taps {net} {
    global register_copies block copied_set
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
                if {![$load isInputSignal] || [dict exists $copied_set [[$load getInst] getName]]} continue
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
# a lane register, under the front end's limit of 16 sinks, unless the value has
# no other. The limit is one sink short of it, as the stitch stage sizes its
# copies, since a new flop stitched after a register can add a scan input.
set register_sink_limit [expr {$lane_max_sinks}]
proc limited_register {inst} {
    expr {$inst ne "" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] &&
        [string match {g_lane\\\[*} [$inst getName]]}
}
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
        if {$room && [limited_register $root]} {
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
        if {[limited_register $root] && [register_sinks $root] + [iterm_sinks $iterm] > $register_sink_limit} {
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
    dict set flop_clocks $copy_name [list flop [$register getName]]
    incr eco_copies
}
puts "register copies for registers at the sink limit: $eco_copies"

# A new gate that still reads a released value from further than the branch
# reach, or from a net with no room left, reads it through a branch buffer of
# its own beside the value's driver, so that the released net keeps its loads
# and nearly its wires, and the repair buffers only the new branch. The first
# trial reached 200 um, and a released NAND4 then drove 0.22 pF to its new loads.
set branch_reach [expr {round($eco2_branch_reach * $dbu)}]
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
            set name "eco2_branch_[dict size $branches]"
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
proc has_pin_load {net pin} {
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq $pin} { return 1 }
    }
    return 0
}
set tree_reach [expr {round($eco2_tree_reach * $dbu)}]
set tree_pins [concat [lmap name $new_flops { list $name {RESET_B SCE} }] [lmap name $new_gates { list $name SCE }]]
foreach entry $tree_pins {
    lassign $entry name pins
    set flop [$block findInst $name]
    lassign [inst_center $flop] x y
    foreach pin $pins {
        set net [[[dict get $flop_siblings $name] findITerm $pin] getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        # a tied pin gets a tie cell of its own
        if {$driver ne "" && [regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName]]} {
            set tie_name "eco2_tie_$eco_ties"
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
            # a branch of the ECO's own is as near as the flops that it serves
            if {[dict exists $new_nets [$tap_net getName]]} {
                foreach load [$tap_net getITerms] {
                    if {[$load isInputSignal]} { lassign [inst_center [$load getInst]] tx ty; break }
                }
            }
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {[sink_count $tap_net] < $max_fanout} {
                if {$distance < $best_distance} { set best $tap_net; set best_distance $distance }
            } elseif {$distance < $full_distance && [has_pin_load $tap_net $pin]} {
                set full $tap_net
                set full_distance $distance
            }
        }
        # A full net whose driver's input net has room gets a sibling buffer of
        # the same cell there, which later new flops share. Splitting a released
        # flop off behind a buffer instead cost released reset pins 0.85 ns of
        # recovery in the first full trial.
        if {$best eq "" && $full ne ""} {
            set full_driver [net_driver $full]
            if {$full_driver ne "" && [regexp {^sg13g2_buf_\d+$} [[$full_driver getMaster] getName]]} {
                set parent [[$full_driver findITerm A] getNet]
                if {[sink_count $parent] < $max_fanout} {
                    set buffer_name "eco2_${pin}_buffer_$pin_buffers"
                    incr pin_buffers
                    set buffer [odb::dbInst_create $block [$full_driver getMaster] $buffer_name]
                    $buffer setLocation $x $y
                    set best [odb::dbNet_create $block "${buffer_name}_x"]
                    dict set new_nets "${buffer_name}_x" 1
                    [$buffer findITerm A] connect $parent
                    [$buffer findITerm X] connect $best
                    lappend new_insts $buffer
                    dict set new_names $buffer_name 1
                }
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
                set buffer_name "eco2_${pin}_buffer_$pin_buffers"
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
        # A released net far away takes a branch buffer beside its driver, so
        # that its own wire stays as it was. Tapped directly, far reset nets
        # cost released flops 0.85 ns of recovery in the first full trial.
        if {$best ne "" && ![dict exists $new_nets [$best getName]] && $best_distance > $tree_reach} {
            set buffer_name "eco2_${pin}_buffer_$pin_buffers"
            incr pin_buffers
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $buffer_name]
            $buffer setLocation {*}[inst_center [net_driver $best]]
            [$buffer findITerm A] connect $best
            set best [odb::dbNet_create $block "${buffer_name}_x"]
            dict set new_nets "${buffer_name}_x" 1
            [$buffer findITerm X] connect $best
            lappend new_insts $buffer
            dict set new_names $buffer_name 1
        }
        if {$best eq ""} { error "no net of the $pin tree of [[dict get $flop_siblings $name] getName] serves $name" }
        [$flop findITerm $pin] connect $best
    }
}
puts "buffers split from full reset and scan enable nets: $pin_buffers"

# CLOCK

# A new flop or gate joins the nearest leaf of its sibling's clock root that has
# room under the fanout limit, if that leaf is near, else a leaf buffer of its
# own. The leaf buffer hangs on the net above the nearest leaf of the root, or
# on the nearest net of the root's tree with room, and later cells may share it.
set leaves [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?df|slgcp)} $master]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [dict exists $leaves [$clock getName]]} continue
    set driver [net_driver $clock]
    if {$driver eq "" || ![is_clock_buffer $driver]} continue
    dict set leaves [$clock getName] $clock
}
set root_of [dict create]
proc leaf_root {net} {
    global root_of
    if {![dict exists $root_of [$net getName]]} { dict set root_of [$net getName] [clock_root $net] }
    dict get $root_of [$net getName]
}
# Nets of a root's tree above its leaves, each with the masters of the drivers
# from it down to a leaf. A leaf made below such a net copies that chain, so it
# keeps the leaves' sense through the tree's inverters.
set tree_cache [dict create]
proc tree_nets {root} {
    global leaves tree_cache
    if {[dict exists $tree_cache $root]} { return [dict get $tree_cache $root] }
    set nets [dict create]
    dict for {name leaf} $leaves {
        if {[leaf_root $leaf] ne $root} continue
        set net $leaf
        set chain {}
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![is_clock_buffer $driver]} break
            set chain [linsert $chain 0 [$driver getMaster]]
            set net [[$driver findITerm A] getNet]
            if {![dict exists $nets [$net getName]]} { dict set nets [$net getName] [list $net $chain] }
        }
    }
    dict set tree_cache $root $nets
    return $nets
}
set clock_joins {}
set clock_buffers {}
set clock_reach [expr {round($eco2_clock_reach * $dbu)}]
proc new_clock_buffer {master parent x y} {
    global block clock_buffers new_nets new_insts new_names
    set name "eco2_clock_buffer_[llength $clock_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $parent
    set leaf [odb::dbNet_create $block "${name}_x"]
    $leaf setSigType CLOCK
    dict set new_nets "${name}_x" 1
    [$buffer findITerm [expr {[string match sg13g2_inv* [$master getName]] ? "Y" : "X"}]] connect $leaf
    lappend new_insts $buffer
    dict set new_names $name 1
    lappend clock_buffers $name
    return $leaf
}
proc join_clock {name root} {
    global block leaves clock_reach max_fanout root_of clock_joins
    set cell [$block findInst $name]
    lassign [inst_center $cell] x y
    set leaf ""
    set best_distance 1e12
    dict for {leaf_name candidate} $leaves {
        if {[sink_count $candidate] >= $max_fanout || [leaf_root $candidate] ne $root} continue
        lassign [inst_center [net_driver $candidate]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set leaf $candidate; set best_distance $distance }
    }
    if {$leaf eq "" || $best_distance > $clock_reach} {
        # the nearest net of the tree with room, a level nearer the leaves first
        set parent ""
        set chain {}
        set near_distance 1e15
        dict for {net_name entry} [tree_nets $root] {
            lassign $entry net masters
            if {[sink_count $net] >= $max_fanout} continue
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lassign [inst_center $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y) + 10000000 * ([llength $masters] - 1)}]
            if {$distance < $near_distance} { set parent $net; set chain $masters; set near_distance $distance }
        }
        if {$parent ne ""} {
            set leaf $parent
            foreach master $chain { set leaf [new_clock_buffer $master $leaf $x $y] }
            dict set leaves [$leaf getName] $leaf
            dict set root_of [$leaf getName] $root
        }
    }
    if {$leaf eq ""} { error "no clock leaf of $root has room for $name" }
    [$cell findITerm CLK] connect $leaf
    lappend clock_joins [list $name [$leaf getName] [sink_count $leaf]]
}

# A new gate joins the clock where the nearest released gate of its root does,
# on the same net or on a copy of that net's driver, since a leaf would put its
# own tree's delay on top (1.2 ns late in the first trial).
set released_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend released_gates $inst
    }
}
foreach name $new_gates {
    set gate [$block findInst $name]
    set root [leaf_root [[[dict get $flop_siblings $name] findITerm CLK] getNet]]
    lassign [inst_center $gate] x y
    set nearest ""
    set nearest_distance 1e15
    foreach other $released_gates {
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL" || [clock_root $net] ne $root} continue
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $nearest_distance} { set nearest $other; set nearest_distance $distance }
    }
    set net [expr {$nearest eq "" ? "NULL" : [[$nearest findITerm CLK] getNet]}]
    if {$net ne "NULL" && [sink_count $net] < $max_fanout} {
        [$gate findITerm CLK] connect $net
        lappend clock_joins [list $name [$net getName] [sink_count $net]]
        continue
    }
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver ne "" && [is_clock_buffer $driver] && [sink_count [[$driver findITerm A] getNet]] < $max_fanout} {
        set leaf [new_clock_buffer [$driver getMaster] [[$driver findITerm A] getNet] $x $y]
        [$gate findITerm CLK] connect $leaf
        lappend clock_joins [list $name [$leaf getName] 1]
        continue
    }
    join_clock $name $root
}
set gated_flops [dict create]
foreach name $new_flops {
    lassign [dict get $flop_clocks $name] kind source
    if {$kind eq "gate"} {
        dict lappend gated_flops $source $name
        continue
    }
    join_clock $name [leaf_root [[[$block findInst $source] findITerm CLK] getNet]]
}

# A new gate drives up to max_fanout flops itself, and more through leaf
# buffers, one for each group of nearby flops.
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
dict for {gate_name flops} $gated_flops {
    set gate_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
    if {[llength $flops] <= $max_fanout} {
        foreach name $flops {
            [[$block findInst $name] findITerm CLK] connect $gate_net
            lappend clock_joins [list $name [$gate_net getName] [llength $flops]]
        }
        continue
    }
    set groups [expr {([llength $flops] + $max_fanout - 1) / $max_fanout}]
    if {$groups > $max_fanout} { error "$gate_name clocks [llength $flops] new flops, more than one level of leaf buffers serves" }
    set items [lmap name $flops { list {*}[inst_center [$block findInst $name]] $name }]
    foreach group [split_by_place $items $groups] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set leaf [new_clock_buffer [$db findMaster sg13g2_buf_8] $gate_net $x $y]
        foreach item $group {
            [[$block findInst [lindex $item 2]] findITerm CLK] connect $leaf
            lappend clock_joins [list [lindex $item 2] [$leaf getName] [llength $group]]
        }
    }
}

# The new cells of a unit with a region are legalized inside it, in groups that
# hold only the new cells. The legalizer keeps every other cell out of a
# group's region, so a new cell of no unit joins the group of the region that it
# starts in: in the first trial the branch buffers beside the sum memory's
# drivers went up to 1,348 um away, out of the east slot.
proc region_at {inst} {
    lassign [inst_center $inst] x y
    dict for {name boxes} $::regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
        }
    }
    return ""
}
set groups [dict create]
set region_cells [dict create]
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    set region_name [region_of_cell $name]
    if {$region_name eq ""} { set region_name [region_at $inst] }
    if {$region_name eq ""} continue
    if {![dict exists $groups $region_name]} {
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        foreach box [dict get $regions $region_name] { odb::dbBox_create $region {*}$box }
        dict set groups $region_name [odb::dbGroup_create $region $region_name]
    }
    if {![inside_boxes $inst [dict get $regions $region_name]]} { into_boxes $inst [dict get $regions $region_name] }
    [dict get $groups $region_name] addInst $inst
    dict lappend region_cells $region_name $name
}

# LEGALIZATION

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
# The placer moves only the new cells, from the starts above, inside their
# region groups.
if {$eco2_placer} {
    global_placement -skip_initial_place -density $eco2_placer_density
    foreach inst $held { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set outside 0
dict for {region_name names} $region_cells {
    set area 0.0
    set strays 0
    foreach name $names {
        set inst [$block findInst $name]
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        if {![inside_boxes $inst [dict get $regions $region_name]]} { incr strays }
    }
    puts [format "ECO region %-11s %5d new cells, %8.0f um2, %d outside" $region_name [llength $names] $area $strays]
    incr outside $strays
}
release_regions
if {$outside} { error "$outside new cells were legalized outside their region" }

# SCAN

# Each new flop enters the chain of the nearest stitched flop on the same clock
# root whose chain has room, just after it, or just before it where it ends its
# chain. A hop from another root crosses the skew between the two trees, which
# cost up to 0.7 ns of hold in the first trial.
set chain_file [open $build_dir/stitch/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file]] \n]
close $chain_file
set chain_of [dict create]
set flop_places {}
set chain ""
foreach line $chain_lines {
    if {[regexp {^chain (\S+) } $line -> chain]} continue
    if {[regexp {^  (\S+)$} $line -> flop]} {
        dict set chain_of $flop $chain
        lappend flop_places [list {*}[inst_center [$block findInst $flop]] $flop]
    }
}
set chain_added [dict create]
set stitched {}
foreach name $new_flops {
    set flop [$block findInst $name]
    lassign [inst_center $flop] x y
    set root [leaf_root [[$flop findITerm CLK] getNet]]
    set best ""
    set best_distance 1e15
    foreach entry $flop_places {
        lassign $entry cx cy candidate
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance} continue
        set chain [dict get $chain_of $candidate]
        if {[dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $eco2_chain_room} continue
        set other_net [[[$block findInst $candidate] findITerm CLK] getNet]
        if {[leaf_root $other_net] ne $root} { set distance [expr {$distance + 100000000}] }
        if {$distance >= $best_distance} continue
        set best $candidate
        set best_distance $distance
    }
    if {$best eq ""} { error "no chain has room for $name" }
    set index [lsearch -exact $chain_lines "  $best"]
    set next [lindex $chain_lines [expr {$index + 1}]]
    if {[regexp {^  (\S+)$} $next -> next_flop]} {
        set next_pin [[$block findInst $next_flop] findITerm SCD]
        set position [expr {$index + 1}]
    } else {
        set next_flop $best
        set next_pin [[$block findInst $best] findITerm SCD]
        set position $index
    }
    set old_net [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $old_net
    # the shift net changed its loads, so the repair may pad it for hold
    dict set new_nets [$old_net getName] 1
    set chain_lines [linsert $chain_lines $position "  $name"]
    set chain [dict get $chain_of $best]
    dict set chain_of $name $chain
    dict incr chain_added $chain
    lappend flop_places [list $x $y $name]
    lappend stitched [list $name $best [expr {double($best_distance) / $dbu}] $next_flop]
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

puts "ECO chains: $shortest to $longest flops, new flops a chain: [lsort -integer -decreasing [dict values $chain_added]]"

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

# TIMING AT PLACEMENT

# The new logic is repaired on placement estimates first, for setup and the
# electrical limits. Hold waits for the global route.
set new_names [dict keys $new_names]
set new_nets [dict keys $new_nets]
estimate_parasitics -placement
lassign [eco_slacks] placed_setup placed_hold
set misses [lsearch -all -inline -not [timing_misses "at placement"] hold]
eco_timing_report $stage_dir/placed_timing.rpt
set place_repairs {}
if {[llength $misses]} {
    repair_new_logic $misses
    set place_repairs $misses
    estimate_parasitics -placement
    lassign [eco_slacks] placed_setup placed_hold
    timing_misses "at placement after repair"
    eco_timing_report $stage_dir/placed_repaired_timing.rpt
}

# NETS TO ROUTE

# The new cells' nets, the rewired endpoints' nets and the nets that lost a load
# to a removed cell lose their wires here and are routed in the next steps.
set rerouted [dict create]
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach net [signal_nets $inst] { dict set rerouted [$net getName] 1 }
}
foreach {name pin reference} $eco_endpoints {
    dict set rerouted [[[[$block findInst $name] findITerm $pin] getNet] getName] 1
}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { dict set rerouted $name 1 }
}
dict for {name flag} $lost_loads {
    if {[$block findNet $name] ne "NULL"} { dict set rerouted $name 1 }
}
set rerouted [lsort [dict keys $rerouted]]
set port_nets_rerouted {}
foreach name $rerouted {
    if {[llength [[$block findNet $name] getBTerms]]} { lappend port_nets_rerouted $name }
}
puts "ECO dead cells kept on port nets: [llength $kept_on_ports], port nets rerouted: [llength $port_nets_rerouted] [lrange $port_nets_rerouted 0 9]"
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

write_db $stage_dir/place.odb
write_def $stage_dir/placed.def
save_state place {before_masters before_locations new_names new_nets new_flops new_gates removed dead_nets
    clock_joins clock_buffers stitched shortest longest rerouted placed_setup placed_hold place_repairs}
