# ----------------------------------------------------------------------------
# extract.tcl: parasitics of the final layout at one corner
# ----------------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The platform's technology LEF, which the sign-off reads, gives the cuts no resistance, so each
# cut layer takes the value of the kit's technology LEF.
proc cut_resistances {lef} {
    set file [open $lef]
    set cuts {}
    set layer ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} { set cut 0 }
        if {$layer eq ""} continue
        if {[regexp {^\s*TYPE CUT ;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms]} { lappend cuts $layer $ohms }
        if {[regexp "^\\s*END $layer\\s*\$" $line]} { set layer "" }
    }
    close $file
    return $cuts
}

set tech [ord::get_db_tech]
set cuts [cut_resistances $::env(TECH_LEF)]
if {[llength $cuts] == 0} { error "extract.tcl: no cut resistance in $::env(TECH_LEF)" }
foreach {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract.tcl: cut layer $name is not in the layout's technology" }
    $layer setResistance $ohms
    puts "extract: $name $ohms ohm"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
