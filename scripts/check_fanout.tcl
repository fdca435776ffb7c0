source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set sink_limit 16
set report_count 10

# DESIGN

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    set design_file $::env(CHECK_DEF)
    if {![file readable $design_file]} { puts "FAIL: CHECK_DEF names $design_file, which cannot be read"; exit 2 }
    read_def $design_file
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
    set design_file $::env(CHECK_NETLIST)
    if {![file readable $design_file]} { puts "FAIL: CHECK_NETLIST names $design_file, which cannot be read"; exit 2 }
    foreach lib $slow_libs { read_liberty $lib }
    read_verilog $design_file
    link_design $design
} else {
    puts "FAIL: neither CHECK_DEF nor CHECK_NETLIST names a design"
    exit 2
}
set block [ord::get_db_block]

proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] }

# Loads through buffer and inverter trees, as a copy of the register would see
# them. Output ports count as loads too.
proc sinks_of {net} {
    set count [llength [$net getBTerms]]
    set scan 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [sinks_of [$out getNet]] more more_scan
                    incr count $more
                    incr scan $more_scan
                }
            }
        } else {
            incr count
            if {[[$iterm getMTerm] getName] eq "SCD"} { incr scan }
        }
    }
    list $count $scan
}

# FRONT-END REGISTERS

set registers 0
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[[0-9]+\]\.u_lane\.} $name]} continue
    incr registers
    set sinks 0
    set scan 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [sinks_of [$iterm getNet]] count scan_count
        incr sinks $count
        incr scan $scan_count
    }
    lappend rows [list $sinks $scan $name [[$inst getMaster] getName]]
}
if {$registers == 0} {
    puts "FAIL: no register under g_lane\[*\].u_lane in $design_file"
    exit 1
}

# REPORT

set rows [lsort -integer -decreasing -index 0 $rows]
set over 0
foreach row $rows { if {[lindex $row 0] > $sink_limit} { incr over } }

puts "register fanout of $design_file: $registers front-end registers, sinks counted through buffers and inverters"
puts ""
puts [format "%6s %6s  %-20s %s" sinks "scan" cell register]
foreach row [lrange $rows 0 [expr {$report_count - 1}]] {
    lassign $row sinks scan name master
    puts [format "%6d %6d  %-20s %s" $sinks $scan $master $name]
}
puts ""
if {$over} {
    puts "FAIL: $over of $registers front-end registers drive more than $sink_limit sinks, the worst [lindex $rows 0 2] drives [lindex $rows 0 0]"
    puts "check_fanout: 1 failure in $design_file"
    exit 1
}
puts "ok:   no front-end register drives more than $sink_limit sinks (worst [lindex $rows 0 0])"
puts "check_fanout: all targets met in $design_file"
exit 0
