# One mode a session (HOLD_MODE func or shift), since a second SDC cannot replace
# port delays that have a reference pin.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $fast_libs { read_liberty $lib }
read_def $build_dir/finish/final.def
read_spef $build_dir/finish/final.fast.spef

set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_propagated_clock [all_clocks]
report_checks -path_delay min -digits 3 > $build_dir/finish/hold_fast_$mode.rpt
puts [format "hold WNS %s (fast) %.3f ns" $mode [sta::worst_slack -min]]
puts [format "setup WNS %s (fast) %.3f ns" $mode [sta::worst_slack -max]]
