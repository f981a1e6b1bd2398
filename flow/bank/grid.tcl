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

# Build the grid
pdngen

# Height of the reserved M6 band along the south edge
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set band_height [expr {ceil($band_share * $die_height / (2 * $row_height)) * 2 * $row_height}]
set band_top [expr {round($band_height * $units)}]

# Thin the M6 straps inside the band
# Each VDD and VSS pair keeps 13 to 14 tracks of the band from the top's wires. Inside the band only every
# band_strap_step-th pair stays, counted from the lowest, so the straps still cross the band as the supply of its
# logic and SRAMs needs. A pair is in the band when both its straps lie wholly below the band's top. The
# supply pins on M6 are drawn again from the straps that stay.
set m6_layer [$tech findLayer M6]
set m6_pitch [expr {round([dict get $m6_strap pitch] * $units)}]
set removed {}
set pairs {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m6_layer} continue
            lappend pairs [list [$sbox yMin] $sbox]
        }
    }
}
set lowest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
set pair_height [expr {round((2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]) * $units)}]
set strap_count 0
foreach pair $pairs {
    lassign $pair y sbox
    incr strap_count
    set index [expr {($y - $lowest) / $m6_pitch}]
    set pair_top [expr {$lowest + $index * $m6_pitch + $pair_height}]
    if {$pair_top > $band_top || $index % $band_strap_step == 0} continue
    lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    odb::dbSBox_destroy $sbox
}
set removed_vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {$m6_layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            foreach box $removed {
                lassign $box x0 y0 x1 y1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }
}
set pins 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m6_layer} continue
                odb::dbBox_create $bpin $m6_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                incr pins
            }
        }
        $bpin setPlacementStatus FIRM
    }
}
puts [format "grid: %d of %d M6 straps taken out of the band with %d vias; %d supply pin shapes" \
    [llength $removed] $strap_count $removed_vias $pins]
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# Reserve the M6 band
# The blockage keeps signals off M6 there. It is made after the grid, whose straps must cross it.
set band [odb::dbObstruction_create $block [$tech findLayer $band_layer] \
    0 0 [expr {round($die_width * $units)}] [expr {round($band_height * $units)}]]
$band setExceptPGNetsObstruction
puts [format "grid: reserved %s band %.2f um tall" $band_layer $band_height]
