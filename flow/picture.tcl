# Layout picture

# Read the kit and the placed design
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show macros, pins and the density of the cells, without the supply nets and blockages
set options {}
foreach {control visible} {Nets/Power false Nets/Ground false Blockages/* false {Heat Maps/Placement Density} true} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_FILE)
