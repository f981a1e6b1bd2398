# Top level taps

# Tap the strip rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1]
global_connect
