# The latest edges of the link's reset windows, counted in time on the layout.
#
# The specification's Resets section gives the edges at which the link's sides
# enter and leave reset after the pins in a zero-delay simulation, and the latest
# edges, which hold while the delays along each chain of synchronizers stay
# under a bound. A two-stage synchronizer passes a change within two periods of
# its clock, so a chain ends within the sum of its periods and of its delays:
# from each launching flop's clock pin (or the pin) to the next flop's setup or
# recovery point, clock insertion left out. This check measures those delays at
# the slow corner and holds each chain's end before the edge after the latest:
#   the core side's link reset after fabric_rst_n rises: before the sixth
#     core_clk edge, 5 core_clk periods after the rise;
#   msg_in_ready after the later pin's rise: before the eighth fabric_clk edge,
#     7 fabric_clk periods after it;
#   the core side's link reset after fabric_rst_n falls: before the fourth
#     core_clk edge, 3 core_clk periods after the fall.
# Inputs by environment: CHECK_DEF, CHECK_SPEF, CHECK_SDC (default the function
# mode's), CHECK_FAULT (a script sourced once the design is read).
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach {variable what} {CHECK_DEF "final DEF" CHECK_SPEF "slow-corner SPEF"} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL: no readable $what in $variable"
        exit 2
    }
}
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

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $sdc_file
read_spef $::env(CHECK_SPEF)
# A fall passes through the fabric side's synchronizer by its clear.
set sta_preset_clear_arcs_enabled 1
if {$fault_file ne ""} { source $fault_file }

puts "reset chain delays of $::env(CHECK_DEF)"
puts "SDC $sdc_file, slow corner, parasitics $::env(CHECK_SPEF), clock insertion left out"

set report_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] reset_delays.[pid].rpt]

# One hop: the worst path's arrival plus the endpoint's setup or recovery time,
# from a port or from a flop's clock pin. No path is a failure to measure.
proc hop {name from_kind from edge to} {
    global report_file
    set to_cells [get_cells $to]
    if {[llength $to_cells] == 0} {
        puts "FAIL: $name: no cell matches $to"
        exit 2
    }
    if {$from_kind eq "port"} {
        set start [list -${edge}_from [get_ports $from]]
    } else {
        set cells [get_cells $from]
        if {[llength $cells] == 0} {
            puts "FAIL: $name: no cell matches $from"
            exit 2
        }
        set start [list -from $cells]
    }
    report_checks {*}$start -to $to_cells -path_delay max -digits 3 > $report_file
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    file delete $report_file
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+[0-9.]+\s+library (setup|recovery) time} $text -> margin check]} {
        puts "FAIL: $name: no timed path from $from to $to"
        exit 2
    }
    set delay [expr {$arrival - $margin}]
    puts [format "  %-58s %6.3f ns (arrival %.3f, %s %.3f)" $name $delay $arrival $check [expr {-$margin}]]
    return $delay
}

set core_period [get_property [get_clocks core_clk] period]
set fabric_period [get_property [get_clocks fabric_clk] period]
puts [format "core_clk %.3f ns, fabric_clk %.3f ns" $core_period $fabric_period]

set fabric_sync u_link.u_link_fabric_reset.*
set fabric_sync_first u_link.u_link_fabric_reset.first*
set fabric_sync_second u_link.u_link_fabric_reset.second*
set core_sync u_link.u_link_core_reset.*
set core_sync_first u_link.u_link_core_reset.first*
set core_sync_second u_link.u_link_core_reset.second*
set outbound_first u_link.u_outbound_clear.first*
set outbound_second u_link.u_outbound_clear.second*
set inbound_first u_link.u_inbound_clear.first*

puts "hops"
set rise_fabric_pin [hop "fabric_rst_n rises, to the fabric side's synchronizer" port fabric_rst_n rise $fabric_sync]
set rise_fabric_core [hop "fabric_rst_n rises, to the core side's synchronizer" port fabric_rst_n rise $core_sync_first]
set rise_core_pin [hop "core_rst_n rises, to the core side's synchronizer" port core_rst_n rise $core_sync]
set rise_core_fabric [hop "core_rst_n rises, to the fabric side's synchronizer" port core_rst_n rise $fabric_sync_first]
set fabric_to_outbound [hop "fabric side's synchronizer to the outbound clear's" flop $fabric_sync_second - $outbound_first]
set outbound_to_inbound [hop "outbound clear's synchronizer to the inbound clear's" flop $outbound_second - $inbound_first]
set core_to_inbound [hop "core side's synchronizer to the inbound clear's" flop $core_sync_second - $inbound_first]
set fall_fabric_core [hop "fabric_rst_n falls, to the core side's synchronizer" port fabric_rst_n fall $core_sync_first]
set fall_fabric_outbound [hop "fabric_rst_n falls, through the fabric side's to the outbound clear's" port fabric_rst_n fall $outbound_first]

set failed 0
proc bound {name end limit delays} {
    global failed
    set verdict [expr {$end < $limit ? "ok:  " : "FAIL:"}]
    if {$end >= $limit} { incr failed }
    puts [format "%s %s: ends within %.3f ns of the pin (delays %.3f ns), before %.3f ns" $verdict $name $end $delays $limit]
}

# fabric_rst_n alone rises: the core side's link reset waits for its own
# synchronizer and for the outbound clear, behind the fabric side's.
set through_fabric [expr {$rise_fabric_pin + $fabric_to_outbound}]
set core_release [expr {max(2 * $fabric_period + 2 * $core_period + $through_fabric,
                            2 * $core_period + $rise_fabric_core)}]
bound "the core side's link reset after fabric_rst_n rises, at the fifth core_clk edge at the latest" \
    $core_release [expr {5 * $core_period}] $through_fabric

# both pins: msg_in_ready waits for the fabric side and for the inbound clear,
# behind the core side's release, whichever pin rises later.
set worst_ready 0
set worst_delays 0
foreach later {fabric core} {
    if {$later eq "fabric"} {
        set fabric_side [expr {2 * $fabric_period + $rise_fabric_pin}]
        set core_side [expr {2 * $core_period + $rise_fabric_core}]
        set first_hop $rise_fabric_pin
    } else {
        set fabric_side [expr {2 * $fabric_period + $rise_core_fabric}]
        set core_side [expr {2 * $core_period + $rise_core_pin}]
        set first_hop $rise_core_fabric
    }
    set outbound [expr {$fabric_side + $fabric_to_outbound + 2 * $core_period}]
    set inbound [expr {max($outbound + $outbound_to_inbound, $core_side + $core_to_inbound) + 2 * $fabric_period}]
    set ready [expr {max($fabric_side, $inbound)}]
    if {$ready > $worst_ready} {
        set worst_ready $ready
        set worst_delays [expr {$first_hop + $fabric_to_outbound + $outbound_to_inbound}]
    }
}
bound "msg_in_ready after the later pin's rise, at the seventh fabric_clk edge at the latest" \
    $worst_ready [expr {7 * $fabric_period}] $worst_delays

# fabric_rst_n falls: the core side's link reset follows its own synchronizer
# and the outbound clear, which the fabric side's clear reaches at once.
set fall_delays [expr {max($fall_fabric_core, $fall_fabric_outbound)}]
bound "the core side's link reset after fabric_rst_n falls, after the third core_clk edge at the latest" \
    [expr {2 * $core_period + $fall_delays}] [expr {3 * $core_period}] $fall_delays

if {$failed} {
    puts "FAIL: $failed of 3 latest edges not held"
    exit 1
}
puts "reset delays: the 3 latest edges held"
exit 0
