source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/stitch/stitch.odb
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
set_rc_by_corner

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
layout_hook before_repair

set block [ord::get_db_block]
set stage_dir $build_dir/cts
file mkdir $stage_dir

# CLOCK TREES

# Clock gates stay in the trees as their own branches. Skew is bounded, as the
# builder would otherwise spend it on setup.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# A clock with ten registers or fewer can be left without a tree, so each net
# that runs from a port or the clock mux straight to registers gets one buffer.
set clock_roots [list [get_nets -of_objects [get_ports core_clk]] [get_nets -of_objects [get_ports fabric_clk]] \
    [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical *u_fabric_clock*] -filter "direction == output"]]]
foreach net $clock_roots {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set registers [lsearch -all -inline [lmap pin $loads { expr {[get_property $pin is_clock] && ![get_property [get_cells -of_objects $pin] is_buffer] ? $pin : ""} }] ?*]
    if {[llength $registers] && [llength $loads] <= 10} {
        set name [get_full_name $net]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name clock_root -net_name ${name}_root
        puts "clock net $name drove [llength $loads] pins without a tree: buffered"
    }
}

# SRAM CLOCKS

source $flow_dir/sram_clocks.tcl

# An SRAM must not be clocked later than the registers that capture its read
# data, as the setup check sees it with the common tree's pessimism removed. The
# tree balances its clock pin with the registers, and it can land later than
# they do, so the pin moves up the tree one buffer at a time until every read
# path's skew is sram_clock_lead below zero. The buffer left without loads goes.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc pull_sram_clocks {} {
    set moves 0
    foreach read [sram_read_ports] {
        lassign $read inst port clock_pin outputs
        set iterm [$inst findITerm ${port}_CLK]
        for {set level 0} {$level < 8} {incr level} {
            set paths [sram_read_paths $clock_pin $outputs]
            if {![llength $paths] || [lindex $paths 0 4] <= -$::sram_clock_lead} break
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} break
            set parent [[$driver findITerm A] getNet]

            # A move that leaves the old buffer other loads adds one to the parent,
            # which must stay within the fanout limit. Where the parent is full,
            # the pin climbs on to the first net above it with room.
            set keeps_driver [expr {[llength [$net getITerms]] > 2}]
            while {$keeps_driver && [net_loads $parent] >= $::max_fanout} {
                set above [net_driver $parent]
                if {$above eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$above getMaster] getName]]} break
                set parent [[$above findITerm A] getNet]
            }
            if {$keeps_driver && [net_loads $parent] >= $::max_fanout} break
            $iterm disconnect
            $iterm connect $parent
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            incr moves
            estimate_parasitics -placement
        }
    }
    return $moves
}

# One line per SRAM read port with the worst read path's skew and its parts.
# Returns the count of ports with a read path whose skew is above zero or with
# no read path.
proc check_sram_clocks {file} {
    set failures 0
    set channel [open $file w]
    puts $channel [format "%-46s %5s %8s %8s %8s %8s %-6s %s" sram paths "skew ns" "sram ns" "reg ns" "crpr ns" result "worst capture register"]
    foreach read [sram_read_ports] {
        lassign $read inst port clock_pin outputs
        set paths [sram_read_paths $clock_pin $outputs]
        if {![llength $paths]} {
            incr failures
            puts $channel [format "%-46s %5d %8s %8s %8s %8s %-6s" [get_full_name $clock_pin] 0 - - - - LATE]
            continue
        }
        lassign [lindex $paths 0] capture source target crpr skew
        set result [expr {$skew <= 0.0 ? "ok" : "LATE"}]
        if {$result ne "ok"} { incr failures }
        puts $channel [format "%-46s %5d %8.3f %8.3f %8.3f %8.3f %-6s %s" [get_full_name $clock_pin] [llength $paths] \
            $skew $source $target $crpr $result $capture]
    }
    puts $channel "(skew: late arrival at the SRAM clock pin less early arrival at the capture clock pin, less CRPR; pull target -$::sram_clock_lead ns)"
    close $channel
    return $failures
}

estimate_parasitics -placement
check_sram_clocks $stage_dir/sram_clocks_tree.rpt
set sram_moves [pull_sram_clocks]
set late_srams [check_sram_clocks $stage_dir/sram_clocks.rpt]
puts "SRAM clock pins moved up the tree $sram_moves times, read ports with setup skew above zero: $late_srams"
report_clock_skew > $stage_dir/clock_skew.rpt

# CONSTRAINTS AFTER THE TREE

source $flow_dir/scenes.tcl
set arrival_scene slow_func
puts "timing scenes: [lmap scene [get_scenes] { get_property $scene name }]"

# REPAIR

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Repair can leave an SRAM clock pin later than its capture registers again. The
# pin then moves and both repairs run once more, since a move after the hold fixes
# would cost their paths into the SRAM inputs setup (route-10: -1.39 ns).
if {[check_sram_clocks $stage_dir/sram_clocks_repair.rpt]} {
    incr sram_moves [pull_sram_clocks]
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $stage_dir/clock_skew.rpt
set late_srams [check_sram_clocks $stage_dir/sram_clocks.rpt]

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def

report_stage cts [list "SRAM clock pins moved up the tree: $sram_moves" "SRAM read ports with setup skew above zero: $late_srams"]
