# Bank partition, functional mode, B0 stepping

# A0 constraints of the mode
source constraints/bank_func.sdc

# B0 margins
set_clock_uncertainty -hold 10 [all_clocks]

# The 80 ps limit binds data paths alone, as the B0 figure does, and clock pins keep the A0 limit of the frozen
# trees. Note that sign-off's timer counts the pins of a propagated tree as data and holds them to 80 ps too.
set_max_transition -data_path 80 [all_clocks]

# Loads of the south-bound outputs in the top
# The top's nets from these outputs carry up to 13.5 fF of wire on top route 19 (its sign-off parasitics at SS),
# against the 5 fF that the A0 constraints give every output, and the B0 stepping holds each of them to 80 ps. The
# bank's B0 round therefore sizes their drivers for 15 fF, the worst wire and a receiving pin. The rf_ outputs carry
# under 1 fF in the top and keep the A0 load.
set_load 15 [get_ports {l1_req_valid l1_req_write l1_req_addr[*] l1_req_data[*] scan_out[*]}]
set_load 15 [get_ports {seq_fill_ready seq_filled_valid seq_filled_wave[*] seq_stored_valid seq_stored_wave[*]}]
set_load 15 [get_ports {cfg_free_granules[*] cfg_stored_pulse cfg_filled_pulse cfg_overflow_pulse}]
set_load 15 [get_ports {cfg_empty_error cfg_held_error}]
