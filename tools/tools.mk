# ----------------------------------------------------------------------------
# tools.mk: command lines of synthesis, layout and sign-off tools
# ----------------------------------------------------------------------------

SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn reads its inputs from the environment that the Makefile exports.
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# The log's lines on cells, area and the clock's slack
SYNTH_SUMMARY = grep -h -e "FLOW-040" -e "FLOW-042"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# laypnr runs the flow's OpenROAD scripts as they are; openroad itself draws the pictures,
# which laypnr cannot.
LAYOUT_RUN  = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# openroad's own antenna check, which finds nets over the rule that laypnr's passes
ANTENNA_CHECK_RUN = openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# openroad extracts the final layout, one corner a session, with the sign-off's extractor, since
# laypnr's own gives the clock trunk's double-width wires half the resistance that the sign-off reads
EXTRACT_RUN = openroad -no_init -no_splash -threads 1 -exit

# Layout steps that need laypnr's own commands, which the flow's scripts call as hooks
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# The second stepping's own laypnr steps, kept apart so that the first stepping's stages, which
# read LAYOUT_HOOKS, are not rebuilt when they change
ECO_HOOKS := tools/eco_hooks.tcl
export ECO_HOOKS

# klayout merges the final DEF with the cells' and banks' GDS, its variables given by -rd
GDS_RUN     = klayout -zz -r

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The early sign-off of a configuration, given before its layout
SIGNOFF_EARLY = signoff run

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# laypnr reads the abstract and Liberty views back as a chip's layout session would
HANDOFF_ROUTER_RUN = laypnr -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
