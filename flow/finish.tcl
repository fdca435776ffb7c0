source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/eco/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
set_rc_by_corner

set stage_dir $build_dir/finish
file mkdir $stage_dir

# FILL

# Plain fill cells only: the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS

# The DEF and database go first, as extraction drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# The slow corner's copy times this session's reports. final.spef stays nominal
# for the scripts that read it.
extract_by_corner $stage_dir/final.def $stage_dir/final.spef
read_spef_by_corner $stage_dir/final.spef

report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay min -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.rpt
report_design_area >> $stage_dir/timing.rpt

report_stage finish {}
