# Placement regions, found from the placed macros. Each unit's cells join the
# group of its region. Cells without a unit (the top's own, and the repeaters,
# clock, hold and repair buffers that later stages add) join none.

# Rectangles that cover an outer box less a list of boxes, in vertical slabs
# between the boxes' edges. Boxes are {x0 y0 x1 y1} in database units.
proc boxes_less {outer holes} {
    lassign $outer ox0 oy0 ox1 oy1
    set cuts [list $ox0 $ox1]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        if {$x1 <= $ox0 || $x0 >= $ox1 || $y1 <= $oy0 || $y0 >= $oy1} continue
        lappend cuts [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]
    }
    set cuts [lsort -integer -unique $cuts]
    set boxes {}
    foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $oy0 || $hy0 >= $oy1} continue
            lappend spans [list [expr {max($hy0, $oy0)}] [expr {min($hy1, $oy1)}]]
        }
        set y $oy0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend boxes [list $x0 $y $x1 $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $oy1} { lappend boxes [list $x0 $y $x1 $oy1] }
    }

    # Slabs of equal height side by side are joined again.
    set joined {}
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
        set merged 0
        for {set index 0} {$index < [llength $joined]} {incr index} {
            lassign [lindex $joined $index] x0 y0 x1 y1
            lassign $box bx0 by0 bx1 by1
            if {$by0 == $y0 && $by1 == $y1 && $bx0 == $x1} {
                lset joined $index [list $x0 $y0 $bx1 $y1]
                set merged 1
                break
            }
        }
        if {!$merged} { lappend joined $box }
    }
    return $joined
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# A macro's box with its halo, and the side its pins face.
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $::dbu)}]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
proc pin_side {inst} {
    expr {[$inst getOrient] in {MX FS} ? "north" : "south"}
}

# Region edges across the rows lie on row edges, so that no row is split between
# two regions.
proc row_edge {y direction} {
    set bottom [[ord::get_db_block] getCoreArea]
    set bottom [$bottom yMin]
    set height [expr {round($::row_height * $::dbu)}]
    set rows [expr {double($y - $bottom) / $height}]
    set rows [expr {$direction eq "down" ? floor($rows) : ($direction eq "up" ? ceil($rows) : round($rows))}]
    expr {$bottom + int($rows) * $height}
}

# A strip of whole rows, at least the given depth, beyond a macro's halo on its
# pin side. Two macros whose pins face each other across a narrower channel
# share it at the row edge nearest its middle, and a strip stops at the halo of
# any other macro in its way.
proc pin_strip {inst depth macros} {
    lassign [halo_box $inst] x0 y0 x1 y1
    set depth [expr {round($depth * $::dbu)}]
    set south [expr {[pin_side $inst] eq "south"}]
    if {$south} {
        set strip [list $x0 [row_edge [expr {$y0 - $depth}] down] $x1 $y0]
    } else {
        set strip [list $x0 $y1 $x1 [row_edge [expr {$y1 + $depth}] up]]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [halo_box $other] ox0 oy0 ox1 oy1
        if {$ox1 <= $x0 || $ox0 >= $x1} continue
        set facing [expr {[pin_side $other] ne [pin_side $inst]}]
        if {$south && $oy1 <= $y0 && $oy1 > [lindex $strip 1] - ($facing ? $depth : 0)} {
            lset strip 1 [expr {$facing ? [row_edge [expr {($oy1 + $y0) / 2}] nearest] : $oy1}]
        }
        if {!$south && $oy0 >= $y1 && $oy0 < [lindex $strip 3] + ($facing ? $depth : 0)} {
            lset strip 3 [expr {$facing ? [row_edge [expr {($oy0 + $y1) / 2}] nearest] : $oy0}]
        }
    }
    return $strip
}

proc macro_lane {inst} {
    if {![regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} { return "" }
    return $lane
}

# Cell area of one unit's placeable cells, in database units.
proc unit_area {unit} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [unit_of_name [$inst getName]] ne $unit} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# REGIONS

# Returns a dict of region name to boxes, and sets ::region_of_unit, the region of
# each unit's instance name.
proc find_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    set stacks [dict create]
    set banks {}
    set sum_memory ""
    foreach inst $macros {
        set name [$inst getName]
        if {[string match *u_history* $name]} {
            lappend banks $inst
        } elseif {[string match *u_sum_memory* $name]} {
            set sum_memory $inst
        } elseif {[set lane [macro_lane $inst]] ne ""} {
            dict lappend stacks [expr {$lane / 2}] $inst
        } else {
            error "macro $name belongs to no unit with a region"
        }
    }
    if {[dict size $stacks] != 3 || [llength $banks] != 5 || $sum_memory eq ""} {
        error "regions need three line buffer stacks, five history banks and the sum memory"
    }

    # Stacks by channel, west to east, with their halo boxes joined.
    set stack_boxes [dict create]
    foreach channel [lsort -integer [dict keys $stacks]] {
        set boxes [lmap inst [dict get $stacks $channel] { halo_box $inst }]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        dict set stack_boxes $channel [list $x0 $y1 $x1 $boxes]
    }

    # Column edges lie halfway between neighbouring stacks, and the east slot starts
    # halfway between the last stack and the sum memory.
    set edges [list $cx0]
    foreach channel {0 1} {
        lassign [dict get $stack_boxes $channel] - - east
        lassign [dict get $stack_boxes [expr {$channel + 1}]] west
        lappend edges [expr {($east + $west) / 2}]
    }
    lassign [dict get $stack_boxes 2] - - east
    set slot_west [expr {($east + [lindex [halo_box $sum_memory] 0]) / 2}]
    lappend edges $slot_west
    set stack_top [row_edge [tcl::mathfunc::max {*}[lmap channel {0 1 2} { lindex [dict get $stack_boxes $channel] 1 }]] up]

    set history_strips [lmap bank $banks { pin_strip $bank $::history_strip_depth $macros }]

    # The pocket between the last north bank over the columns and the first over the
    # east slot is left to the top level. The history wires to H3 and H4 and the
    # control's own leave through its mouth, which overflowed with cells inside.
    # Global placement also refuses a top level without rows of its own.
    set pocket_x0 $cx0
    set pocket_x1 $cx1
    set pocket_y0 $cy1
    foreach bank $banks {
        lassign [halo_box $bank] x0 y0 x1
        if {[pin_side $bank] ne "south"} continue
        if {$x1 <= $slot_west && $x1 > $pocket_x0} { set pocket_x0 $x1 }
        if {$x0 >= $slot_west && $x0 < $pocket_x1} { set pocket_x1 $x0 }
        set pocket_y0 [expr {min($pocket_y0, $y0)}]
    }
    set pocket [list $pocket_x0 [row_edge $pocket_y0 up] $pocket_x1 $cy1]
    # Only the pocket's lower half, at the mouth, stays empty: the upper half joins
    # the north band, whose cells stood at 80.6% after the flow without it.
    set pocket_mouth [lreplace $pocket 3 3 [row_edge [expr {([lindex $pocket 1] + $cy1) / 2}] nearest]]

    set macro_boxes [lmap inst $macros { halo_box $inst }]

    set regions [dict create]
    foreach channel {0 1 2} {
        set outer [list [lindex $edges $channel] $cy0 [lindex $edges [expr {$channel + 1}]] $stack_top]
        dict set regions lanes_$channel [boxes_less $outer $macro_boxes]
    }
    # The finalizer takes the north band's east end, beside the east slot, wide
    # enough for its cells at the ceiling. The matcher and control keep the rest.
    set band_holes [concat $macro_boxes $history_strips [list $pocket_mouth]]
    set needed [expr {[unit_area u_finalizer] * $::region_growth / $::region_ceiling}]
    set site [expr {round($::site_width * $::dbu)}]
    set low $cx0
    set high $slot_west
    while {$high - $low > $site} {
        set middle [expr {($low + $high) / 2}]
        if {[box_area [boxes_less [list $middle $stack_top $slot_west $cy1] $band_holes]] >= $needed} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set finalizer_west [expr {$cx0 + (($low - $cx0) / $site) * $site}]
    puts [format "region finalizer west edge %.2f um, %.0f um2 needed" \
        [expr {double($finalizer_west) / $::dbu}] [expr {$needed / $::dbu / $::dbu}]]
    dict set regions back_north [boxes_less [list $cx0 $stack_top $finalizer_west $cy1] $band_holes]
    dict set regions finalizer [boxes_less [list $finalizer_west $stack_top $slot_west $cy1] $band_holes]
    # The link and the sum memory's pipeline share the east slot, so that the six
    # lanes' flush words enter the pipeline over the slot's whole west edge.
    dict set regions back_east [boxes_less [list $slot_west $cy0 $cx1 $cy1] \
        [concat $macro_boxes $history_strips [list $pocket]]]
    dict set regions history $history_strips

    set ::region_of_unit [dict create \
        {g_lane[0]} lanes_0 {g_lane[1]} lanes_0 {g_lane[2]} lanes_1 {g_lane[3]} lanes_1 \
        {g_lane[4]} lanes_2 {g_lane[5]} lanes_2 \
        u_matcher back_north u_control back_north u_finalizer finalizer \
        u_link back_east u_sum_memory back_east u_history history]

    # The link's mask staging registers load 32 bits a word and drive 255 bits
    # into control, so they sit with control and the narrow side crosses the band.
    # History's request and tag registers serve all five banks for the matcher
    # and the finalizer, and sit in the band beside them rather than in one strip.
    set ::region_of_registers [dict create \
        u_link.mask_buffer back_north u_link.mask_write_bits back_north u_link.mask_write_channel back_north \
        u_history.access_valid back_north u_history.access_write back_north u_history.access_bank back_north \
        u_history.access_word back_north u_history.access_data back_north u_history.access_tag back_north \
        u_history.macro_valid back_north u_history.macro_read back_north u_history.macro_bank back_north \
        u_history.macro_select back_north u_history.macro_tag back_north \
        u_history.captured_read back_north u_history.captured_bank back_north u_history.captured_tag back_north]
    return $regions
}

proc unit_of_name {name} {
    set first [lindex [split $name .] 0]
    regsub -all {\\} $first {} first
    return $first
}

# A register's name up to its bit index, such as u_link.mask_buffer.
proc register_of_name {name} {
    regsub -all {\\} $name {} name
    regexp {^[^\[$]*} $name stem
    return $stem
}

# Creates the regions and their groups, and puts every placeable cell of a unit
# with a region into its group.
set ::placement_guests {}
proc build_regions {} {
    set block [ord::get_db_block]
    set regions [find_regions]
    set groups [dict create]
    dict for {name boxes} $regions {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region $x0 $y0 $x1 $y1
        }
        dict set groups $name [odb::dbGroup_create $region $name]
    }

    # The link's mask staging registers keep named_register_inset away from the
    # band's north edge during global placement, since the legalization of later
    # stages moves them by up to 32 um and the history strips' free rows lie
    # beyond it.
    set inset [expr {round($::named_register_inset * $::dbu)}]
    set inner [odb::dbRegion_create $block back_north_inner]
    $inner setRegionType INCLUSIVE
    foreach box [dict get $regions back_north] {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 > 2 * $inset} { set y1 [expr {$y1 - $inset}] }
        odb::dbBox_create $inner $x0 $y0 $x1 $y1
    }
    set inner_group [odb::dbGroup_create $inner back_north_inner]
    # A lane's tap input registers stay within tap_register_depth of the core's
    # south edge during global placement, beside their pins. Their fan-out pulls
    # them into the lane otherwise, and on one layout lane 4's input_valid went
    # 840 um east and 470 um north of its pin.
    set core [[ord::get_db_block] getCoreArea]
    set south [expr {[$core yMin] + round($::tap_register_depth * $::dbu)}]
    set tap_groups [dict create]
    foreach lanes {lanes_0 lanes_1 lanes_2} {
        set taps [odb::dbRegion_create $block ${lanes}_taps]
        $taps setRegionType INCLUSIVE
        foreach box [dict get $regions $lanes] {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $south} continue
            odb::dbBox_create $taps $x0 $y0 $x1 [expr {min($y1, $south)}]
        }
        dict set tap_groups $lanes [odb::dbGroup_create $taps ${lanes}_taps]
    }

    set members [dict create]
    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set unit [unit_of_name [$inst getName]]
        set register [register_of_name [$inst getName]]
        if {[dict exists $::region_of_registers $register] && [string match u_link.* $register]} {
            $inner_group addInst $inst
            dict incr members back_north
            continue
        } elseif {[string match {g_lane\\\[?\\\].u_lane.input_*} [$inst getName]] && [dict exists $::region_of_unit $unit]} {
            set lanes [dict get $::region_of_unit $unit]
            [dict get $tap_groups $lanes] addInst $inst
            dict incr members $lanes
            continue
        } elseif {[dict exists $::region_of_registers $register]} {
            set name [dict get $::region_of_registers $register]
        } elseif {[dict exists $::region_of_unit $unit]} {
            set name [dict get $::region_of_unit $unit]
        } else {
            lappend loose $inst
            continue
        }
        [dict get $groups $name] addInst $inst
        dict incr members $name
    }

    # The regions cover the core, and global placement leaves no room outside them,
    # so while it runs each of the top's own cells joins the region that most of its
    # neighbours are in.
    set rounds 0
    while {[llength $loose] && $rounds < 10} {
        set left {}
        foreach inst $loose {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group eq "NULL"} continue
                    set voted [$group getName]
                    if {$voted eq "back_north_inner"} { set voted back_north }
                    regsub {_taps$} $voted {} voted
                    dict incr votes $voted
                }
            }
            if {![dict size $votes]} {
                lappend left $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [dict get $groups $best] addInst $inst
            dict incr members $best
            lappend ::placement_guests $inst
        }
        set loose $left
        incr rounds
    }
    foreach inst $loose {
        [dict get $groups back_east] addInst $inst
        lappend ::placement_guests $inst
    }
    dict for {name boxes} $regions {
        set count [expr {[dict exists $members $name] ? [dict get $members $name] : 0}]
        puts [format "region %-11s %2d boxes %8.0f um2 free, %6d cells" $name [llength $boxes] \
            [expr {[box_area $boxes] / $::dbu / $::dbu}] $count]
    }
    return $regions
}

# Global placement is done: the regions go, so that the cells later stages add may
# sit anywhere.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
