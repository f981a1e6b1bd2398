# Top level layout picture
# Reads PICTURE_DEF and BANK_LEF, and writes PICTURE_FILE.

source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Show cells, banks and pins without the grid's vias
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Vias" visible false
save_image -resolution 0.8 $::env(PICTURE_FILE)
