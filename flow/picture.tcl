# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a stage's DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $::env(PICTURE_DEF)

# Cells and banks with their pins and the power straps; signal routing, when there is any, stays off
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 2.0 $::env(PICTURE_FILE)
