Own checks 4: route 4 with route 12 and route 13
================================================

The project's own checks were run in the shared build at bcf371c and later, on the bank's route 4 (bank_signoff_6's
exports) and on two top layouts: route 12 (the exports of its whole sign-off run, top_signoff_7) and route 13, the
same placement and trees routed again with the bank's cuts in its abstract (the exports of top_signoff_8). The B0
checks ran on the B0 rounds of the two levels (bank_eco_b0_1, top_eco_b0_3, on route 12) with the exports of their
slack, electrical and frozen checks.

A0
--

=========================  ==================================  ==================================
Check                      Route 12                            Route 13
=========================  ==================================  ==================================
scan shift                 PASS: bank 16 chains of 768 to      PASS, the same chains
                           772 flops; top 133 chains of 85
                           to 876 flops, 3,589 scan flops
four-state reset           PASS on the RTL and synthesized     not run again (neither synthesis
                           netlists of both levels             changed)
flat timing                PASS, 6 of 6: setup +1.2 ps at SS   FAIL, 5 of 6: setup -22.9 ps at SS
                           (``core_reset_delay_q[1]`` to       on the same path, 1 endpoint; hold
                           ``sch_error_valid``), hold +3.5 ps  +6.6 ps at FF (``rf_spill_data``
                           at FF (``sch_error_wave[1]``)       into bank 5)
clock figures              FAIL: 49 clk pins over 80 ps at     FAIL: 49, worst 84.8 ps at the same
                           SS, worst 84.9 ps at                pin; none at TT or FF
                           ``clkbuf_12_1_0_clk/A``; none at
                           TT or FF; aclk 53.9 ps; register
                           clock pins 35.1 ps at TT
targets                    5 of 7: SLVT 0 %; hold buffers      5 of 7, the same figures: the
                           6.96 % (bank 6.94, top 7.29);       same port net at 81.5 ps
                           utilization 51.9 %; channels 10.1
                           um; drop sum 1.25 % and 1.18 %;
                           missed: M6 band 1,753 of 1,775,
                           and one port net,
                           ``l1_req_data[48]`` at 81.5 ps
=========================  ==================================  ==================================

Flat timing's mean arrivals agree with the top alone: at SS the strip's 3,506 registers arrive at 616.6 ps and the
banks' 98,784 at 613.9 ps on route 12 (616.2 and 613.7 ps on route 13). At FF the banks' registers arrive 7.7 ps
after the strip's. The flat hold miss of route 10 (-0.2 ps on ``rf_spill_data[1986]``) is gone on both layouts.

The flat setup miss of route 13 is an output of the scheduler link. ``core_reset_delay_q[1]`` drives the core reset
through a chain of 16 buffers and inverters to ``sch_error_valid``. Flat timing takes the output's reference from
the register whose midway arrival lies nearest the mean of all registers: ``u_bank1/u_fill.g_queue[5].data[237]``
on route 13 and ``u_bank3/u_fill.g_queue[2].data[510]`` on route 12, both behind clock gates inside the banks. For
setup the reference's early arrival counts, 569.1 ps at SS on route 13, 45 ps before the mean, with 11.5 ps of
common path. The top alone takes its reference from the strip's registers and meets the same output by 61.7 ps on
route 12. The two layouts have the same placement and trees, so most of the 24 ps between their flat figures lies in
the choice of that one register; the rest was not separated.

Clock insertion delay and skew of the registers, by partition, from the clock figures of route 12 (ps; route 13
differs by 0.4 ps or less):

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

The clock check counts every pin of the clock networks of both levels, flat. It prints the worst pin and the count,
not the list. The bank's B0 runs find its six SRAM clock pins at 82.1 to 83.1 ps at SS (bank_eco_b0_1), which would
be 48 of the 49 in eight banks; that split was reasoned from the counts, not listed by the check. The top's worst,
``clkbuf_12_1_0_clk/A``, is on a two-load net of 211 um of routed wire behind a BUFx8.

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
