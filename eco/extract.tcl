# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed DEF as the sign-off extracts them
# ----------------------------------------------------------------------------

# The DEF is read with the flow platform's LEF, the cuts get the sign-off's resistances in ohms,
# and each corner is extracted with its own rules.
foreach lef [split $::env(EXTRACT_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
set cuts {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
}
dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach {rules spef} $::env(EXTRACT_CORNERS) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
