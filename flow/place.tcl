source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan/scan.odb
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
set_rc_by_corner

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIES

repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# REGIONS

source $flow_dir/regions.tcl
build_regions

# GLOBAL PLACEMENT

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# CLOCK GATES

# A group that spreads over more than one region of the floorplan gets a copy of
# its gate in each region that holds at least gate_region_min of its registers, on
# the same clock, enable and test enable. Fewer join the nearest such region.
# Regions are the four columns (three channels and the east slot) in a south and
# a north half.
set core [$block getCoreArea]
set region_width [expr {double([$core dx]) / 4}]
set region_height [expr {double([$core dy]) / 2}]
proc region_of {x y} {
    set column [expr {min(3, max(0, int(($x - [$::core xMin]) / $::region_width)))}]
    set half [expr {min(1, max(0, int(($y - [$::core yMin]) / $::region_height)))}]
    return [expr {2 * $column + $half}]
}
proc region_centre {region} {
    list [expr {[$::core xMin] + ($region / 2 + 0.5) * $::region_width}] \
        [expr {[$::core yMin] + ($region % 2 + 0.5) * $::region_height}]
}

# Returns the copies made.
proc split_gated_groups {} {
    set block [ord::get_db_block]
    set gates [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : ""}
    }] {}]
    set copies {}
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set members [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            dict lappend members [region_of $x $y] $iterm
        }
        if {[dict size $members] < 2} continue

        # The region with most registers keeps the gate.
        set kept [lsort -integer -decreasing -index 1 [lmap region [dict keys $members] {
            list $region [llength [dict get $members $region]]
        }]]
        set own [lmap item $kept { expr {[lindex $item 1] >= $::gate_region_min ? [lindex $item 0] : ""} }]
        set own [lsearch -all -inline -not $own {}]
        if {[llength $own] < 2} continue
        set groups [dict create]
        foreach region [dict keys $members] {
            set target $region
            if {$region ni $own} {
                lassign [region_centre $region] x y
                set best_distance 1e18
                foreach other $own {
                    lassign [region_centre $other] other_x other_y
                    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$distance < $best_distance} { set target $other; set best_distance $distance }
                }
            }
            dict lappend groups $target {*}[dict get $members $region]
        }

        incr ::split_gates
        foreach region [lrange $own 1 end] {
            set name "[$inst getName]_region$region"
            while {[$block findInst $name] ne "NULL"} { append name _1 }
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            if {[set group [$inst getGroup]] ne "NULL"} { $group addInst $copy }
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net_name "[$net getName]_region$region"
            while {[$block findNet $net_name] ne "NULL"} { append net_name _1 }
            set copy_net [odb::dbNet_create $block $net_name]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm [dict get $groups $region] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setPlacementStatus PLACED
            lappend copies $copy
        }
    }
    global_connect
    return $copies
}

# A gate's latch is clocked at the top of its subtree, and its output net is the
# subtree's root, so each gate goes to the centroid of the registers it clocks
# before legalization. Returns the widest group's spread in um.
proc centre_gates {gates} {
    set widest 0.0
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set count [llength $xs]
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
        set spread [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        if {$spread > $widest} { set widest $spread }
    }
    return $widest
}

set split_gates 0
set gate_copies [llength [split_gated_groups]]
puts "clock gates split by region: $split_gates gates, $gate_copies copies"

set gates [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : ""}
}] {}]
set moved_gates [llength $gates]
set widest_group [centre_gates $gates]
puts [format "clock gates put at the centroid of their registers: %d, widest group %.0f um" $moved_gates $widest_group]

# SRAM CAPTURE REGISTERS

# Each SRAM output goes straight into one register, which the placer pulls towards
# that register's loads, and timing-driven placement may buffer the long net that
# results. The buffers go, and the register is put back at its pin just outside
# the halo, so that the output drives a short net. Legalization then finds it the
# nearest free site.
proc capture_register {net} {
    set buffers {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set sinks [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "" : $iterm}
        }] {^$}]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]]} { return "" }
        set sink [lindex $sinks 0]
        set master [[$sink getInst] getMaster]
        if {[regexp {^sg13g2_s?df} [$master getName]]} { return [list $sink $buffers] }
        if {![regexp {^sg13g2_buf_} [$master getName]]} { return "" }
        lappend buffers [$sink getInst]
        set net [[[$sink getInst] findITerm X] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set halo [expr {round($macro_halo * $dbu)}]
set moved_registers 0
set removed_buffers 0
set macros [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set found [capture_register $net]
        if {$found eq ""} continue
        lassign $found data_pin buffers

        # A pin that faces another macro's halo, as in a line buffer stack, has
        # no site near it, and the register stays where the placer put it.
        set register [$data_pin getInst]
        lassign [$iterm getAvgXY] ok x y
        set height [[$register getMaster] getHeight]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        set blocked 0
        foreach other $macros {
            set other_box [$other getBBox]
            if {$x >= [$other_box xMin] - $halo && $x <= [$other_box xMax] + $halo &&
                $y + $height > [$other_box yMin] - $halo && $y < [$other_box yMax] + $halo} {
                set blocked 1
            }
        }
        if {$blocked} continue
        if {[llength $buffers]} {
            set buffered [lmap buffer $buffers { [$buffer findITerm X] getNet }]
            $data_pin disconnect
            $data_pin connect $net
            foreach buffer $buffers { odb::dbInst_destroy $buffer }
            foreach name [lmap other $buffered { $other getName }] {
                set other [[ord::get_db_block] findNet $name]
                if {$other ne "NULL" && ![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
                    odb::dbNet_destroy $other
                }
            }
            incr removed_buffers [llength $buffers]
        }
        $register setLocation $x $y
        incr moved_registers
    }
}
puts "SRAM capture registers put at their pins: $moved_registers, buffers before them removed: $removed_buffers"

release_regions

# REPAIR

# Every switching port gets its own buffer, which sign-off asks for. Ports under
# case analysis (test_mode, scan_en) are left out by the command and are static.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# scan_en is constant in the functional constraints, so its fan-out is checked here.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set scan_loads [llength [get_pins -of_objects $scan_enable -filter "direction == input"]]
puts "scan_en drives $scan_loads pins"
if {$scan_loads > $max_fanout} {
    repair_design -max_fanout $max_fanout
}

# DETAILED PLACEMENT

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# Legalization can carry a few registers of a group over a region edge. Groups
# that now hold gate_region_min registers in a second region are split again.
set late_copies [split_gated_groups]
puts "clock gates split again after legalization: [llength $late_copies] copies"
if {[llength $late_copies]} {
    centre_gates $late_copies
    detailed_placement
}
optimize_mirroring
check_placement -verbose

file mkdir $build_dir/place
write_db $build_dir/place/place.odb
write_def $build_dir/place/placed.def

source $flow_dir/report_timing.tcl
