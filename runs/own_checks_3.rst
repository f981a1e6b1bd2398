Own checks 3: route 4 and route 10
==================================

The project's own checks were run from a clean checkout of 5c3ba9c and later on the bank's route 4 (bank_signoff_6's
exports) and the top's route 10 (the exports of its slack and electrical checks, top_signoff_5).

=========================  ===========  ==========================================================================
Check                      Result       Figures
=========================  ===========  ==========================================================================
scan shift                 PASS         bank: 16 chains of 768 to 772 flops; top: 133 chains of 85 to 876 flops,
                                        3,589 scan flops, every chain shifts its pattern at its traced length
four-state reset           PASS         RTL and synthesized netlists of both levels, 0 unknown outputs
flat timing                FAIL         setup met in both modes at every corner (+2.8 ps at SS in func); hold -0.2 ps
                                        at FF in both modes on one input
clock figures              FAIL         58 clk pins over 80 ps at SS (worst 115.4 ps at ``clkbuf_leaf_3_clk/A``),
                                        8 at TT and FF; 4 aclk pins at SS (86.5 ps); register clock pins within
                                        60 ps at TT (35.1 ps)
targets                    5 of 7 met   SLVT 0 %; hold buffers 6.63 % (bank 6.94 %, top 2.82 %); utilization
                                        51.9 %; channels 10.1 um; SRAM and port nets 0 over 80 ps or under 10 ps;
                                        M6 band 1,753 free tracks against 1,775; drop sum 1.25 % and 1.18 % (from top_signoff_6)
=========================  ===========  ==========================================================================

The port reference of the flat run now agrees with the top alone: the strip's 3,506 registers arrive at 566.6 ps at SS
and the banks' 98,784 at 565.2 ps (358.8 and 356.8 ps at FF), where route 5 had the banks 16 ps late. The flat setup
misses of route 5 on ``l1_req_ready`` and ``sch_resume_valid`` are gone. The one flat hold miss is
``rf_spill_data[1986]`` into ``u_bank3/u_issue.issue_data[450]`` at -0.21 ps, which the top alone, with the bank's view,
meets by 12.4 ps at its worst input: hold inside the bank reads 12 ps worse flat than its view gives.

The first scan shift of the top stopped with the simulator's message that the design's image could not be written;
it had been started under a 16 GB limit of virtual memory. Run again without the limit it passed.

The drop sum reads the ``ir`` items of both levels' sign-off reports, and the top's slack and electrical run has none,
so it could not run on those exports. Run again on the exports of the top's own ``ir`` check (top_signoff_6) it met,
1.25 % on VDD and 1.18 % on VSS against 3 %, while the SRAM and port nets could not be timed there, as that run writes
no parasitics. Between the two runs six of the seven targets are met. ``m6_band_tracks`` and the clock figures stay open
in signoff/pending.
