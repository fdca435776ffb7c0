source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL: no readable DEF in CHECK_DEF"
    exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
