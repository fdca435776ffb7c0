source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/floorplan/floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Ring and straps on Metal5 (horizontal) and TopMetal1 (vertical), with the
# supply pins on TopMetal1. TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
    -offset $strap_offset_m5 -spacing $strap_spacing_m5 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch_top \
    -offset [expr {$strap_pitch_top / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS

# The SRAMs' supply pins run upright on Metal4 and the core grid does not reach
# them, so Metal5 straps cross every macro and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/pdn
write_db $build_dir/pdn/pdn.odb
write_def $build_dir/pdn/pdn.def
