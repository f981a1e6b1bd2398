Top B0 ECO 2: the first round on route 10
=========================================

Before the round, ``make dry-run-b0`` timed route 4 and route 10 with the B0 constraints and their sign-off parasitics
(bank_signoff_6, top_signoff_5):

=====  ===============  ===============  ==========  ==========  =====================================
Level  Hold ends under  Worst hold, SS   Data nets   Clock pins  Fix sites, free sites within 2 um
       the margin       and FF           over 80 ps  over 80 ps  (least, median)
=====  ===============  ===============  ==========  ==========  =====================================
bank   0                +28.9, +5.2 ps   1           6           1 (493, 493)
top    0                +30.0, +7.3 ps   382         14          372 (2, 301), 11 without a gap of 5
=====  ===============  ===============  ==========  ==========  =====================================

Both modes gave the same counts. Hold needs no buffer at either level, so the budget goes to the slews.

``make eco-top`` ran the top's B0 round of ba99d3b on route 10, the A0 top of ef82595, with the parasitics of its
sign-off slack and electrical checks (top_signoff_5) and the B0 bank of bank_eco_b0_1, in 24 minutes at 4 threads::

    eco: A0 layout, SS setup 3.3 ps hold 30.0 ps, FF setup 212.1 ps hold 8.7 ps, 614 pins over their slew limits
    eco: 574 drivers upsized
    eco: after upsizing, SS setup 3.3 ps hold 30.0 ps, FF setup 212.1 ps hold 8.7 ps, 54 pins over their slew limits
    eco: after the setup repair, SS setup 12.5 ps hold 30.0 ps, FF setup 217.6 ps hold 8.7 ps, 56 pins over their slew limits
    eco: wires of 632 nets taken out
    eco: after the round, SS setup -5.0 ps hold 30.5 ps, FF setup 216.7 ps hold 6.0 ps, 362 pins over their slew limits

=================================  =================  ==================
Figure (the layout tool's timer)   A0 (route 10)      after the round
=================================  =================  ==================
Setup at SS                        +3.3 ps            -5.0 ps
Hold at FF, 10 ps margin           +8.7 ps            +6.0 ps
Pins over 80 ps                    614                362
Cells added, resized               none               0, 600 (1.13 % of 53,019)
Largest move, cells moved          none               1.94 um, 175
Router violations                  0                  0
=================================  =================  ==================

The sizing brought the slow pins from 614 to 54 on the old wires, but the 632 nets whose pins moved came back from the
router longer, and 362 pins were over 80 ps again. The timer of the layout tool also reads about twice as many pins
over 80 ps as sign-off did on route 5 (top_eco_b0_1). Most of what is left is driven by the banks' output pins, which
the top cannot size. The B0 sign-off of the top was not run, and the top's B0 stays open.
