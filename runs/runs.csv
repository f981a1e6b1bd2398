run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
top_early_synth_1,2026-12-21,3d15e40,synthesis (early sign-off),,,,,,2330.9
top_place_1,2026-12-21,c0d7663,global placement,-0.136,-0.508,-0.003,,,
top_place_2,2026-12-21,01ecc86,global placement,0.006,0.000,-0.003,,,4209.4
top_place_3,2026-12-21,a6d3905,global placement,-0.054,-0.087,-0.004,,,5148.6
top_early_place_3,2026-12-21,a6d3905,global placement (early sign-off),,,,,,
top_place_4,2026-12-21,3a3e6b6,global placement,0.009,0.000,-0.004,,,5005.4
top_checks_place_4,2026-12-21,60deaa4,global placement (sign-off placement macros grid structure crossings),,,,,,4963.4
top_place_5,2026-12-21,b0556a4,global placement,-0.007,-0.037,-0.004,,,4989.3
top_early_place_5,2026-12-21,9419797,global placement (early sign-off),,,,,,
bank_place_1,2026-12-21,f705e30,global placement,-0.159,-16.723,-0.004,,,8453.2
bank_place_2,2026-12-21,b1d3732,global placement,0.031,0.000,-0.004,,,8510.2
bank_place_3,2026-12-21,3e8044c,global placement,0.013,0.000,-0.004,,,8537.5
bank_equivalence_1,2026-12-21,3e8044c,equivalence (no answer),,,,,,
bank_place_4,2026-12-21,f96dd4d,global placement and repair,0.062,0.000,-0.004,,,8640.0
bank_place_5,2026-12-21,0b49767,global placement and repair,0.052,0.000,-0.004,,,8691.2
bank_groute_7,2026-12-21,8b2ac3b,global route (routability check),0.048,0.000,,0,,8691.2
bank_route_1,2026-12-21,ab67b29,detailed route and fill (sign-off slack electrical),-0.075,-0.075,0.014,0,0,9343.4
bank_route_2,2026-12-21,0d6b0c7,detailed route and fill (sign-off slack electrical clocks),0.047,0.000,0.013,0,0,9713.2
top_cts_1,2026-12-21,04695d2,clock tree (placed bank views: clk tree 800 to 940 ps deep),,,,,,
top_groute_1,2026-12-21,04695d2,global route (20 um strip with fenced arbiter),,,,125857,,
top_place_6,2026-12-21,c2b4713,global placement (30 um strip without fences),0.121,0.000,0.023,,,5031.9
top_cts_2,2026-12-21,c2b4713,clock trees and repair at SS and FF,0.002,0.000,0.010,,,5226.8
top_groute_2,2026-12-21,c2b4713,global route and repair,-0.168,-24.149,0.009,1,,6644.9
top_route_1,2026-12-21,c2b4713,detailed route and fill,,,,,433,6644.9
bank_signoff_1,2026-12-21,ba7a73a,whole sign-off of route 2 (FAIL: bench coverage mutants gatesim power ir goals record),0.047,0.000,0.013,0,0,9713.2
top_signoff_1,2026-12-21,58da288,sign-off slack electrical clocks (route 1),-0.116,-4.780,-0.078,,433,6644.9
top_route_2,2026-12-21,6cf1c7d,detailed route with repair on extracted wires and fill,,,0.011,,377,
bank_signoff_2,2026-12-21,58da288,whole sign-off of route 3 (FAIL: gatesim power ir record),0.065,0.000,0.008,0,0,9841.4
top_groute_3,2026-12-21,9ed3cd6,global route and repair (grid without channel M6),-0.157,-24.488,0.008,0,,6912.8
top_route_3,2026-12-21,9ed3cd6,detailed route with repair on extracted wires and fill,-0.024,,0.011,,336,
top_signoff_2,2026-12-21,9ed3cd6,sign-off but function and drc (FAIL: slack routing lvs ir levels goals record),-0.026,-0.508,0.011,,332,6843.6
top_signoff_3,2026-12-21,7e260cd,sign-off power ir routing lvs slack electrical (route 4 with the north M5 straps back),-0.186,-28.450,0.011,,333,
bank_signoff_3,2026-12-21,f9177a5,whole sign-off of route 3 in two runs (stopped for memory; goals and record not reached),0.065,0.000,0.008,0,0,9841.4
top_function_1,2026-12-21,570751e,testbench on the RTL (sign-off lock design bench),,,,,,
top_function_2,2026-12-21,2e37934,testbench on the RTL with a reset register for each bank (sign-off lock design bench),,,,,,
bank_route_4,2026-12-21,708016f,detailed route and fill (M6 kept off the north pin strip),0.055,0.000,0.012,0,0,9836.0
bank_signoff_4,2026-12-21,10c62ab,whole sign-off of route 4 with --record (FAIL: record only),0.054,0.000,0.010,0,0,9836.0
top_groute_4,2026-12-21,10c62ab,global route and repair (every cell sized at once; GRT-0116 overflow at the north pins),-0.034,,,overflow,,
top_groute_5,2026-12-21,20cde0b,global route and repair of failing paths alone,-0.191,-31.649,-0.006,0,,6712.9
top_route_5,2026-12-21,20cde0b,detailed route with repair on extracted wires and fill,0.001,,0.010,,176,
top_route_6,2026-12-21,20cde0b,detailed route with the bank abstract grown by one spacing (scratch checkout; not taken),-0.140,,0.010,,5,6947.1
bank_signoff_5,2026-12-21,4351682,whole sign-off of route 4 against the record (SIGNOFF PASS),0.054,0.000,0.010,0,0,9836.0
top_signoff_4,2026-12-21,dc05dcc,whole sign-off of route 5 with --record (FAIL: mutants electrical; OPEN: slack routing drc levels),-0.005,-0.005,0.005,,1,6872.7
flat_timing_1,2026-12-21,fe60cd9,flat timing of bank route 4 and top route 5 with sign-off parasitics (FAIL: setup at SS),-0.017,-0.031,0.010,,,
own_checks_1,2026-12-21,fe60cd9,scan shift and four-state reset PASS; targets 5 of 7 met and 2 could not run,,,,,,
bank_rebuild_1,2026-12-21,0145bc5,route 4 rebuilt from a clean checkout at 4 threads (DEF and netlist equal),0.055,0.000,0.012,0,0,9836.0
top_route_7,2026-12-21,29e55c3,global route with long nets on M6 and M7 (stopped in detailed route; not taken),-0.150,-14.706,-0.034,0,,6737.9
own_checks_2,2026-12-21,d983e35,targets (6 of 7); clock figures (FAIL: 56 clk pins over 80 ps at SS) and the flat port reference on route 4 and route 5,,,,,,
bank_abstract_1,2026-12-21,d983e35,top route with the bank abstract opened at the north pins (0 router faults; routed repair +7.0 ps),0.007,,0.011,0,0,
top_route_8,2026-12-21,662d404,global route with clock wires buffered after the tree (GRT-0116 overflow; not taken),,,,overflow,,
bank_route_5,2026-12-21,579d3f5,detailed route and fill with the band at 0.40 and BUFx8 SRAM clock pairs (not taken),0.026,0.000,0.010,0,0,9764.0
top_route_9,2026-12-21,af59366,detailed route on bank route 5 (repair stopped at -208 ps; not taken),-0.208,-25.326,0.011,,,7221.6
top_function_3,2026-12-21,029f653 with the testbench changes,"testbench, coverage and mutants",,,,,,
top_route_10,2026-12-21,ef82595,detailed route and fill rebuilt from the committed scripts (same files as bank_abstract_1; 0 router faults),0.007,,0.011,0,0,
top_eco_a0_1,2026-12-21,ef82595,ECO widening 10 long clock nets of route 10 (setup -13.8 ps by the tool's extraction; not taken),-0.014,,0.011,,0,
top_signoff_5,2026-12-21,1204454,sign-off slack and electrical of route 10 (slack met; 4 clock pins at 115.3 ps),0.003,0.000,0.012,,,
top_eco_b0_2,2026-12-21,ba99d3b,B0 ECO round on route 10 (setup -5.0 ps and 362 pins over 80 ps by the tool's timer),-0.005,,0.006,,0,
bank_signoff_6,2026-12-21,1204454,whole sign-off of route 4 with the GDS written without timestamps (SIGNOFF PASS),0.054,0.000,0.010,0,0,9836.0
ci_1,2026-12-21,fe60cd9,continuous integration in 60 minutes (7 passed; top mutants 28 of 30 and 19 of 20 control),,,,,,
ci_2,2026-12-21,5335442,continuous integration in 25.9 minutes with the top's function checks beside the rest (7 passed; top mutants 28 of 30 and 20 of 20 control),,,,,,
ci_3,2026-12-22,dfd266b,continuous integration of the landing in 26.3 minutes (1579 s; 7 passed),,,,,,
ci_4,2026-12-22,0919d30,continuous integration of the landing in 19.3 minutes (1155 s; 7 passed),,,,,,
own_checks_3,2026-12-21,5c3ba9c,own checks on route 4 and route 10 (scan shift and four-state PASS; flat hold -0.2 ps; 58 clock pins over 80 ps; targets 5 of 7),0.003,,-0.000,,,
top_signoff_6,2026-12-21,5c3ba9c,sign-off routing ir levels gatesim logic placement macros grid and lvs of route 10 (routing FAIL: 2656 end-of-line markers at the bank north pins; the rest PASS),,,,,2656,
top_route_11,2026-12-21,7c67824,clock nets over 80 um at double width from the tree on route 4's bank (GRT-0116 overflow at the north pins; not taken),,,,overflow,,
bank_abstract_2,2026-12-22,578dfbb,bank abstract with the north strip's metal as drawn; sign-off routing check alone on route 10's DEF (no rules marker; only the stale pending row fails),,,,,0,
bank_route_6,2026-12-22,578dfbb,bank rebuilt with BUFx6f SRAM clock pairs and with a band of 0.40 too (views' port arcs move by up to 200 ps; not taken),0.060,0.000,0.012,,,9830.7
top_route_12,2026-12-22,578dfbb,top routed with the drawn abstract; clock tree bounded to 90 um; routing from M2; routed repair with any gain (sign-off slack and electrical pass: setup +10.5 ps and worst slew 97.9 ps at SS),0.0105,0.000,0.0104,,0,
top_eco_b0_3,2026-12-22,53d771c,B0 dry run and first ECO round on route 12 (sign-off slack and frozen met: setup +3.5 ps and hold +3.8 ps at 10 ps; 181 pins over 80 ps at SS),0.0035,0.000,0.0038,,0,
top_signoff_7,2026-12-22,bcf371c,whole sign-off of route 12 (28 passed; DRC FAIL: 5 V4.S.1-2-3 markers at the banks' north pins),0.0105,,0.0089,,5,6892.3
own_checks_4,2026-12-22,720e871,own checks on route 4 with route 12 and route 13 (scan PASS; flat PASS on route 12 and -22.9 ps setup at one output on route 13; 49 clock pins over 80 ps; targets 5 of 7),-0.0229,,0.0066,,,
top_route_13,2026-12-22,8505a61,route 12 routed again with the bank's V2 to V5 cuts in its abstract (placement tree and global route unchanged; tool setup +13.6 ps),0.0136,0.000,0.0111,,0,
top_eco_b0_4,2026-12-22,f1059f9,first B0 round on route 13 (sign-off setup -3.9 ps at 1 endpoint; hold +5.2 ps at 10 ps; 190 pins over 80 ps at SS; frozen met),-0.0039,,0.0052,,0,
top_signoff_8,2026-12-22,720e871,whole sign-off of route 13 (SIGNOFF PASS: 29 passed),0.0097,,0.0089,,0,6892.3
bank_route_7,2026-12-22,f37e28e,bank routed with its SRAM clock buffers resized in a clock pin stage (6 BUFx4f to BUFx6f; pins 82.0-83.2 to 57.2-58.2 ps at SS; 0 router markers),0.0554,0.000,0.0120,,0,9836.2
bank_signoff_7,2026-12-22,f37e28e,whole sign-off of bank route 7 (SIGNOFF PASS: 28 passed),0.0539,,0.0101,0,0,9836.2
top_route_14,2026-12-22,64dc2cc,route 13 rebuilt on the bank's planning views with a clock pin stage on the final views (clkbuf_11_0_0_clk to BUFx12f; sign-off slack electrical and clocks pass: setup +4.9 ps hold +7.4 ps),0.0049,,0.0074,,0,
bank_eco_b0_2,2026-12-22,f37e28e,B0 round on bank route 7 (2 added 3 resized; sign-off slack electrical and frozen pass: setup +53.3 ps hold +5.1 ps at 10 ps),0.0533,,0.0051,,0,
top_signoff_9,2026-12-22,64dc2cc,whole sign-off of route 14 (SIGNOFF PASS: 29 passed),0.0049,,0.0074,,0,6894.8
make_signoff_1,2026-12-22,25dc932,make signoff from a clean checkout: A0 of both levels and the own checks (flat -15.2 ps; clock pin 94.3 ps; targets 5 of 7); B0 stopped,,,,,,
bank_signoff_8,2026-12-22,25dc932,whole sign-off of bank route 7 in make_signoff_1 (SIGNOFF PASS: 29 passed),0.0539,,0.0101,0,0,9836.2
top_signoff_10,2026-12-22,25dc932,whole sign-off of top route 14 in make_signoff_1 (SIGNOFF PASS: 30 passed),0.0049,,0.0074,,0,6894.8
top_route_15,2026-12-22,ab13165,route 14's routed layout with the clock pin net rerouted on M6 and M7 (BUFx10) and a routed closure stage with 60 ps of output margin (flow's timer: setup +6.1 ps hold +9.2 ps),0.0061,,0.0092,,0,
top_signoff_11,2026-12-22,402d87c,whole sign-off of route 15 (SIGNOFF PASS: 30 passed),0.0023,,0.0092,,0,6895.7
own_checks_5,2026-12-22,402d87c,own checks on bank route 7 and top route 15 (scan shift; four-state reset; flat timing +5.5 ps and +4.1 ps; clock pins 76.2 ps; targets 5 of 7),0.0055,,0.0041,,,
bank_b0_signoff_1,2026-12-22,402d87c,whole sign-off of the B0 bank (29 passed; record failed: no row in runs/signoff.csv yet),0.0533,,0.0051,,0,9836.3
bank_b0_signoff_2,2026-12-22,402d87c,whole sign-off of the B0 bank with --record (SIGNOFF PASS: 29 passed),0.0533,,0.0051,,0,9836.3
top_eco_b0_5,2026-12-22,402d87c,B0 round on route 15 with SLVT swaps (770 resized 1.34 %; sign-off slack electrical frozen: setup +8.3 ps hold +4.2 ps at 10 ps; 108 pins over 80 ps at SS; worst 156.8 ps),0.0083,,0.0042,,0,
top_eco_b0_6,2026-12-22,97985bb,B0 round on route 15 with rerouted nets bounded in length (770 resized 1.34 %; sign-off slack electrical frozen: setup +4.1 ps hold +4.1 ps at 10 ps; 101 pins over 80 ps at SS; worst 105.3 ps),0.0041,,0.0041,,0,
ci_5,2026-12-22,97985bb,continuous integration in a clean clone with an empty home in 19.3 minutes (1155 s; 7 passed; function-top 1153 s beside the rest),,,,,,
handoff_a0_1,2026-12-22,1d1c02e,make handoff-a0 on bank route 7 and top route 15 (24 views; SDC read-back agrees; 9333 abstract pins),,,,,,
top_b0_signoff_1,2026-12-22,97985bb,whole sign-off of the B0 top round 6 stopped by the out-of-memory killer after 20 checks passed and electrical open (101 pins over 80 ps),0.0041,,0.0041,,,
top_route_16,2026-12-22,aa3915e,closure stage with 60 ps output hold margin for the flat reference; 12 ps hold; outputs aimed at 76 ps (flow timer: setup +5.9 ps hold +11.1 ps; 57586 logic cells),0.0059,,0.0111,,0,
top_signoff_12,2026-12-22,aa3915e,whole sign-off of top route 16 (SIGNOFF PASS: 30 passed; worst slew 99.2 ps; 50 min at 10 threads),0.0023,,0.0092,,0,6911.8
own_checks_6,2026-12-22,aa3915e,own checks on bank route 7 and top route 16 (scan shift; four-state reset; flat timing +5.5 ps and +10.2 ps; clock pins 76.2 ps; targets 6 of 7),0.0055,,0.0102,,,
top_eco_b0_7,2026-12-22,e988d8d,B0 trial on route 15 with a buffer in a free gap on 244 slow nets (round's own extraction: setup -40.0 ps; not judged by sign-off),-0.0400,,,,0,
top_eco_b0_8,2026-12-22,e988d8d,B0 trial on route 16 with 324 slow nets routed again on M5 to M7 (sign-off slack electrical frozen: setup -4.0 ps; 94 pins over 80 ps at SS; worst 125.3 ps),-0.0040,,0.0041,,0,
top_eco_b0_9,2026-12-22,e988d8d,B0 trial on route 16 with 306 slow nets routed again within a length bound (sign-off slack electrical frozen: setup +3.2 ps; 97 pins over 80 ps at SS; worst 123.0 ps),0.0032,,0.0042,,0,
top_eco_b0_10,2026-12-22,e988d8d,B0 round on route 16 (768 resized 1.33 %; largest move 1.948 um; sign-off slack electrical frozen: setup +6.3 ps hold +4.2 ps at 10 ps; 99 pins over 80 ps at SS; worst 118.0 ps),0.0063,,0.0042,,0,
make_signoff_2,2026-12-23,33b0e56,make signoff from a clean worktree with an empty build folder (bank top bank_b0 SIGNOFF PASS; top_b0 SIGNOFF OPEN on 99 pending slews; own checks all pass but the M6 band and the B0 top's transition; 3 h 02 min),0.0023,,0.0092,,0,
handoff_b0_1,2026-12-23,33b0e56,make handoff-b0 on the B0 rounds of bank route 7 and top route 16 after make_signoff_2 (24 views; SDC read-back agrees; top not signed off),,,,,,
ci_6,2026-12-23,b7a3b07,continuous integration in a clean clone with an empty home in 18.9 minutes (1136 s; 7 passed; function-top 1135 s beside the rest),,,,,,
bank_route_8,2026-12-23,55af6a3,bank with every second M6 strap pair taken out of the reserved band (24 of 126 straps and 432 vias; 1912 free band tracks against 1775 on both grids; 0 router markers),0.0478,0.000,0.0114,,0,9838.4
top_route_17,2026-12-23,55af6a3,top on bank route 8 with its M6 blockage at the band's edge and the strip's M6 straps at 8.64 um (flow timer: setup +4.3 ps hold +11.9 ps; with the band's edge alone the placement went astray at -1097 ps),0.0043,,0.0119,,0,
make_signoff_3,2026-12-23,55af6a3,make signoff from a clean worktree stopped in the bank's B0 sign-off (bank and top SIGNOFF PASS on route 8 and route 17; own A0 checks pass but targets 6 of 7 with 9 SRAM and port nets missing; band 1912 free tracks),0.0024,,0.0082,,0,
bank_release_1,2026-12-23,55af6a3,signoff run --release of bank route 8 against the figures of make_signoff_3 (SIGNOFF PASS with 29 checks),0.0536,,0.0088,,0,
bank_route_9,2026-12-23,206329f,bank route 8 with every net aimed at 76 ps on the routed wires in the clock pin stage (29 pins over the aim to 0; 8 buffers and 5 resized; planning views unchanged),0.0478,0.000,0.0114,,0,9838.9
top_route_18,2026-12-23,206329f,top route 17 on bank route 9 with the closure stage repairing hold to 15 ps (flow timer: setup +4.3 ps hold +14.0 ps; 568 hold buffers in the stage),0.0043,,0.0140,,0,
bank_release_2,2026-12-23,206329f,signoff run --release of bank route 9 against the figures of make_signoff_4 (SIGNOFF PASS with 29 checks; 3 threads beside the top's sign-off; 46 minutes),0.0536,,0.0088,,0,
make_signoff_4,2026-12-23,206329f,make signoff from a clean worktree (bank and top SIGNOFF PASS; every A0 own check passes with targets 7 of 7; bank_b0 passes all but frozen which cannot judge an unchanged layout; top_b0 round worse with setup -10.0 ps and 170 slews and its run stopped when the disk filled; 2 h 16 min to the B0 own checks),0.0024,,0.0082,,0,
handoff_a0_2,2026-12-23,206329f,make handoff-a0 on bank route 9 and top route 18 after make_signoff_4 (24 views; SDC read-back agrees; abstract 9333 pins),,,,,,
ci_7,2026-12-23,e3afa86,continuous integration in a clean clone with an empty home in 18.5 minutes (1111 s; 7 passed; function-top 1110 s beside the rest),,,,,,
top_eco_b0_11,2026-12-23,32985fa,B0 trial on route 18: full round with the incremental route opened after the changes (325 nets routed again; the router moved 11548 others; 44 past their bound; own extraction setup -56.7 ps),-0.0567,,,,0,
top_eco_b0_12,2026-12-23,32985fa,B0 trial on route 18: as 11 with -allow_congestion at the session's end (same result),-0.0567,,,,0,
top_eco_b0_13,2026-12-23,32985fa,B0 trial on route 18: flavours then larger cells with 14735 nets routed first (174 nets routed again; 101 past their bound; own extraction setup -59.8 ps),-0.0598,,,,0,
top_eco_b0_14,2026-12-23,32985fa,B0 trial on route 18: threshold flavours alone (44 nets routed again; 10 past their bound; own extraction setup +5.3 ps),0.0053,,,,0,
top_eco_b0_15,2026-12-23,32985fa,B0 round on route 18 of threshold flavours alone (594 changed 1.09 %; no move; sign-off slack electrical frozen: setup +19.4 ps hold +3.2 ps at 10 ps; 187 pins over 80 ps at SS; worst 102.9 ps),0.0194,,0.0032,,0,
top_eco_b0_16,2026-12-23,a5c3a24,B0 round on route 18 of threshold flavours alone with partial gains kept (684 changed 1.25 %; no move; sign-off slack electrical frozen: setup +19.4 ps hold +3.2 ps at 10 ps; 118 pins over 80 ps at SS; worst 99.9 ps),0.0194,,0.0032,,0,
make_signoff_5,2026-12-23,90feffa,make signoff (A0 and bank_b0 at 548d44d; top_b0 at 90feffa): bank and top PASS; bank_b0 OPEN (frozen tool row); top_b0 OPEN (118 pins over 80 ps at SS; worst 99.9 ps; setup +19.4 ps hold +3.2 ps),0.0194,,0.0032,,0,
bank_fill_ready_1,2026-12-24,52ebef0,bank testbench check of eight on-chip fills behind eight L1 fills (sign-off design bench coverage): 14 edges before the mend and 8 after,,,,,,
bank_route_10,2026-12-24,bff6c1d,bank route 10 on the mended RTL (rf_ inputs padded for hold; BUFx6f SRAM pin buffers; outline at RTL freeze): flow timer setup +12.7 ps hold +10.1 ps after the final stage,0.0127,,0.0101,,0,9972.2
top_route_19,2026-12-24,f884d61,top route 19 on bank route 10 (8 slivers against the bank abstract left to sign-off DRC): closure against the budgets setup -0.3 ps hold +15.1 ps,-0.0003,,0.0151,,8,
make_signoff_6,2026-12-24,f884d61,targets of make signoff for A0 (bank at bff6c1d; top at f884d61; B0 not run): bank PASS (setup +10.9 ps hold +8.1 ps); top FAIL slack (setup -9.2 ps on 18 endpoints) and stopped in DRC at 281 of 677 windows; flat timing setup -12.3 ps at SS,-0.0092,-0.0750,,,,
ci_8,2026-12-24,1a4eb27,continuous integration on a clean clone with an empty home and a bare environment beside the B0 rounds: 7 passed and 0 failed in 1508 s,,,,,,
top_setup_eco_1,2026-12-24,cbfb3d6,setup ECO stage on routed top route 19: 428 cells swapped to a faster threshold flavour (350 SLVT; 0.65 %); no cell moved and no net routed again; sign-off setup +11.4 ps at SS (was -9.2 ps),0.0114,,0.0152,,,
make_signoff_7,2026-12-24,55da571,targets of make signoff after the top's setup ECO stage (bank A0 from make_signoff_6): top SIGNOFF PASS (setup +11.4 ps hold +10.9 ps); own A0 checks pass (flat setup +5.4 ps; targets 7 of 7); bank_b0 OPEN (frozen tool row); top_b0 OPEN (90 pins over 80 ps; levels),0.0114,,0.0109,,,
handoff_a0_3,2026-12-24,1b4a675,make handoff-a0 on bank route 10 and top route 19 after its setup ECO stage (24 views; SDC read-back agrees; abstract 9333 pins; bad case refused),,,,,,
handoff_b0_2,2026-12-24,3dedce2,make handoff-b0 on the B0 rounds of bank route 10 and top route 19 after make_signoff_7 (24 views; SDC read-back agrees; top not signed off),,,,,,
ci_9,2026-12-24,5d2c17d,continuous integration on a clean clone with an empty home and a bare environment on an otherwise idle machine: 7 passed and 0 failed in 1532 s (top function checks 1531 s),,,,,,
bank_eco_b0_3,2026-12-24,ecfb189,B0 round on bank route 10 with 15 fF on the south-bound outputs; taken back after top_eco_b0_17 (32 added 304 resized 0.46 %; 61 moved <=0.752 um; SIGNOFF PASS 30 checks: setup +10.5 ps hold +3.1 ps at 10 ps; worst slew 78.6 ps),0.0105,,0.0031,,0,
top_eco_b0_17,2026-12-24,ecfb189,B0 round on top route 19 on the bank of bank_eco_b0_3 (515 swapped 0.96 %; no move; sign-off FAIL: 38 pins over 80 ps at SS worst 100.3 ps; routing 345 markers and LVS 14 shorts at the banks' south pins; taken back),,,,,,
ci_10,2026-12-24,4fce4f4,continuous integration on a clean clone with an empty home and a bare environment on an otherwise idle machine: 7 passed and 0 failed in 1756 s (top function checks 1754 s; bank function checks 1054 s),,,,,,
