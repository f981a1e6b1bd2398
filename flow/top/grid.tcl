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
check_power_grid -net VDD
check_power_grid -net VSS
