# Layout picture
# Reads PICTURE_DEF and writes PICTURE_FILE.

source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the grid's vias
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Vias" visible false
save_image -resolution 0.25 $::env(PICTURE_FILE)
