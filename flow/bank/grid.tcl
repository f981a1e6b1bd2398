# Bank power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2, M5 straps and M6 straps over the whole partition, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $data_sram $header_sram] \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Build and check
pdngen
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# Reserve the M6 band along the south edge
# The blockage keeps signals off M6 there. It is made after the grid, whose straps must cross it.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set band_height [expr {ceil($band_share * $die_height / (2 * $row_height)) * 2 * $row_height}]
set band [odb::dbObstruction_create $block [$tech findLayer $band_layer] \
    0 0 [expr {round($die_width * $units)}] [expr {round($band_height * $units)}]]
$band setExceptPGNetsObstruction
puts [format "grid: reserved %s band %.2f um tall" $band_layer $band_height]
