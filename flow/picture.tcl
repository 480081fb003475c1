# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a stage's DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells, so they go from this session's copy before drawing
foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution 2.4 $::env(PICTURE_FILE)
