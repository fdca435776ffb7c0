source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# SWAP

# Each flop is replaced by its scan twin under the same name, with SE on scan_en.
# Until the chains are stitched after global placement, SI takes the flop's own Q,
# which holds its state in shift and costs no tie cells.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    if {$twin eq "NULL"} { error "no master [dict get $scan_twins $name]" }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {![dict exists $connections Q]} {
        [$scan_flop findITerm Q] connect [odb::dbNet_create $block "${inst_name}_scan_q"]
    }
    [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
    incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl])} $name]} { lappend left "[$inst getName] ($name)" }
}
if {[llength $left]} { error "registers without a scan twin: [join [lrange $left 0 9] {, }]" }
puts "scan swap: $swapped flops"

file mkdir $build_dir/scan
write_db $build_dir/scan/scan.odb
write_def $build_dir/scan/scan.def
