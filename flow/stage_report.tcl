set stage_start [clock milliseconds]

# One summary a stage, read into the run record. Timing uses the parasitics in
# force when it is called.
proc report_stage {stage lines} {
    set block [ord::get_db_block]
    set cells 0
    set fill 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill } else { incr cells }
    }
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set file [open $::build_dir/$stage/summary.txt w]
    puts $file [format "%-28s %s" stage $stage]
    puts $file [format "%-28s %.0f s" "run time" $seconds]
    puts $file [format "%-28s %d" cells $cells]
    if {$fill} { puts $file [format "%-28s %d" "fill cells" $fill] }
    puts $file [format "%-28s %.3f ns" "setup WNS (all scenes)" [sta::worst_slack -max]]
    puts $file [format "%-28s %.3f ns" "setup TNS (all scenes)" [sta::total_negative_slack -max]]
    puts $file [format "%-28s %.3f ns" "hold WNS (all scenes)" [sta::worst_slack -min]]
    if {[llength [get_scenes]] > 1} {
        foreach scene [get_scenes] {
            set name [get_property $scene name]
            foreach side {max min} label {setup hold} {
                set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
                if {[llength $paths]} {
                    puts $file [format "%-28s %.3f ns" "$label WNS $name" [sta::time_sta_ui [[lindex $paths 0] slack]]]
                }
            }
        }
    }
    foreach line $lines { puts $file $line }
    close $file
    puts [exec cat $::build_dir/$stage/summary.txt]
}
