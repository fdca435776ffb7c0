source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/sram_clocks.tcl

set setup_floor 0.5          ;# ns, setup that every path keeps at the slow corner

foreach {variable what} {CHECK_DEF "final DEF" CHECK_SPEF "slow-corner SPEF"} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL: no readable $what in $variable"
        exit 2
    }
}
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $func_sdc}]
if {![file readable $sdc_file]} {
    puts "FAIL: no readable SDC at $sdc_file"
    exit 2
}
set fault_file [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
if {$fault_file ne "" && ![file readable $fault_file]} {
    puts "FAIL: CHECK_FAULT names $fault_file, which cannot be read"
    exit 2
}

# DESIGN

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

if {$fault_file ne ""} { source $fault_file }

# READ PATHS BY PORT

puts "SRAM read paths of $def_file"
puts "SDC $sdc_file, slow corner, parasitics $spef_file, propagated clocks"
puts "skew: late arrival at the SRAM clock pin (source) less early arrival at the capture clock pin (target), less CRPR"
puts "slack: worst setup slack of the read paths, margin: that slack less the $setup_floor ns setup target"
puts "inputs: worst setup slack at the port's address, data, mask and enable pins (ns)"
puts ""
puts [format "%-46s %7s %5s %7s %7s %7s %7s %7s %7s %7s  %-6s %s" "SRAM clock pin" outputs paths skew source target crpr \
    slack margin inputs result "worst capture clock pin"]

set failures 0
set ports [sram_read_ports]
set read_srams [lsort -unique [lmap read $ports { lindex $read 0 }]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $read_srams} {
        puts "FAIL: SRAM [$inst getName] has no port whose read data has loads"
        incr failures
    }
}
if {![llength $ports]} {
    puts "FAIL: no SRAM port with read data in $def_file"
    exit 1
}

foreach read $ports {
    lassign $read inst port clock_pin outputs
    set name [get_full_name $clock_pin]
    if {[catch { sram_read_paths $clock_pin $outputs } paths]} {
        puts "FAIL: $name cannot be measured: $paths"
        exit 2
    }
    set inputs [sram_input_slack $clock_pin $port]
    if {$inputs ne ""} { set inputs [format %.3f $inputs] } else { set inputs - }
    if {![llength $paths]} {
        puts [format "%-46s %7d %5d %7s %7s %7s %7s %7s %7s %7s  %-6s" $name [llength $outputs] 0 - - - - - - $inputs LATE]
        puts "FAIL: $name has [llength $outputs] loaded outputs and no timed read path"
        incr failures
        continue
    }

    # The worst slack of the port's read paths stands beside the worst skew.
    lassign [lindex $paths 0] capture source target crpr skew
    set slack [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 5 }]]
    set late [lmap path $paths { expr {[lindex $path 4] > 0.0 ? $path : [continue]} }]
    set result [expr {[llength $late] ? "LATE" : "ok"}]
    puts [format "%-46s %7d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7s  %-6s %s" $name [llength $outputs] [llength $paths] \
        $skew $source $target $crpr $slack [expr {$slack - $setup_floor}] $inputs $result $capture]
    if {[llength $late]} {
        puts [format "FAIL: %s has %d read paths with skew above zero, worst %+.3f ns to %s" $name [llength $late] $skew $capture]
        incr failures
    }
}

puts ""
if {$failures} {
    puts "check_sram_clocks: $failures failures in $def_file"
    exit 1
}
puts "check_sram_clocks: every read path of [llength $ports] SRAM ports has skew at or below zero in $def_file"
exit 0
