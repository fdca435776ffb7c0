source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan/scan.odb
read_sdc $func_sdc
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# TIES

repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# SRAM CAPTURE REGISTERS

# Each SRAM output goes straight into one register, which the placer pulls towards
# that register's loads. It is put back at its pin, just outside the halo, so that
# the output drives a short net. Legalization then finds it the nearest free site.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set moved_registers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set sinks [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]]} continue
        set register [[lindex $sinks 0] getInst]
        if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set height [[$register getMaster] getHeight]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        $register setLocation $x $y
        incr moved_registers
    }
}
puts "SRAM capture registers put at their pins: $moved_registers"

# REPAIR

# Every switching port gets its own buffer, which sign-off asks for. Ports under
# case analysis (test_mode, scan_en) are left out by the command and are static.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# scan_en is constant in the functional constraints, so its fan-out is checked here.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set scan_loads [llength [get_pins -of_objects $scan_enable -filter "direction == input"]]
puts "scan_en drives $scan_loads pins"
if {$scan_loads > $max_fanout} {
    repair_design -max_fanout $max_fanout
}

# DETAILED PLACEMENT

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

file mkdir $build_dir/place
write_db $build_dir/place/place.odb
write_def $build_dir/place/placed.def

source $flow_dir/report_timing.tcl
