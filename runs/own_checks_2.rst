Own checks 2: targets, clock figures and the flat port reference on route 4 and route 5
=====================================================================================

The target script, the new clock figures and flat timing were run with the scripts of d983e35 on the bank's route 4
(bank_signoff_5's exports and parasitics) and the top's route 5 (top_signoff_4's). Output stayed outside the build
folder.

Targets
-------

The drop sum now reads only the ``drop/RAIL`` items of each level's ``ir`` check, and the M6 band is read from the
flow's own layout, whose band blockage the sign-off export leaves out. A track of the band counts as blocked by the
technology's M6 spacing table, which asks 72 nm beside wires wider than 33 nm::

    m6_band_tracks   1753 free M6 tracks in the 133.38 um band, 1745 on the top's grid under its blockage at 132.89 um
                     (u_bank0), against a third of 5324 (1775); 0 signal wires or vias in the band
    ir_drop_sum      VDD 0.59 % (bank 0.30, top 0.29); VSS 0.74 % (bank 0.28, top 0.46), limit 3 % per rail
    sram_port_nets   0 nets: bank sram 0 of 700; bank port 0 of 1652; top port 0 of 9331
    targets: FAIL (6 of 7 met)

Each pair of supply straps takes 13 M6 tracks of a 5.4 um pitch, not the 12 that the band was sized for, so a band
of 0.39 of the bank's height is 22 tracks short, and the top's window over it stopped 0.49 um below the bank's band.
579d3f5 makes the band 0.40 of the height at both levels, rounded to the bank's row pairs, which this count puts at
about 1,790 free tracks. The bad inputs ``ir_sum.case`` (3.20 % on VDD) and ``short_band.case`` (1,311 tracks) are
refused, now in the format of the sign-off reports.

Clock figures
-------------

``make clock-figures`` times the top flat with both levels' sign-off netlists and parasitics, in func:

============================================  =========  =========  =========
Figure                                        SS         TT         FF
============================================  =========  =========  =========
strip registers, mean insertion               574.9 ps   438.1 ps   360.4 ps
bank registers, mean insertion (8 banks)      588 to 597 450 to 456 370 to 378
skew over the banks' registers                45.7 ps    34.8 ps    29.4 ps
aclk registers, mean insertion                548.1 ps   403.8 ps   319.6 ps
clk pins over 80 ps                           56         6          6
worst clk pin (``clkbuf_leaf_0_clk/A``)       119.2 ps   112.8 ps   111.4 ps
worst aclk pin                                68.4 ps    55.3 ps    52.7 ps
============================================  =========  =========  =========

Register clock pins stay within 60 ps at TT (35.1 ps on clk, 15.1 ps on aclk), but the clock nets miss the 80 ps that
the frozen tree must meet for the later stepping, so ``clock figures: FAIL``. The bad input, 60 fF on one leaf net,
is refused (75.1 ps at a register pin at TT).

Flat timing against the top alone
---------------------------------

Every flat session now prints the mean that the constraints' helper finds, its reference register and that
register's latency. At SS in func:

==============================================  ======================  =================================
Figure                                          top alone               flat
==============================================  ======================  =================================
helper's mean                                   574.9 ps                590.3 ps (98,784 bank registers at
                                                                        590.8, 3,506 strip registers at 574.9)
reference register                              ``u_sequencer.          ``u_bank7/u_fill.g_queue[0].
                                                filled_low_q[7][5]``    data[66]``
reference latency, late                         611.3 ps                633.7 ps
``l1_req_ready`` to ``skid_q[208]``             +5.3 ps                 -17.1 ps
``sch_resume_valid`` to ``resume_ready_q``      +13.1 ps                -9.4 ps
==============================================  ======================  =================================

The data paths and the capture clocks are the same in both. Only the input reference moves, by 22.4 ps, which is
what both paths lose: 15.4 ps of it is the mean, carried by the banks' registers, and the rest is the wider early
and late spread of the bank register that is chosen. The banks' registers arrive 13 to 22 ps (mean 16 ps) later than
the strip's at SS, 15 ps at TT and 14 ps at FF, although the top's tree aimed each bank's clock pin so that the
middle of its view's clock tree paths met the strip's mean. The view's own mean lies only 2.7 ps off that middle
(bank_views_1), so most of the offset lies between the views' extraction and sign-off's. The cause is confirmed, and
the offset is not yet removed.
