set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set parameters [lindex $argv 2]    ;# name=value pairs, or an empty word
set boxes [lindex $argv 3]         ;# modules kept as black boxes, or an empty word
set sdc [lindex $argv 4]
set rtl_files [lrange $argv 5 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count [expr {[info exists env(SYNTHESIS_THREADS)] ? $env(SYNTHESIS_THREADS) : 8}]
file mkdir $out_dir

# LIBRARIES

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source $platform/setRC.tcl

set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl?r* sg13g2_dlh* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

# REGISTER POLICY

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# DESIGN

# A read past the end of a table takes the value of the text, so that netlists of
# two texts that differ elsewhere agree there.
set options [list -top $top -undefined fixed]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach box $boxes {
    lappend options -blackbox $box
}
# The lanes' boxes differ only in TAP. Each set of parameters gets a box name of
# its own, which the netlist and the reference's box list share.
if {[llength $boxes] > 0} {
    lappend options -boxes_by_parameters
}
read_rtl {*}$options {*}$rtl_files
link_design $top

# An always enabled gate would be removed without dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]

# The top's SDC sources the sign-off helper.
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS

synthesize -stages $out_dir/stages
report_results

write_netlist $out_dir/$top.v
# Only the reference's list of boxes is used: the checker needs each box declared
# with its ports.
if {[llength $boxes] > 0} {
    write_reference $out_dir/reference.v
}
