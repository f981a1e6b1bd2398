Bank ECO B0 2: the B0 round on bank route 7
==========================================

``make eco-bank`` at f37e28e, 4 threads, ran the B0 round on bank route 7 with the parasitics of bank_signoff_7. It
made the same changes as on route 4 (bank_eco_b0_1): 2 cells added, 3 resized (0.01 % of 71,172), no cell moved,
0 router markers; flow's timer: SS setup +55.4 ps, FF hold +7.0 ps at 10 ps of margin, 0 pins over their limits.

Sign-off's slack, electrical and frozen items (``--only slack,electrical,frozen``, 4 threads,
``runs/excerpts/bank_eco_b0_2.txt``)::

    PASS  frozen       6 of 6 items passed, 168 s
    PASS  electrical   13 of 13 items passed, 323 s
    PASS  slack        36 of 36 items passed, 324 s
    figures: period_ns=1.111 setup_slack_ns=0.053273 hold_slack_ns=0.005117

The electrical item, which failed on route 4's six SRAM clock pins at 82.1 to 83.1 ps, now passes, and the pending
row for it was taken out. The whole B0 sign-off of the bank was not run on this layout.
