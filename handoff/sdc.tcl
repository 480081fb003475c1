# ----------------------------------------------------------------------------
# sdc.tcl: constraints of one mode as read on a routed stepping
# ----------------------------------------------------------------------------

source handoff/setup.tcl

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# find as they are read. With all three corners loaded, the register chosen is the one nearest the
# mean at every corner.
define_corners slow typical fast
foreach corner {slow typical fast} {
    lassign [corner_settings $corner] cell_lib rules
    read_liberty -corner $corner $cell_lib
    read_liberty -corner $corner [setting SRAM_LIB_RUN]
}
read_layout
foreach corner {slow typical fast} {
    read_spef -corner $corner [setting HANDOFF_SPEF_[string toupper $corner]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written as the timer holds them, so that the file stands alone: the reference registers are
# named, and no helper script is sourced.
set ::clock_tree_built 1
foreach file [setting HANDOFF_MODE_SDC] { read_sdc $file }
write_sdc -no_timestamp -digits 4 [setting HANDOFF_SDC]
