Own checks 4: route 4 and route 12
==================================

The project's own checks were run in the shared build at bcf371c and later, on the bank's route 4 (bank_signoff_6's
exports) and the top's route 12 (the exports of its whole sign-off run, top_signoff_7). The B0 checks ran on the B0
rounds of the two levels (bank_eco_b0_1, top_eco_b0_3) with the exports of their slack, electrical and frozen checks.

A0
--

=========================  ===========  ==========================================================================
Check                      Result       Figures
=========================  ===========  ==========================================================================
scan shift                 PASS         bank: 16 chains of 768 to 772 flops; top: 133 chains of 85 to 876 flops,
                                        3,589 scan flops, every chain shifts its pattern at its traced length
four-state reset           PASS         RTL and synthesized netlists of both levels, 0 unknown outputs (the
                                        netlists are those of own_checks_3, since neither synthesis changed)
flat timing                PASS         6 of 6 sessions; setup +1.2 ps at SS in func (``core_reset_delay_q[1]``
                                        to ``sch_error_valid``), hold +3.5 ps at FF in func
                                        (``sch_error_wave[1]``)
clock figures              FAIL         49 clk pins over 80 ps at SS, worst 84.9 ps at ``clkbuf_12_1_0_clk/A``;
                                        none at TT or FF; aclk within 80 ps at every corner (53.9 ps); register
                                        clock pins within 60 ps at TT (35.1 ps)
targets                    TARGETS
=========================  ===========  ==========================================================================

Flat timing's port reference agrees with the top alone: at SS the strip's 3,506 registers arrive at 616.6 ps and the
banks' 98,784 at 613.9 ps. At FF the banks' registers arrive 7.7 ps after the strip's (379.7 and 372.0 ps). The flat
hold miss of route 10 (-0.2 ps on ``rf_spill_data[1986]``) is gone: the worst flat hold is now an output at +3.5 ps.

Clock insertion delay and skew of the registers, by partition, from the clock figures (ps):

======  =====  ===========  ===================  ======  ==============================
Corner  Clock  Registers    Insertion, mean      Skew    Worst register clock-pin slew
======  =====  ===========  ===================  ======  ==============================
SS      clk    strip 3,506  616.6               10.5    39.1
SS      clk    each bank    608.8 to 621.8       45.7    48.0
SS      clk    all          614.0 (584.2-642.9)  58.7    48.0
SS      aclk   87           583.2                6.9     18.1
TT      clk    all          464.5 (443.3-491.6)  48.3    35.1
FF      clk    all          379.4 (361.0-405.3)  44.3    31.5
FF      aclk   87           335.8                5.1     9.9
======  =====  ===========  ===================  ======  ==============================

The check counts every pin of the clock networks of both levels, flat. It prints the worst pin and the count, not the
list. The bank's B0 runs find its six SRAM clock pins at 82.1 to 83.1 ps at SS (bank_eco_b0_1), which would be 48 of
the 49 in eight banks; that split was reasoned from the counts, not listed by the check. The top's worst,
``clkbuf_12_1_0_clk/A`` at 84.9 ps, is on a two-load net of 211 um of routed wire behind a BUFx8.

B0
--

=========================  ===========  ==========================================================================
Check                      Result       Figures
=========================  ===========  ==========================================================================
bank: budget, moves,       PASS         3 of 3: 2 added and 3 resized of 71,172, no move, hold buffers 6.94 %
hold buffers
top: budget                PASS         0 added and 440 resized of 57,410 A0 logic cells, 0.77 %
top: moves                 PASS         137 cells moved, largest 1.966 um (``load_slew40343``)
top: hold buffers          PASS         7.29 % of the top's 6,896 um2 of cells, as at A0
top: transition            FAIL         225 of 2,155,548 pins over 80 ps at SS or FF, flat, worst 115.2 ps at
                                        ``rebuffer29973/A`` (SS)
flat timing at 10 ps       FAIL         3 of 6 sessions; setup -1.9 ps at SS in func (``core_reset_delay_q[1]``
                                        to ``sch_error_valid``); hold -1.5 ps at FF in func and shift, 7 ends,
                                        all ``sch_error_wave`` outputs
=========================  ===========  ==========================================================================

The worst flat paths of both steppings are output ports of the scheduler link, timed against the port reference
that flat timing takes from all registers. The top alone, whose reference comes from the strip's registers, meets
the same outputs by far more: output hold +56.5 ps at FF on route 12 (top_route_12) and +51.6 ps after the B0 round
(top_eco_b0_3), against +3.5 ps and -1.5 ps flat. Why the two analyses part by about 50 ps on these outputs, where
their mean arrivals agree within 3 ps, was not found.
