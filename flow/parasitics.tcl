# Wire RC by corner, as sign-off reads the kit: the slow corner on maximum RC and
# the fast one on minimum RC, both the nominal rules with every capacitance scaled.
set rc_scale {slow 1.12 fast 0.88}

proc scene_corner {scene} {
    expr {[string match fast* $scene] ? "fast" : "slow"}
}

# Estimates: the platform's values for all corners, then each scene's capacitances
# scaled. A session without scenes (placement) times the slow corner alone.
proc set_rc_by_corner {} {
    source $::platform/setRC.tcl
    set file [open $::platform/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set scenes [lmap scene [get_scenes] { get_property $scene name }]
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                $line -> command resistance capacitance]} continue
        foreach scene $scenes {
            set scale [dict get $::rc_scale [scene_corner $scene]]
            {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] \
                {*}[expr {$scene eq "default" ? {} : [list -corner $scene]}]
        }
    }
}

# Routed wires: extracted by OpenROAD's own extractor from the stage's DEF, as
# sign-off extracts them, then a copy for each corner with its capacitance unit
# scaled. The router's built-in extractor gave clock nets half the resistance.
proc extract_by_corner {def spef} {
    set script [file join $::flow_dir .. scripts extract_rc.tcl]
    set log [file rootname $spef].extract.log
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$::rcx_rules \
        openroad -exit -no_init -no_splash -threads 1 $script > $log 2>@1
    if {![file exists $spef]} { error "extraction wrote no $spef, see $log" }
    foreach {corner scale} $::rc_scale {
        set nominal [open $spef]
        set scaled [open [file rootname $spef].$corner.spef w]
        set found 0
        while {[gets $nominal line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                puts $scaled "*C_UNIT $scale PF"
                set found 1
                break
            }
            puts $scaled $line
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        if {!$found} { error "$spef has no *C_UNIT 1 PF line to scale for the $corner corner" }
    }
}

proc read_spef_by_corner {spef} {
    set scenes [lmap scene [get_scenes] { get_property $scene name }]
    foreach scene $scenes {
        set file [file rootname $spef].[scene_corner $scene].spef
        if {$scene eq "default"} {
            read_spef $file
        } else {
            read_spef -corner $scene $file
        }
    }
}
