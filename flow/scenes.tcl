# TIMING SCENES

# After the tree, port budgets count from the mean arrival at the registers, so the
# constraints are read again. Shift is timed so that hold repair sees the scan
# paths, and capture so that it sees the link's crossings, which run inside
# core_clk there. Every mode is timed at both corners. The fast libraries are read
# before the first scene replaces the default one.
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
foreach lib $fast_libs { read_liberty $lib }
define_scene slow_func -mode func -liberty $slow_libs
read_sdc -mode shift $shift_sdc
define_scene slow_shift -mode shift -liberty $slow_libs
read_sdc -mode capture $capture_sdc
define_scene slow_capture -mode capture -liberty $slow_libs
define_scene fast_func -mode func -liberty $fast_libs
define_scene fast_shift -mode shift -liberty $fast_libs
define_scene fast_capture -mode capture -liberty $fast_libs
set_mode func

source $flow_dir/parasitics.tcl
set_rc_by_corner
