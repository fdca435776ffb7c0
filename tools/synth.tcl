set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]    ;# in compile order
set top verdite_csc
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count [expr {[info exists env(SYNTHESIS_THREADS)] ? $env(SYNTHESIS_THREADS) : 8}]    ;# SYNTHESIS_THREADS of tools.mk
file mkdir $out_dir

# LIBRARIES

# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire load
# model, which more than doubles the netlist on this kit.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source $platform/setRC.tcl

# Scan flops are put in by the layout flow, and clock gates and latches only where
# the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl?r* sg13g2_dlh* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
# Resetless flops tie RESET_B high, thousands of pins. Groups of eight share a buffer,
# so that layout adds one tie cell a group rather than one a pin.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

# REGISTER POLICY

# Keep every register of the RTL under its own name and polarity, so that the
# equivalence and RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# DESIGN

# A read past the end of a table is free by default, and each run picks what serves it
# best. Two netlists then differ there, which a proof of one against the other refuses,
# so the release proof asks for the values of the text (SYNTHESIS_UNDEFINED=fixed).
set undefined [expr {[info exists env(SYNTHESIS_UNDEFINED)] ? $env(SYNTHESIS_UNDEFINED) : "free"}]
# Every unit stays a module through mapping, with logic optimised across the
# borders, and the netlist is written flat with each made-up name under its unit's
# path (u_matcher._12_), so that placement regions, pictures and power tables find
# a cell's unit by its name. Only the top's own glue carries no unit.
set_keep_hierarchy -all -across

read_rtl -top $top -parameter CHANNELS=3 -undefined $undefined {*}$rtl_files
link_design $top

# Clock gates and the link's clock mux are instantiated kit cells. An always
# enabled gate would be removed without dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]

read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/verdite_csc.func.sdc

# SYNTHESIS

synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_design_area

write_netlist -flat -paths $out_dir/verdite_csc.v
report_cell_usage > $out_dir/cells.rpt
