# Extraction of a routed DEF (EXTRACT_DEF) to SPEF (EXTRACT_SPEF) with the kit's
# nominal rules (EXTRACT_RULES), in a session of its own.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE

# Each cut layer's resistance per cut, as the technology LEF gives it.
set file [open $tech_lef]
set layer ""
set cuts {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer "" }
}
close $file
if {[dict size $cuts] < 6} { error "found resistance for [dict size $cuts] cut layers in $tech_lef" }
dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# EXTRACTION

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
