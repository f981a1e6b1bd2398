# Top level layout picture
# Reads PICTURE_DEF and BANK_LEF, and writes PICTURE_FILE.

source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Show the banks' outlines, cells, pins and signal wires, without the supply nets, blockages and fill
set controls {Nets/Power false Nets/Ground false Blockages/* false Misc/Instances/Blockages false}
if {[info exists ::env(PICTURE_ROUTED)]} {
    lappend controls {Instances/Physical/Fill cell} false
}
set options {}
foreach {control visible} $controls {
    lappend options -display_option [list $control $visible]
}

# Draw at 1.05 um a pixel, which keeps the picture under 900 pixels wide
save_image -resolution 1.05 {*}$options $::env(PICTURE_FILE)
