# Top level power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails and straps over the strip, and M7 and M8 over the whole die
define_pdn_grid -name top -pins M8
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strip_m5 M6 $strip_m6 M7 $top_m7 M8 $top_m8] {
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}

# Drop M7 onto each bank's M6 supply pins
define_pdn_grid -macro -cells $bank_master -name banks -halo $bank_halo
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Clear the M6 straps from the channels between the banks, with their vias
# No row stands there, and where such a strap ended on a bank's supply pin its via array overlapped the
# bank grid's own vias to M7, which broke cut spacing on V6.
set banks [lmap instance [$block getInsts] { expr {[[$instance getMaster] getName] eq $bank_master ? [$instance getBBox] : [continue]} }]
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]
proc over_bank {x banks} {
    foreach box $banks { if {$x >= [$box xMin] && $x <= [$box xMax]} { return 1 } }
    return 0
}
set cleared 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
            if {[$sbox yCenter] < $row_bottom || [$sbox yCenter] > $row_top || [over_bank [$sbox xCenter] $banks]} continue
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            odb::dbSBox_destroy $sbox
            incr cleared
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                    odb::dbSBox_destroy $sbox
                    incr cleared
                    break
                }
            }
        }
    }
}
puts "grid: $cleared strap and via shapes cleared from the channels"
check_power_grid -net VDD
check_power_grid -net VSS
