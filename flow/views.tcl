source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner a session (VIEW_CORNER slow or fast): with both loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build_dir/finish/final.odb

# The view is written from the functional constraints less their driving cells,
# which name the slow library and would add its delay into every arc.
set constraints [open $func_sdc]
set view_sdc $view_dir/$design.view.sdc
set output [open $view_sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $constraints
close $output
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/finish/final.spef

# VIEWS

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_sdc $view_dir/$design.sdc
}
puts "views of $corner written to $view_dir"
