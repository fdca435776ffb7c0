# LAYPNR HOOKS

# The flow calls these by name through layout_hook, and they are sourced by every
# layout script, so they define procs only.

# Repairs also cure nets that neighbours could throw (crosstalk), which no limit of
# ours asks for. On another top that took 17,000 buffers and overflowed routing.
proc hook_before_repair {} {
    set_signoff_parts -noise_cures 0
}

# The router's wiring check (opens, dead ends, rings and joints by metal alone),
# which OpenROAD lacks. Returns one net name a fault. A fault line that can't be
# read, or a count that differs from the listed faults, stops the script.
proc hook_wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    set nets {}
    set count ""
    foreach line [split $text \n] {
        if {[regexp {check_wiring: ([0-9]+) faults} $line -> count]} continue
        if {[regexp {^\[} $line] || [string trim $line] eq ""} continue
        if {![regexp {^[A-Z][a-z ]+ (\S+) (Metal[0-9]|TopMetal[12]|Via[0-9]|TopVia[12]|Cont)\M} $line -> net]} {
            error "check_wiring printed a line that the flow can't read: $line"
        }
        lappend nets $net
    }
    if {$count eq "" || $count != [llength $nets]} {
        error "check_wiring counted [expr {$count eq "" ? "no" : $count}] faults and listed [llength $nets]"
    }
    return $nets
}
