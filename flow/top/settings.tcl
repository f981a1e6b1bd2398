# Top level settings

set design spc_top
set bank_master spc_bank

# bank views
# BANK_LEF and BANK_LIB name other views, such as an abstract of the planned outline before the bank flow has run.
set bank_lef [expr {[info exists ::env(BANK_LEF)] ? $::env(BANK_LEF) : "build/bank/final/spc_bank.lef"}]
set bank_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : "build/bank/final/spc_bank_slow.lib"}]
lappend cell_lefs $bank_lef

# floorplan
# Snap steps keep the banks' own tracks and rows on the top's: x on 0.576 um (M3, M5, M7 pitches),
# y on 4.32 um (rows, M2, M4, M6 pitches).
set x_step 0.576
set y_step 4.32
set bank_count 8
set channel_width 10.0
set edge_margin 10.0
set strip_height 20.0
set north_gap 1.08
# The partition keeps M6 to itself above its reserved band, which takes 0.39 of its height.
set band_share 0.39
set bank_halo {0.54 0.54 0.54 0.54}
set row_gap 1.08

# pins
set pin_layer_south M5
set pin_layer_west M4
set pin_depth 0.5
set l1_pin_step 0.096
set south_pin_step 0.192
set west_pin_step 0.096

# power grid
set rail_width 0.018
set strip_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strip_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}
set top_m7 {width 0.544 spacing 0.384 pitch 10.8 offset 2.0}
set top_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set m6_m7_cut_pitch {0.078 0.078}

# taps
set tap_distance 25

# global placement
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# The bank instance that carries register file link b
proc bank_instance {index} {
    global bank_master
    set port [[ord::get_db_block] findBTerm "rf_spill_valid\[$index\]"]
    foreach pin [[$port getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq $bank_master} { return [$pin getInst] }
    }
    error "rf_spill_valid\[$index\] reaches no $bank_master"
}

# scan
# The reset synchronizers keep plain flops, so that no chain ends on a first stage.
set scan_skip {*sync_stage*}
set scan_chains {clk {128 129 130 131} aclk {132}}
set scan_bin 5.0
set scan_chain_limit 1000
set scan_out_buffer BUFx2_ASAP7_75t_R

# arbiter tree
# Each half's 4:1 stage sits under the middle of its four banks, and the rest of the arbiter (2:1 stage, L1 port
# and response registers) at the centre beside the L1 pins. A register takes the first stage that matches, and ?
# stands for a bracket.
set arbiter_width 60.0
set arbiter_stages {
    west   u_l1_arbiter.g_half?0?.u_half.*
    east   u_l1_arbiter.g_half?1?.u_half.*
    centre u_l1_arbiter.*
}
