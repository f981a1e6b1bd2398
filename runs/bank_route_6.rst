Bank route 6: BUFx6f SRAM clock pairs, with and without a band of 0.40 (not taken)
===================================================================================

The bank's six SRAM clock pins see 82.1 to 83.1 ps at SS on route 4 (bank_eco_b0_1), over B0's 80 ps, and the
frozen tree keeps them there. The reserved M6 band misses its free tracks by 22 (m6_band_tracks). Two scratch
clones of 578dfbb rebuilt the bank from synthesis with its views and abstract, at 4 threads, in about 4 minutes
each:

- b12a: ``sram_clock_buffer`` BUFx6f_ASAP7_75t_L in place of BUFx4f_ASAP7_75t_L;
- b12b: the same, and ``band_share`` 0.40 in place of 0.39.

Both closed in the bank's own flow (setup +60.2 ps and +39.7 ps, hold +12.4 ps and +14.3 ps, against +55.4 ps and
+12.0 ps on route 4). The SRAMs take their clock from the same tree nets as on route 4.

Their slow views were compared arc by arc with route 4's (largest table entry of each arc, ps; clock to output
for the outputs, setup for the inputs):

==========================  ==============================  ==============================
Arcs, mean change (range)   b12a                            b12b
==========================  ==============================  ==============================
l1_req_data, clock to out   +23.4 (-104.2 to +197.7)        -2.6 (-196.3 to +156.9)
rf_fill_data, clock to out  +26.3 (-144.0 to +176.1)        -14.6 (-176.0 to +152.8)
l1_rsp_data, setup          -23.6 (-70.0 to +3.2)           +16.4 (-53.8 to +103.8)
rf_spill_data, setup        -27.0 (-80.6 to +21.6)          +6.3 (-57.4 to +56.1)
clk, max clock tree path    +6.6                            +1.6
==========================  ==============================  ==============================

A change in the SRAM clock buffers alone re-legalizes and repairs the whole bank after the tree, and each port's
arc moves by up to 200 ps either way. The top's closure on route 4's views (top_route_12) would have to be done
again against these, and a whole sign-off of the bank with it. Neither was taken in this round. The slews at the
SRAM clock pins of the two trials were not measured.
