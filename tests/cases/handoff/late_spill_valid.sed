# The spill link's valid input with 700 ps of maximum input delay in place of 470 ps, which its path into the
# issue stage cannot meet
/\[get_ports {rf_spill_valid}\]$/s/^set_input_delay 470\.0* \(.* -max \)/set_input_delay 700.000000 \1/
