source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# STARTING UTILIZATION

# Each flop counts at the area of its scan twin, which replaces it before placement.
# The free area is the core less the macros and their halos, once the macros are
# placed.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
if {$die_width * $die_height > $max_die_area} {
    error "die of [format %.0f $die_width] x [format %.0f $die_height] um is over [format %.0f $max_die_area] um2"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site

# The rows snap the core inward onto the site grid, so macros and pins go by the core as made.
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# TRACKS

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS

proc snap {value step} { expr {round($value / $step) * $step} }
proc macros_of {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
proc put_macro {inst x y orientation} {
    set x [expr {$::core_lx + [snap [expr {$x - $::core_lx}] $::site_width]}]
    set y [expr {$::core_ly + [snap [expr {$y - $::core_ly}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set history [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set line_buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set sum_memory [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
if {[llength $line_buffers] != 6 || [llength $sum_memory] != 1 || [llength $history] != 5} {
    error "expected 6 line buffers, 1 sum memory and 5 history banks, found [llength $line_buffers], [llength $sum_memory] and [llength $history]"
}
set core_width [expr {$core_ux - $core_lx}]
set gap [expr {2.0 * $macro_halo}]

# History banks along the north edge, pins facing south. When five do not fit the
# core width, the last one moves down beside the sum memory, mirrored to face north.
set bank_width [width_of [lindex $history 0]]
set bank_height [height_of [lindex $history 0]]
set north_banks $history
set moved_bank {}
if {[llength $history] * ($bank_width + $gap) > $core_width} {
    set north_banks [lrange $history 0 end-1]
    set moved_bank [lindex $history end]
}
set bank_pitch [expr {$core_width / [llength $north_banks]}]
set bank_y [expr {$core_uy - $bank_height}]
set bank_y [expr {$core_ly + floor(($bank_y - $core_ly) / $row_height) * $row_height}]
foreach inst $north_banks {
    set index [lsearch $north_banks $inst]
    put_macro $inst [expr {$core_lx + $index * $bank_pitch + ($bank_pitch - $bank_width) / 2.0}] $bank_y R0
}
set middle_top [expr {$bank_y - $gap}]

# Three channel columns and an east slot for the sum memory, the link and the moved bank.
set slot_width [expr {$core_width / 4.0}]
set buffer_width [width_of [lindex $line_buffers 0]]
set buffer_height [height_of [lindex $line_buffers 0]]
# The upper buffer's pins face the lower one, so the gap between them keeps a few
# rows for the upper buffer's capture registers. The pitch is counted in whole rows
# from the lower buffer's snapped place, so that stack_gap_rows rows lie wholly
# between the two halos (the upper buffer's place rounded on its own had left
# 8.61 um there, no row).
set stack_pitch_rows [expr {int(ceil(($buffer_height + $macro_halo) / $row_height - 1e-9)) + $stack_gap_rows \
    + int(ceil($macro_halo / $row_height - 1e-9))}]
set stack_height [expr {$stack_pitch_rows * $row_height + $buffer_height}]
set free_height [expr {$middle_top - $core_ly - $stack_height}]
if {$free_height < $gap} { error "the line buffer stack does not fit under the history banks" }
set stack_y [expr {$core_ly + [snap [expr {$lane_share * $free_height}] $row_height]}]

# Each lane's line buffer sits in its channel's column: display below, camera above.
foreach inst $line_buffers {
    if {![regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> tap]} {
        error "line buffer [$inst getName] names no lane"
    }
    set column [expr {$tap / 2}]
    set x [expr {$core_lx + ($column + 0.5) * $slot_width - $buffer_width / 2.0}]
    set y [expr {$tap % 2 ? $stack_y : $stack_y + $stack_pitch_rows * $row_height}]
    put_macro $inst $x $y R0
}

# The sum memory keeps its pins south towards its read-add-write pipeline.
set memory [lindex $sum_memory 0]
set memory_width [width_of $memory]
set memory_height [height_of $memory]
set memory_y $stack_y
if {$moved_bank ne ""} {
    if {$bank_width + $gap > $slot_width} { error "the moved history bank is wider than the east slot" }
    set moved_y [expr {$bank_y - $moved_bank_channel - $bank_height}]
    set moved_y [expr {$core_ly + floor(($moved_y - $core_ly) / $row_height) * $row_height}]
    set highest [expr {$moved_y - $gap - $memory_height}]
    if {$highest < $core_ly + $gap} { error "the moved history bank does not fit above the sum memory" }
    set memory_y [expr {min($memory_y, $highest)}]
}
# The sum memory keeps to the slot's east edge, so that the channel beside the
# third stack, where its pipeline's block sums go north to the finalizer and the
# lanes' flush words come in, is as wide as the slot allows.
put_macro $memory [expr {$core_ux - $macro_halo - $memory_width - $site_width / 2.0}] $memory_y R0
if {$moved_bank ne ""} {
    put_macro $moved_bank [expr {$core_lx + 3.5 * $slot_width - $bank_width / 2.0}] $moved_y MX
}

# HALOS AND KEEP-OUTS

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
# Utilization is cell area over the core less the macros and their halos, each
# halo taken inside the core only.
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set macro_area [expr {$macro_area / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: cells %.0f um2 (scan-mapped), macros and halos %.0f um2, die %.1f x %.1f um, starting utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS

proc tap_pins {kind channel} {
    set names [list ${kind}_valid\[$channel\] ${kind}_sof\[$channel\] ${kind}_eol\[$channel\] ${kind}_eof\[$channel\]]
    for {set bit 0} {$bit < 48} {incr bit} { lappend names ${kind}_pixels\[[expr {48 * $channel + $bit}]\] }
    return $names
}
proc spread_pins {names layer from to edge} {
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
        if {$edge eq "south"} {
            set location [list [snap $position $::track_pitch_x] 0]
        } else {
            set location [list 0 [snap $position $::track_pitch_y]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# South: each tap under its own lane, then clocks and resets, the link and the alarm.
for {set channel 0} {$channel < 3} {incr channel} {
    set left [expr {$core_lx + $channel * $slot_width}]
    set middle [expr {$left + $slot_width / 2.0}]
    spread_pins [tap_pins cam $channel] $pin_layer_south $left $middle south
    spread_pins [tap_pins disp $channel] $pin_layer_south $middle [expr {$left + $slot_width}] south
}
set east_pins {core_clk core_rst_n fabric_clk fabric_rst_n msg_in_valid}
for {set bit 0} {$bit < 32} {incr bit} { lappend east_pins msg_in_data\[$bit\] }
lappend east_pins msg_in_last msg_in_ready msg_out_valid
for {set bit 0} {$bit < 32} {incr bit} { lappend east_pins msg_out_data\[$bit\] }
lappend east_pins msg_out_last msg_out_ready alarm
spread_pins $east_pins $pin_layer_south [expr {$core_lx + 3.0 * $slot_width}] $core_ux south

# West: scan and test.
set west_pins {}
for {set bit 0} {$bit < 16} {incr bit} { lappend west_pins scan_in\[$bit\] }
for {set bit 0} {$bit < 16} {incr bit} { lappend west_pins scan_out\[$bit\] }
lappend west_pins scan_en test_mode
spread_pins $west_pins $pin_layer_west $core_ly $core_uy west

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND}} {
        error "port [$term getName] has no place on the edge"
    }
}

# LAYERS

set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
