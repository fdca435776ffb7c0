# LAYPNR HOOKS

# The flow calls these by name through layout_hook, and they are sourced by every
# layout script, so they define procs only.

# Repairs also cure nets that neighbours could throw (crosstalk), which no limit of
# ours asks for. On another top that took 17,000 buffers and overflowed routing.
proc hook_before_repair {} {
    set_signoff_parts -noise_cures 0
}

# The router's wiring check (opens, dead ends, rings and joints by metal alone),
# which OpenROAD lacks. Returns a kind and a net for each fault, the kind loop for
# a ring, which the router itself does not count as a violation. A fault line that
# can't be read, or a count that differs from the listed faults, stops the script.
proc hook_wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    set faults {}
    set count ""
    foreach line [split $text \n] {
        if {[regexp {check_wiring: ([0-9]+) faults} $line -> count]} continue
        if {[regexp {^\[} $line] || [string trim $line] eq ""} continue
        if {![regexp {^([A-Z][a-z ]+) (\S+) (Metal[0-9]|TopMetal[12]|Via[0-9]|TopVia[12]|Cont)\M} $line -> kind net]} {
            error "check_wiring printed a line that the flow can't read: $line"
        }
        lappend faults [expr {$kind eq "Loop" ? "loop" : "fault"}] $net
    }
    if {$count eq "" || $count != [llength $faults] / 2} {
        error "check_wiring counted [expr {$count eq "" ? "no" : $count}] faults and listed [expr {[llength $faults] / 2}]"
    }
    return $faults
}
