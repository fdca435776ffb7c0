# Holds a placed DEF (CHECK_DEF) and the flow's settings to the floorplan and scan
# targets. Each miss prints a line starting with FAIL; any miss exits 1.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} { puts "ok:   $message" }

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL: no readable DEF in CHECK_DEF"
    exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# SETTINGS

if {$die_width != 3900.0 || $die_height != 1560.0} { fail "die setting is $die_width x $die_height um, not release 3.1's 3900 x 1560" }
if {$die_aspect != 2.5} { fail "die aspect setting is $die_aspect, not 2.5" }
if {$routing_layers ne "Metal1-Metal5"} { fail "signal layers are $routing_layers, not Metal1-Metal5" }
if {$thread_count != 8} { fail "thread count is $thread_count, not 8" }

# DIE

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 3900.0) > 0.001 || abs($die_height - 1560.0) > 0.001} {
    fail [format "die %.2f x %.2f um is not release 3.1's outline of 3900 x 1560 um" $die_width $die_height]
}
if {abs($die_width / $die_height - 2.5) > 1e-6} {
    fail [format "die %.2f x %.2f um is %.4f:1, not 2.5:1" $die_width $die_height [expr {$die_width / $die_height}]]
} else {
    pass [format "die %.2f x %.2f um, 2.5:1, long edge south" $die_width $die_height]
}
if {$die_width * $die_height > $max_die_area} { fail "die area over $max_die_area um2" }
foreach {side gap} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {[um $gap] < $core_margin} { fail [format "core margin on the %s is %.2f um, under %.1f" $side [um $gap] $core_margin] }
}

# UTILIZATION

# Utilization is cell area over the core less the macros and their halos, each
# halo taken inside the core only. The outline is sized so that the synthesized
# cells, each flop at its scan twin's area, start at 63.5% to 64.5%. The flow adds
# about a tenth by placement, so the placed design must lie between 63.5% and 75%.
set start_min 63.5
set start_max 64.5
set placed_max 75.0
set cell_area 0.0
set macro_area 0.0
set macros {}
set halo_um $macro_halo
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set halo [expr {round($halo_um * $dbu)}]
        set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]

# The synthesized cells are counted by master from the netlist.
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth/$design.v"}]
set start_area 0.0
set start_cells 0
if {![file readable $netlist]} {
    fail "no readable synthesized netlist at $netlist"
} else {
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(sg13g2_\w+)\s+\S+\s*\(} $line -> name]} continue
        if {[dict exists $scan_twins $name]} { set name [dict get $scan_twins $name] }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            fail "netlist cell $name has no LEF master"
            continue
        }
        set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
        incr start_cells
    }
    close $channel
}
set start [expr {$free_area > 0 ? 100.0 * $start_area / $free_area : 0.0}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
if {$free_area <= 0} {
    fail "the macros and their halos fill the core"
} else {
    if {$start < $start_min || $start > $start_max} {
        fail [format "starting utilization %.1f%% (%d synthesized cells, %.0f um2) lies outside %.1f to %.1f%%" \
            $start $start_cells [expr {$start_area / $dbu / $dbu}] $start_min $start_max]
    } else {
        pass [format "starting utilization %.1f%% (%d synthesized cells, %.0f um2, free %.0f um2)" \
            $start $start_cells [expr {$start_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
    }
    if {$utilization < $start_min || $utilization > $placed_max} {
        fail [format "placed utilization %.1f%% lies outside %.1f to %.1f%%" $utilization $start_min $placed_max]
    } else {
        pass [format "placed utilization %.1f%% of the core left by macros and halos" $utilization]
    }
}

# MACROS, HALOS AND KEEP-OUTS

set blockages [$block getBlockages]
set core_top [$core yMax]
set sum_memory {}
foreach inst $macros {
    if {[string match RM_IHPSG13_2P_1024x32* [[$inst getMaster] getName]]} { set sum_memory $inst }
}
set moved_banks 0
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo yMin]] < $macro_halo \
            || [um [$halo xMax]] < $macro_halo || [um [$halo yMax]] < $macro_halo} {
        fail "$name has no halo of $macro_halo um"
    }
    set covered 0
    foreach blockage $blockages {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [$box xMin] - $macro_halo * $dbu && [$keepout yMin] <= [$box yMin] - $macro_halo * $dbu
                && [$keepout xMax] >= [$box xMax] + $macro_halo * $dbu && [$keepout yMax] >= [$box yMax] + $macro_halo * $dbu} {
            set covered 1
        }
    }
    if {!$covered} { fail "$name has no placement keep-out over its halo" }
    if {[string match RM_IHPSG13_1P_1024x64* $master]} {
        # A bank on the north edge faces south (R0); only the moved one faces north (MX).
        set at_north [expr {$core_top - [$box yMax] < $row_height * $dbu}]
        if {$at_north && $orientation ne "R0"} { fail "history bank $name on the north edge is $orientation, pins not facing south" }
        if {!$at_north} {
            incr moved_banks
            if {$orientation ne "MX"} { fail "history bank $name in the middle tier is $orientation, pins not facing north" }
            if {$sum_memory eq "" || [$box xMax] < [[$sum_memory getBBox] xMin] || [$box xMin] > [[$sum_memory getBBox] xMax]} {
                fail "history bank $name is not beside the sum memory"
            }
        }
    } elseif {$orientation ne "R0"} {
        fail "$name is $orientation, pins not facing south"
    }
}
if {$moved_banks > 1} { fail "$moved_banks history banks left the north edge, at most one may" }
if {[llength $macros] != 12} { fail "[llength $macros] macros, not 12" } else { pass "12 macros placed, orientations and halos as planned" }

# Each channel's two line buffers keep stack_gap_rows whole rows between their
# halos, for the upper buffer's capture registers.
set row_dbu [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set stacks [dict create]
foreach inst $macros {
    if {[regexp {g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_line_buffer} [$inst getName] -> lane]} {
        dict lappend stacks [expr {$lane / 2}] $inst
    }
}
set stack_failures $failures
dict for {channel pair} $stacks {
    if {[llength $pair] != 2} { fail "channel $channel has [llength $pair] line buffers, not 2"; continue }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair]
    set gap_bottom [expr {[[[lindex $pair 0] getBBox] yMax] + $halo_dbu - [$core yMin]}]
    set gap_top [expr {[[[lindex $pair 1] getBBox] yMin] - $halo_dbu - [$core yMin]}]
    set rows [expr {int(floor(double($gap_top) / $row_dbu)) - int(ceil(double($gap_bottom) / $row_dbu))}]
    if {$rows < $stack_gap_rows} {
        fail [format "channel %d's line buffer stack keeps %d rows between its halos (%.2f um), under %d" \
            $channel [expr {max(0, $rows)}] [um [expr {$gap_top - $gap_bottom}]] $stack_gap_rows]
    }
}
if {[dict size $stacks] && $failures == $stack_failures} {
    pass "each line buffer stack keeps $stack_gap_rows rows between its halos"
}

# PINS

proc tap_group {name} {
    if {[regexp {^(cam|disp)_(valid|sof|eol|eof)\[([0-9]+)\]$} $name -> kind - channel]} {
        return [expr {2 * $channel + ($kind eq "disp")}]
    }
    if {[regexp {^(cam|disp)_pixels\[([0-9]+)\]$} $name -> kind bit]} {
        return [expr {2 * ($bit / 48) + ($kind eq "disp")}]
    }
    return ""
}
# South order: taps 0 to 5, clocks and resets of the core, the link, the alarm.
proc south_group {name} {
    set tap [tap_group $name]
    if {$tap ne ""} { return $tap }
    if {$name in {core_clk core_rst_n}} { return 6 }
    if {$name in {fabric_clk fabric_rst_n} || [string match msg_* $name]} { return 7 }
    if {$name eq "alarm"} { return 8 }
    return ""
}

set south {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} { fail "port $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        fail "port $name is on [$layer getName], above Metal5"
    }
    set edge ""
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    set wanted [expr {[south_group $name] ne "" ? "south" : "west"}]
    if {$wanted eq "west" && ![regexp {^(scan_in|scan_out)\[[0-9]+\]$|^scan_en$|^test_mode$} $name]} {
        fail "port $name belongs to no edge of the plan"
        continue
    }
    if {$edge ne $wanted} { fail "port $name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, not the $wanted"; continue }
    if {$edge eq "south"} { lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [south_group $name]] }
}
set last -1
set order_ok 1
foreach entry [lsort -integer -index 0 $south] {
    lassign $entry x name group
    if {$group < $last} {
        fail [format "south pin %s at x %.2f um breaks the tap order" $name [um $x]]
        set order_ok 0
        break
    }
    set last $group
}
if {$order_ok} { pass "[llength $south] south pins in tap order, scan and test pins on the west" }

# Each line buffer stands in its channel's column, over that channel's tap pins.
foreach inst $macros {
    if {![string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} continue
    if {![regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> tap]} { fail "no tap in the name [$inst getName]"; continue }
    set channel [expr {$tap / 2}]
    set xs [lmap entry $south { expr {[lindex $entry 2] in [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] ? [lindex $entry 0] : [continue]} }]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![llength $xs] || $centre < [tcl::mathfunc::min {*}$xs] || $centre > [tcl::mathfunc::max {*}$xs]} {
        fail "line buffer [$inst getName] is not over the pins of channel $channel"
    }
}

# LAYERS

set layer_failures $failures
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getName] eq "TopMetal2"} {
                    fail "supply net [$net getName] has a shape on TopMetal2"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $metal5} {
            fail "signal net [$net getName] runs on [[$shape getTechLayer] getName]"
            break
        }
    }
}

if {$failures == $layer_failures} { pass "no signal above Metal5, nothing on TopMetal2" }

# SCAN

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master] || [regexp {^sg13g2_dl[hl]} $master]} { lappend plain_flops [$inst getName] }
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] registers have no scan twin, such as [lindex $plain_flops 0]"
}
if {$scan_flops == 0} { fail "no scan flops" }

# Every scan enable pin hangs on scan_en through buffers, or through inverters in pairs.
set reached {}
set port [$block findBTerm scan_en]
set front [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [list [$port getNet] 0]]}]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        dict set reached [$net getName] $inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $reached [[$out getNet] getName]]} {
                    lappend next [list [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                }
            }
        }
    }
    set front $next
}
set loose 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![dict exists $reached [$net getName]] || [dict get $reached [$net getName]]} { incr loose }
}
if {$loose} { fail "$loose scan flops have SE off the scan_en tree" }
if {$scan_flops && ![llength $plain_flops] && !$loose} { pass "$scan_flops scan flops, all on scan_en" }

# CLOCK GATES

# A gated group may keep fewer than gate_region_min registers in a region other
# than its main one; more get a gate of their own in placement. Regions are the four
# columns of the core in a south and a north half.
set gate_failures $failures
set gate_count 0
set region_width [expr {double([$core dx]) / 4}]
set region_height [expr {double([$core dy]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gate_count
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { fail "clock gate [$inst getName] drives nothing"; continue }
    set counts [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set column [expr {min(3, max(0, int(($x - [$core xMin]) / $region_width)))}]
        set half [expr {min(1, max(0, int(($y - [$core yMin]) / $region_height)))}]
        dict incr counts [expr {2 * $column + $half}]
    }
    set large [lsearch -all -inline -not [lmap {region count} $counts {
        expr {$count >= $gate_region_min ? "$region ($count registers)" : ""}
    }] {}]
    if {[llength $large] > 1} {
        fail "clock gate [$inst getName] clocks groups in [llength $large] regions: [join $large {, }]"
    }
}
if {$gate_count && $failures == $gate_failures} {
    pass "$gate_count clock gates, each with its registers in one region"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all targets met in $::env(CHECK_DEF)"
exit 0
