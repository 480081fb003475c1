# ----------------------------------------------------------------------------
# antenna_check.tcl: antenna check of a routed DEF by OpenROAD's rules
# ----------------------------------------------------------------------------

foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)

# The router's own check passed nets that this one finds over the rule, as the sign-off does, so
# its report decides where the next stage puts diodes
check_antennas -report_file $::env(ANTENNA_REPORT)
