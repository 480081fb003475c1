# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed stepping at one corner
# ----------------------------------------------------------------------------

source handoff/setup.tcl

read_layout
set corner [setting HANDOFF_CORNER]
lassign [corner_settings $corner] cell_lib rules

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The platform's technology LEF gives the cuts no resistance, so each cut takes the value of the
# kit's nominal technology LEF at every corner, as in the sign-off's extraction.
set cuts {}
set layer ""
set file [open [setting TECH_LEF]]
foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { dict set cuts $layer {} }
    if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $cuts $layer]} {
        dict set cuts $layer $ohms
    }
}
close $file

set tech [ord::get_db_tech]
dict for {name ohms} $cuts {
    set cut [$tech findLayer $name]
    if {$cut eq "NULL" || $ohms eq ""} continue
    $cut setResistance $ohms
    puts [format "cut %-6s %6.3f ohm" $name $ohms]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [setting HANDOFF_SPEF]
