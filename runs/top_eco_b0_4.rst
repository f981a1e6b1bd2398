Top B0 ECO 4: the first round on route 13
=========================================

``make eco-top`` ran the top's B0 round of f1059f9 on route 13 with the parasitics that top_signoff_8 exported and
the B0 bank of bank_eco_b0_1, in the shared build at 4 threads::

    eco: A0 layout, SS setup 9.7 ps hold 34.0 ps, FF setup 208.2 ps hold 6.1 ps, 477 pins over their slew limits
    eco: 481 drivers upsized
    eco: after upsizing, SS setup 9.7 ps hold 34.0 ps, FF setup 208.2 ps hold 6.1 ps, 85 pins over their slew limits
    eco: wires of 523 nets taken out
    eco: after the round, SS setup -12.3 ps hold 34.5 ps, FF setup 209.8 ps hold 5.2 ps, 410 pins over their slew limits

Sign-off's slack, electrical and frozen checks of signoff/top_b0.toml on the result (3 threads, 533 s)::

    PASS  frozen       6 of 6 items passed, 269 s
    OPEN  electrical   7 of 13 items passed, 532 s
            fail slew/func/SS: 190 pins over; worst load_slew41271/A 0.1368 ns (at most 0.08), rebuffer30007/A 0.11 ns (at most 0.08)
    FAIL  slack        35 of 36 items passed, 533 s
            fail setup/func/SS: -0.003906 ns (at least 0), u_bank0/l1_req_data[244] to u_l1_arbiter.g_half[0].u_half.main_q[244]$_DFFE_PP_/D; 1 of 13670 endpoints miss, by 0.003906 ns in all

=======================================  =================  ===========================
Figure                                   round on route 12  round on route 13
=======================================  =================  ===========================
Setup at SS, sign-off                    +3.5 ps            -3.9 ps (1 endpoint)
Hold at FF, 10 ps uncertainty, sign-off  +5.5 ps            +5.2 ps
Pins over 80 ps at SS, sign-off          181                190 (16 at TT, 6 at FF)
Worst slew at SS, sign-off               115.1 ps           136.8 ps
Cells added, resized                     0, 440 (0.77 %)    0, 520 (0.91 % of 57,418)
Largest move, cells moved                1.97 um, 137       1.97 um, 186
Clock tree, pins, outline, logic         unchanged          unchanged (frozen: 6 of 6)
=======================================  =================  ===========================

The same round on two layouts that differ only in detailed routing lands 7 ps apart in setup, on the L1 request
gather from bank 0 that the A0 repair closed last. The worst slew after the round, 136.8 ps at ``load_slew41271/A``,
is over A0's 110 ps limit as well: the round's rerouting of a resized cell's nets can make a net slower than it was.
B0 at the top stays open on setup and on the slews.
