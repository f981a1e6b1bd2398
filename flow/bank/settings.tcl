# Bank flow settings

set design spc_bank
set clock_port clk

# Synthesis
set synth_flavours {R L}
set synth_effort medium

# Floorplan
set utilization 0.50
# Timing-driven placement added 21 % to the cell area of the first full bank, so the core is sized for the
# cells after that growth.
set placement_growth 0.20
set aspect_ratio 3.5
set core_margin 1.08
# Outline at RTL freeze
# The top's floorplan, the integration notes and the sign-off goal carry the outline that the rules below gave for
# the frozen RTL, so a later netlist keeps it.
set frozen_die {98.766 340.74}
set row_height 0.27
set site_width 0.054
set north_band 12.96
set routing_layers M1-M6
set signal_layers M2-M6

# Reserved M6 band
# The band must leave a third of the partition's M6 tracks free for the top's buses. Each VDD and VSS pair of
# the grid's M6 straps keeps 13 to 14 of the 84 tracks of its 5.4 um pitch from the top's wires, 13.25 on
# average, since the pair's keep-out of 0.848 um is no whole number of 64 nm tracks: at 0.39 of the height and
# a strap pair every 5.4 um the band kept 1,753 free tracks against 1,775. Inside the band only every second
# pair stays, so that the straps still cross it at 10.8 um.
set band_share 0.39
set band_layer M6
set band_strap_step 2

# Strip along the north edge that the bank leaves free on M6 for the top's wires to its rf_ pins
set north_pin_strip 2.16

# Macros
set data_sram fakeram_256x128
set header_sram fakeram_256x64
set macro_halo 2.16

# Taps
set tap_distance 25

# Pins
# North pins are spread over two vertical layers in port order, lowest bit to the west.
set pin_layers {M5 M3}
set pin_corner_space 1.0
set north_ports {rf_spill_valid rf_spill_ready rf_spill_wave rf_spill_index rf_spill_data
    rf_fill_valid rf_fill_ready rf_fill_wave rf_fill_index rf_fill_data}
set south_ports {seq_fill_valid seq_fill_ready seq_fill_wave seq_fill_index seq_stored_valid
    seq_stored_wave seq_filled_valid seq_filled_wave rst_n
    l1_req_valid l1_req_ready l1_req_write l1_req_addr l1_req_data l1_rsp_valid l1_rsp_write l1_rsp_data
    cfg_store_enable cfg_compress_enable cfg_stored_pulse cfg_overflow_pulse cfg_filled_pulse
    cfg_held_error cfg_empty_error cfg_free_granules scan_en scan_in scan_out}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set scan_chain_limit 1000
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set placement_density 0.60
set placement_seed 1

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, where the tree's trunks run, rather than at the platform's default, which
# is about 2.7 times M5's resistance. Register clock pins must see at most 60 ps of slew at TT.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 50
set sram_clock_buffer BUFx4f_ASAP7_75t_L
# The buffer at each SRAM's clock pin is the size that the clock pin stage chose for all six (57 to 58 ps at SS).
# Upsized only on the routed layout, the sixth found no free site within 2 um beside the padded rf_ inputs.
set sram_clock_pin_buffer BUFx6f_ASAP7_75t_L
set sram_clock_delay 50

# Repair after the clock tree
# SRAM inputs and port nets are repaired to 80 ps and 10 ps of hold margin, the figures of the later
# stepping, so that its ECO has cells to spare. The sign-off limits stay 110 ps and 5 ps.
set repair_slew_margin 28
set repair_hold_margin 10
set repair_setup_margin 10
# Aim of every net on the routed wires, in the clock pin stage, 4 ps under the 80 ps of SRAM inputs and port nets
set routed_slew_aim 76

# Pad the hold of the register file inputs inside the partition
# The top reaches the rf_ pins from buffers in its 4.32 um north gap, and its longer clock tree takes 10 to 20 ps of
# these inputs' hold slack at FF. Hold buffers for thousands of these paths do not fit in the gap, so the hold
# repairs of the layout time the rf_ inputs with a min input delay 15 ps under the budget's 0.
set north_hold_pad 15
proc pad_north_hold {} {
    set_input_delay {*}[at_mean_arrival clk] -min -$::north_hold_pad [get_ports -filter "direction == input" rf_*]
}

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
