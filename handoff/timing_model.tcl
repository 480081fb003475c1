# ----------------------------------------------------------------------------
# timing_model.tcl: Liberty view of a routed stepping at one corner
# ----------------------------------------------------------------------------

source handoff/setup.tcl

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, the view of the fast corner would take the slow
# corner's delays and hide hold misses at the chip level.
set corner [setting HANDOFF_CORNER]
read_corner_libraries $corner
read_layout
read_spef [setting HANDOFF_SPEF]

# The constraints of the view's mode, less the driving cell and the loads: the driver would add its
# delay into every arc from the clock ports, and the loads would be counted once in the arcs and
# again in the chip's own
set ::clock_tree_built 1
read_sdc [setting HANDOFF_MODEL_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# The view's arcs are found without the constraints' port delays and derates, so the chip applies
# its own.
write_timing_model -library_name [setting HANDOFF_LIBRARY] -cell_name roir [setting HANDOFF_LIB]
