# FAULT: SRAM CLOCK BELOW ITS LEAF

# Lane 2's line buffer is clocked from a new buffer on the leaf net of its worst
# capture register, so its clock pin lands one buffer later than that register.
set fault_pin {g_lane[2].u_lane.u_line_buffer.u_macro/A_CLK}

set fault_read ""
foreach read [sram_read_ports] {
    if {[get_full_name [lindex $read 2]] eq $fault_pin} { set fault_read $read }
}
if {$fault_read eq ""} {
    puts "FAIL: the fault finds no SRAM read port at $fault_pin"
    exit 2
}
lassign $fault_read inst port clock_pin outputs
set capture [lindex [sram_read_paths $clock_pin $outputs] 0 0]
if {$capture eq ""} {
    puts "FAIL: the fault finds no capture register of $fault_pin"
    exit 2
}

set block [ord::get_db_block]
set leaf [[sta::sta_to_db_pin [get_pins $capture]] getNet]
set sram_iterm [$inst findITerm ${port}_CLK]
set old_net [$sram_iterm getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] fault_sram_clock]
set net [odb::dbNet_create $block fault_sram_clock_net]
$net setSigType CLOCK
lassign [$sram_iterm getAvgXY] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $leaf
[$buffer findITerm X] connect $net
$sram_iterm disconnect
$sram_iterm connect $net
puts "fault: $fault_pin moved from [$old_net getName] behind buffer fault_sram_clock on [$leaf getName], the clock net of $capture"
puts ""
