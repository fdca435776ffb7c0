# Arguments by environment: HOLD_SDC (constraints of the mode), HOLD_CORNER (slow or
# fast), CHECK_DEF and CHECK_SPEF (the final layout and its parasitics).
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count 4

set corner $::env(HOLD_CORNER)
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(HOLD_SDC)] {
    if {![file exists $file]} { puts "FAIL: no $file"; exit 1 }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# HOLD

set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {![llength $paths]} { puts "FAIL: no hold path was timed"; exit 1 }
# The path objects go stale once another report runs, so their figures are read first.
set worst [lindex $paths 0]
set slack [sta::time_sta_ui [$worst slack]]
set endpoint [get_full_name [$worst pin]]
set name [file rootname [file tail $::env(HOLD_SDC)]]
report_checks -path_delay min -digits 3
if {$slack < 0} {
    puts [format "FAIL: hold of %s at the %s corner is %.3f ns, at %s" $name $corner $slack $endpoint]
    exit 1
}
puts [format "ok: hold of %s at the %s corner is %.3f ns" $name $corner $slack]
