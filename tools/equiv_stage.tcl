# ----------------------------------------------------------------------------
# equiv_stage.tcl: Verilog netlist of one layout stage's database
# ----------------------------------------------------------------------------

read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_VERILOG)
