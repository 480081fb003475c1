# ----------------------------------------------------------------------------
# roir_eco.sdc: second-stepping hold uncertainty and transition limit
# ----------------------------------------------------------------------------
# Sourced after a mode file of the first stepping, whose values these replace.

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold 0.06 [all_clocks]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_transition 1.0 [current_design]
