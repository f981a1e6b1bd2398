# A 100 fF load on the fill link's valid output, which its port buffer cannot drive within 80 ps.
# The partition meets 80 ps at FF, and the case is timed there alone.
expect: transition
corners: FF
sdc: set_load 100 [get_ports rf_fill_valid]
