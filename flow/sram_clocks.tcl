# SRAM READ PATHS

# The clock tree stage sets arrival_scene once it has defined its scenes, and
# read paths are then timed in that scene alone.
proc sram_scene {} {
    expr {[info exists ::arrival_scene] ? [list -scenes $::arrival_scene] : {}}
}

proc loaded_pins {pins} {
    set loaded {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $pin }
    }
    return $loaded
}

# {inst port clock_pin outputs} for every SRAM port whose read data has loads,
# with inst the database instance and outputs the loaded DOUT pins.
proc sram_read_ports {} {
    set ports {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [get_full_name [get_cells [$inst getName]]]
        foreach port {A B} {
            set clock_pin [get_pins -quiet $name/${port}_CLK]
            set outputs [loaded_pins [get_pins -quiet $name/${port}_DOUT*]]
            if {![llength $clock_pin] || ![llength $outputs]} continue
            lappend ports [list $inst $port $clock_pin $outputs]
        }
    }
    return $ports
}

# Every read path of a port, the worst skew first, as
# {capture_pin source target crpr skew slack} in ns. The skew is the one that the
# setup check sees: the late arrival at the SRAM clock pin less the early arrival
# at the capture clock pin, less the pessimism credit of their common tree.
# OpenROAD's path end methods give neither the source clock delay of a
# propagated clock nor the credit, so those two are read from the JSON report of
# the same search.
proc sram_read_paths {clock_pin outputs} {
    set search [list -from $clock_pin -through $outputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 {*}[sram_scene]]

    # Path ends go stale at the next timing query, so their figures are read first.
    set ends [dict create]
    foreach end [find_timing_paths {*}$search] {
        dict set ends [string map {\\ {}} [get_full_name [$end pin]]] \
            [list [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end slack]]]
    }
    with_output_to_variable text [list report_checks {*}$search -format json]

    set clock_name [get_full_name $clock_pin]
    set paths {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^\s*"endpoint": "(.*)",?\s*$} $line -> endpoint]} {
            set endpoint [string map {\\ {}} $endpoint]
            lassign {} source source_pin capture_pin crpr
        } elseif {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
        } elseif {[regexp {^\s*"pin": "(.*)",?\s*$} $line -> pin]} {
            set pin [string map {\\ {}} $pin]
            if {$section eq "target_clock_path"} { set capture_pin $pin }
        } elseif {[regexp {^\s*"arrival": (\S+?),?\s*$} $line -> arrival] && $section eq "source_clock_path"} {
            set source [sta::time_sta_ui $arrival]
            set source_pin $pin
        } elseif {[regexp {^\s*"crpr": (\S+?),?\s*$} $line -> value]} {
            set crpr [sta::time_sta_ui $value]
        } elseif {[regexp {^\s*"slack":} $line]} {
            if {$source_pin ne $clock_name || $capture_pin eq "" || $crpr eq "" || ![dict exists $ends $endpoint]} {
                error "read path from $clock_name to $endpoint: the report gives no source clock at the SRAM, capture clock or CRPR"
            }
            lassign [dict get $ends $endpoint] target slack
            lappend paths [list $capture_pin $source $target $crpr [expr {$source - $target - $crpr}] $slack]
            dict unset ends $endpoint
            set section ""
        }
    }
    if {[dict size $ends]} {
        error "[dict size $ends] read paths from $clock_name are missing from the JSON report, first to [lindex [dict keys $ends] 0]"
    }
    return [lsort -real -decreasing -index 4 $paths]
}

# Worst setup slack at the address, data, mask and enable pins of one port, or
# an empty string where none is timed.
proc sram_input_slack {clock_pin port} {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    set pins [get_pins -quiet [lmap pattern {ADDR* DIN* BM* WEN REN MEN} { string cat $name/${port}_ $pattern }]]
    if {![llength $pins]} { return "" }
    set worst ""
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack {*}[sram_scene]] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
