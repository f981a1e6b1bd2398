Top B0 ECO 3: the dry run and the first round on route 12
=========================================================

``make dry-run-b0`` timed route 4 and route 12 with the B0 constraints and the parasitics of their whole A0 sign-off
runs (bank_signoff_6, top_signoff_7). The count of pins over 80 ps stopped on route 12 with a type error, since a
port was over 80 ps there and the script asked the timer whether a port, not a pin, was a clock; the script now
times ports through their pins. Both modes gave the same counts:

=====  ===============  ===============  ==========  ==========  =====================================
Level  Hold ends under  Worst hold, SS   Data nets   Clock pins  Fix sites, free sites within 2 um
       the margin       and FF           over 80 ps  over 80 ps  (least, median)
=====  ===============  ===============  ==========  ==========  =====================================
bank   0                +28.9, +5.2 ps   1           6           1 (493, 493)
top    0                +34.2, +5.4 ps   328         1           311 (1, 239), 29 without a gap of 5
=====  ===============  ===============  ==========  ==========  =====================================

The bounded clock tree of route 12 leaves one top clock pin over 80 ps, against 14 on route 10. Of the 311 drivers
of the slow data nets, 265 are the repair's own buffers (``rebuffer`` 174, ``load_slew`` 91), 4 are bank output
pins and 3 are port buffers.

``make eco-top`` ran the top's B0 round of 53d771c on route 12 with those parasitics and the B0 bank of
bank_eco_b0_1 (its abstract written again by the new abstract script), in 7 minutes at 4 threads::

    eco: A0 layout, SS setup 10.7 ps hold 34.2 ps, FF setup 203.9 ps hold 6.3 ps, 478 pins over their slew limits
    eco: 471 drivers upsized
    eco: after upsizing, SS setup 10.7 ps hold 34.2 ps, FF setup 203.9 ps hold 6.3 ps, 86 pins over their slew limits
    eco: wires of 397 nets taken out
    eco: after the round, SS setup -12.7 ps hold 34.7 ps, FF setup 205.4 ps hold 5.4 ps, 414 pins over their slew limits

Sign-off's slack, electrical and frozen checks of signoff/top_b0.toml on the result (3 threads, 582 s)::

    PASS  frozen       6 of 6 items passed, 307 s
    OPEN  electrical   7 of 13 items passed, 577 s
            fail slew/func/SS: 181 pins over; worst rebuffer29973/A 0.1151 ns (at most 0.08), rebuffer17670/A 0.105 ns (at most 0.08)
    FAIL  slack        36 of 37 items passed, 577 s
            fail pending/setup/func/*: nothing fails under the pending row top_b0:slack:setup/func/*: remove the row

=======================================  =================  ===========================
Figure                                   A0 (route 12)      after the round
=======================================  =================  ===========================
Setup at SS, sign-off                    +10.5 ps           +3.5 ps
Hold at FF, 10 ps uncertainty, sign-off  (dry run) +5.4 ps  +5.5 ps (func), +3.8 ps (shift)
Pins over 80 ps at SS, sign-off          (dry run) 328 nets 181 pins (9 at TT, 8 at FF)
Worst slew at SS, sign-off               97.9 ps            115.1 ps
Cells added, resized                     none               0, 440 (0.77 % of 57,410)
Largest move, cells moved                none               1.97 um, 137
Router violations                        0                  0
Clock tree, pins, outline, logic         A0                 unchanged (frozen: 6 of 6)
=======================================  =================  ===========================

The layout tool's timer read setup -12.7 ps where sign-off read +3.5 ps, and 414 pins over their limits where sign-off
read 181. B0's setup and hold are met at the top, and the pending row of its setup goes. The slews are not: the
sizing brings most slow nets under 80 ps on their old wires, but the rerouted nets of the moved and resized cells come
back longer, and one of them (``rebuffer29973/A``) reaches 115.1 ps, over A0's limit as well. A second round, or an A0
routed repair that aims at 80 ps on data nets so that B0 starts with fewer slow nets, was not tried.
