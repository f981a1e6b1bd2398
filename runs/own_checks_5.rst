Own checks 5: the project's own checks on bank route 7 and top route 15
=======================================================================

The own checks ran in the build of 402d87c on bank route 7 and top route 15, with the sign-off outputs of
bank_signoff_8 and top_signoff_11, by ``make scan-shift xcheck flat-timing clock-figures targets``. The same checks
on route 14, in make_signoff_1, are the column before.

=========================  ==========================================  ==========================================
Check                      route 14 (make_signoff_1)                   route 15
=========================  ==========================================  ==========================================
scan shift                 PASS, 16 and 133 chains                     PASS, 133 of 133 top chains, 85 to 876
                                                                       flops, and the 16 bank chains
four-state reset           PASS                                        PASS (neither synthesis changed)
flat timing                FAIL: setup -15.2 ps at SS in func at       PASS, 6 of 6 sessions: setup +5.5 ps at SS
                           ``sch_error_valid``; hold +7.0 ps at FF     (``u_bank7`` L1 data into the east main_q),
                                                                       hold +4.1 ps at FF
clock figures              FAIL: ``clkbuf_12_1_0_clk/A`` 94.3 ps at    PASS: every clock pin at most 80 ps at SS,
                           SS, 87.4 at TT, 85.1 at FF                  TT and FF, worst 76.2 ps at SS
                                                                       (``clkbuf_leaf_4_clk/A``)
targets                    5 of 7: M6 band 1,753 of 1,775;             5 of 7: M6 band 1,753 of 1,775; port nets:
                           ``l1_req_data[48]`` at 81.5 ps              ``l1_req_data[48]`` at 81.5 ps, and 25
                                                                       ``rf_spill_data`` inputs of bank 2 with
                                                                       9.6 to 10.0 ps of hold against 10 ps
=========================  ==========================================  ==========================================

The other targets are unchanged from route 14: SLVT 0 %, hold buffers 6.96 % (bank 6.94 %, top 7.29 %), partition
utilization 51.9 %, channels 10.1 um, drop 1.25 % on VDD and 1.18 % on VSS.

Clock insertion and skew of the registers from the clock figures of route 15 (ps, midway between early and late):

======  =====  ==================  ===========================  ======
Corner  Clock  Registers           Insertion, mean (min-max)    Skew
======  =====  ==================  ===========================  ======
SS      clk    strip, 3,506        608.5 (601.7-612.8)          11.0
SS      clk    each bank, 12,348   608.4 to 621.5 (mean)        45.8
SS      clk    all, 102,290        613.6 (583.8-642.7)          58.9
SS      aclk   87                  583.2 (579.0-585.9)          6.9
TT      clk    all                 464.2 (443.4-491.4)          48.1
FF      clk    all                 379.2 (357.6-405.1)          47.5
FF      aclk   87                  335.7 (333.9-339.0)          5.1
======  =====  ==================  ===========================  ======

The 25 inputs under 10 ps of hold are new on route 15. The closure stage repairs hold to the flow's margin of 10 ps
by its own timer, which reads these inputs about 0.4 ps above sign-off's parasitics; on route 14 they met. At B0's
uncertainty of 10 ps they keep about 4.6 ps of hold, so B0 need not mend them. They were not mended here.
