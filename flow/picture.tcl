# Layout picture

# Read the kit and the placed design
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show macros, pins and the density of the cells, or the signal wires of a routed design, without the supply
# nets and blockages
set controls {Nets/Power false Nets/Ground false Blockages/* false}
if {[info exists ::env(PICTURE_ROUTED)]} {
    lappend controls {Heat Maps/Placement Density} false {Instances/Physical/Fill cell} false
} else {
    lappend controls {Heat Maps/Placement Density} true
}
set options {}
foreach {control visible} $controls {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_FILE)
