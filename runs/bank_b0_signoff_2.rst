Bank B0 sign-off 2: the whole B0 run of bank route 7
====================================================

The B0 round on bank route 7 (the layout of bank_eco_b0_2, made again by ``make eco-bank`` in the build of 402d87c
with the parasitics of bank_signoff_8: 2 cells added, 3 resized, none moved) was judged by the whole run of
``signoff/bank_b0.toml`` at 10 threads.

The first whole run (bank_b0_signoff_1, ``make signoff-bank-b0``, 19:46 to 20:02 UTC) passed 29 checks and failed
the record item alone: ``runs/signoff.csv has no row for bank_b0: run once with --record, and commit it``. The
second, the same command with ``--record`` (20:04 to 20:23), wrote the configuration's figures to
``runs/signoff.csv`` (``runs/excerpts/bank_b0_signoff_2.txt``)::

    PASS  frozen       6 of 6 items passed, 196 s
    figures: ... cell_area_um2=9836.3 ... power_mw=53.374 period_ns=1.111 setup_slack_ns=0.053273
      hold_slack_ns=0.005117 timed_endpoints=52504
    SIGNOFF PASS bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  =====================  =====================
Figure                            A0 (bank_signoff_8)    B0
================================  =====================  =====================
Setup at SS, 35 ps uncertainty    +53.9 ps               +53.3 ps
Hold, uncertainty                 +10.1 ps at 5 ps       +5.1 ps at 10 ps
Worst transition at SS            80.6 ps (limit 110)    75.5 ps (limit 80)
Cells added and resized           -                      2 and 3 of 71,172 (0.01 %)
Largest move                      -                      0 um
Hold buffers                      6.94 % of cell area    6.94 %
Frozen: tree, pins, outline       -                      0 changes in each of 6 items
================================  =====================  =====================

The budget, move and hold buffer figures are those of ``make eco-checks-bank`` (PASS, 3 of 3). The B0 bank is
signed off. The bank's B0 run waits for no other level; the top's B0 run reads its views and this report.
