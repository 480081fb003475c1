# ----------------------------------------------------------------------------
# views.tcl: abstract LEF and netlists of a routed stepping
# ----------------------------------------------------------------------------

source handoff/setup.tcl

read_layout
set out [setting HANDOFF_OUT]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block draws on, met5 with its straps included, is one obstruction over the
# whole outline, since the chip routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $out/roir.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The netlist for timing and simulation leaves out the cells that have no signal pin. The netlist
# with supply pins keeps every cell, since taps and decaps count in a layout-versus-schematic run.
write_verilog -remove_cells [physical_masters] $out/roir.v
write_verilog -include_pwr_gnd $out/roir.pg.v
