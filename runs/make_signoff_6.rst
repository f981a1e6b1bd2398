make_signoff_6: both A0 levels laid out again on the mended fill ready
=====================================================================

The runs below are the targets of ``make signoff`` for the A0 stepping, run in one worktree inside the project's
folder (the lock compared), with ``SIGNOFF_THREADS=8``, ``TOOL_THREADS=6`` or 8 and ``SIGNOFF_RECORD`` naming the
level of each sign-off. The build folder held stages of earlier trials with the same inputs, which make took over by
their content, so this is not a run from a clean checkout. The B0 targets were not run.

========================================================  ===========  ===============  =================
Targets                                                   Commit       UTC              Result
========================================================  ===========  ===============  =================
``make signoff`` (stopped after the bank's sign-off)      6c142f6      00:25 to 01:08   bank FAIL, goals
``make -j2 signoff-bank gds-top``                         bff6c1d      01:08 to 02:00   bank PASS
``make gds-top`` (three runs, see top route 19)           80135e5 to   01:33 to 02:31   route 19 at
                                                          f884d61                       f884d61
``make signoff-top``                                      f884d61      02:33 to 03:47   stopped in DRC
``make scan-shift xcheck flat-timing clock-figures``      f884d61      02:53 to 03:17   flat timing fails
``make eco-bank eco-top``                                 f884d61      03:48 to 03:53   B0 rounds, no sign-off
========================================================  ===========  ===============  =================

The first bank sign-off, of 6c142f6, failed only its goal on the outline (die_area_um2 33,799, at most 33,654);
bff6c1d keeps the outline at RTL freeze. The commits after bff6c1d change the bank's abstract and the top's flow
alone, so the bank's layout and sign-off hold for f884d61.

Bank, route 10
--------------

SIGNOFF PASS, 28 checks::

    PASS  slack        36 of 36 items passed, 762 s
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_fill_latency_cycles=7 bench_ops_per_cycle=1.015 synth_cells=43564 die_area_um2=33654
    core_area_um2=32709 cell_area_um2=9972.2 wire_length_um=6.2189e+05 power_mw=53.239 period_ns=1.111
    setup_slack_ns=0.010877 hold_slack_ns=0.008081 timed_endpoints=52504 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is the new one, ``seq_fill_wave[4]`` to ``u_issue.fill_ready_q``. Worst slew 73.8 ps at
``rebuffer20026/A``, static drop 0.34 % on VDD and 0.32 % on VSS, 43,121 logic cells, mutants 30 of 30 and 20 of
20, 100 % of lines and 99.5 % of branches covered.

Top, route 19
-------------

The sign-off of route 19 failed slack and was stopped in its DRC check at 281 of 677 windows, about 75 minutes
short of its end. Every check that ended, apart from slack, passed::

    FAIL  slack        35 of 36 items passed, 1090 s
            fail setup/func/SS: -0.009229 ns (at least 0), u_bank0/l1_req_data[52] to
            u_l1_arbiter.g_half[0].u_half.main_q[52]$_DFFE_PP_/D; 18 of 13670 endpoints miss, by 0.07499 ns in all
    PASS  electrical   13 of 13 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1655 s
    PASS  lvs          7 of 7 items passed, 1824 s
    PASS  routing      5 of 5 items passed, 2460 s
    PASS  clocks       16 of 16 items passed, 3781 s
    PASS  sdc          23 of 23 items passed, 3795 s

DRC, levels and goals were not judged, the report and the figures were not written, and runs/signoff.csv keeps the
top's figures of make_signoff_5. The flow's own timer had read -0.3 ps against the budgets after the closure stage.
The 8 slivers that the closure stage left to sign-off DRC were therefore not judged.

Own checks of A0
----------------

- Scan shift: 16 of 16 bank chains (768 to 772 flops) and 133 of 133 top chains (85 to 876 flops) shift at their
  traced length. PASS.
- Four-state reset of the RTL and the synthesized netlists of both levels: 0 unknown outputs. PASS.
- Clock figures: worst clock pin 77.1 ps at SS (``clkbuf_12_0_0_clk/A``), 62.4 ps at TT, 55.9 ps at FF, ``aclk``
  62.8 ps; mean ``clk`` arrival at SS 614.9 ps at the strip's registers and 627.0 ps at the banks'. PASS.
- Flat timing with sign-off parasitics: setup -12.3 ps at SS in func, the other five sessions met; hold +8.2 ps at
  FF. FAIL.
- Targets: not run, since the check reads the top's sign-off report.

Before and after
----------------

=================================  ==============================  ==============================
Figure                             make_signoff_5 (routes 9, 18)   make_signoff_6 (routes 10, 19)
=================================  ==============================  ==============================
bank setup / hold                  +53.6 / +8.8 ps                 +10.9 / +8.1 ps
bank worst slew                    75.8 ps                         73.8 ps
bank cell area                     9,836.2 um2                       9,972.2 um2
bank power                         53.37 mW                        53.24 mW
top setup                          +2.4 ps                         -9.2 ps (18 endpoints)
flat setup / hold                  +5.8 / +8.9 ps                  -12.3 / +8.2 ps
worst clock pin at SS              75.8 ps                         77.1 ps
=================================  ==============================  ==============================

B0 rounds, by the flow's own extraction and timer with the B0 constraints::

    bank: eco: after the round, SS setup 12.7 ps hold 19.4 ps, FF setup 217.5 ps hold 5.1 ps, 0 pins over their slew limits
    top:  eco: 465 drivers swapped to a faster flavour, then 0 upsized
    top:  eco: after the setup repair, SS setup 19.4 ps hold 25.6 ps, FF setup 207.8 ps hold 8.4 ps, 93 pins over their slew limits
    top:  eco: 56 nets routed again, 36 of them not taken out, 2 over their length bound, 0 unrouted
    top:  eco: after the round, SS setup 7.9 ps hold 26.0 ps, FF setup 209.1 ps hold 8.8 ps, 284 pins over their slew limits

The bank's round changed no cell. The top's added 10 cells and resized 737 (1.40 % of 53,507), moved none, and left
the 8 slivers as router markers. The setup repair of the top's round took the A0 layout from -9.3 ps to +19.4 ps by
threshold flavours, before its reroute gave some back.

Not run: the B0 sign-offs, the own B0 checks, the targets check, the release runs and the hand-off views.
