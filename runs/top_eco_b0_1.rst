Top B0 ECO 1: transition repair on route 5, not closed
======================================================

The dry run of bank_eco_b0_1 found no hold endpoint of the top under the 10 ps margin (the shift mode keeps
+0.5 ps at FF), 363 data nets over 80 ps (555 pins, worst 135.5 ps) and setup at -4.5 ps, the A0 miss. Of the
356 drivers of those nets, 27 have no gap for a BUFx2 within 2 um, and the median has 259 free sites, nearly
all of them in the 30 um strip. ``flow/top/eco_b0.tcl`` ran on a copy of ``build/top/route/spc_top.odb`` with
the parasitics of top_signoff_4 and the views of the B0 bank, eight times, each in about 12 minutes.

Cause and fix
-------------

A first attempt left every slow net to the slew repair, with a 10 % margin. It resized 888 cells and added 899
buffers, and setup fell to -189.6 ps on the estimated wires, which the setup repair then chased with another
2,061 resizes and 1,021 buffers. It stopped at the placement check on 80 unchanged cells, which the repairs had
moved and most likely flipped, and which the script put back in place without their A0 orientation. The
script now restores both.

From round 1 on, the drivers of slow nets are upsized first: each takes the smallest equivalent cell that brings
its net under 76 ps. That mends 506 of the nets with no new cell and leaves 56 pins. Among them are nets that a
bank's output pin drives across the strip (``l1_req_data``, for one), where no driver of the top can be changed.
The slew repair added 85 buffers for them, and the legalizer, with every unchanged cell locked, placed them up to
21 um away, where their routed input nets reached 210 ps. Round 2 aimed the setup repair 20 ps past 0 and took back
each resize that could not stay within 2 um. Round 3 added no buffers, and round 4 took resizes back until none
moved over 2 um. A second call of the router after round 4 gained nothing, because the router rests once four
starts in a row leave 176 violations or more (DRT-9976), so the script calls it once. Round 5 ran the script
through ``make eco-top``, and round 6 again on the flow of 662d404, which routes from M2 and gives the B0 bank an
abstract with fine shapes along its north pins.

=======  ============================  =====  =======  =======  =========  =======  =========  ==========
Round    Change                        Added  Resized  Largest  Setup, SS  Hold,    Pins over  Router
                                                       move                FF       80 ps      violations
=======  ============================  =====  =======  =======  =========  =======  =========  ==========
A0       route 5, router's extraction  none   none     none     +0.6 ps    +3.8 ps  1,017      176
1        upsizing, then slew repair    85     559      9.1 um   -43.4 ps   +3.5 ps  241        1,668
2        setup aim +20 ps, take back   85     671      8.6 um   -19.4 ps   +3.6 ps  242        1,667
3        no new buffers                0      677      6.5 um   -4.1 ps    +3.5 ps  234        1,924
4        take back until within 2 um   0      651      2.0 um   -6.9 ps    +3.6 ps  249        1,500
5        ``make eco-top``              0      651      2.0 um   -7.2 ps    +3.5 ps  252        1,752
6        from M2, fine bank abstract   0      651      2.0 um   -10.3 ps   +3.6 ps  289        1,545
=======  ============================  =====  =======  =======  =========  =======  =========  ==========

Every figure of the table is timed on the router's own extraction with the B0 constraints, which is not the
command's. On route 5 it finds 1,017 pins over 80 ps where the sign-off parasitics give 555, and setup 5 ps
better than sign-off's -4.5 ps. The budget counts against the 57,236 placed logic cells of route 5, of which
4 % is 2,289, so round 6 uses 1.14 %. Of the router's violations in round 6, 177 lie at the banks' north pins,
where route 5 left 176, and 1,368 in the strip, on the 893 nets that the round routed again. Rounds 4 and 5
differ only in the order in which equal-sized candidates are tried.

The project's ECO checks of budget, moves and hold buffers pass on round 6 (``scripts/eco_checks.py`` with
``--only budget,moves,hold_area``, since its slew key needs the B0 sign-off run)::

    0 added and 651 resized of 57236 A0 logic cells, 1.14 % (0 removed), limit 4 %
    264 of 59576 cells moved, largest 1.992 um (load_slew28842), limit 2 um
    6.79 % of 6884 um2 in 5809 hold buffers (467.6 um2), against 6.80 % in 5809 at A0, limit 10 %

``signoff run signoff/top_b0.toml --only slack,electrical`` timed round 6 with the command's own extraction,
under the heavy-run lock, in 11 minutes::

    FAIL  electrical   7 of 13 items passed, 634 s
            fail slew/func/SS: 150 pins over; worst load_slew60960/A 0.1356 ns (at most 0.08), load_slew76728/Y 0.1298 ns (at most 0.08)
            fail slew/func/TT: 37 pins over; worst clkbuf_leaf_0_clk/A 0.1131 ns (at most 0.08), clkbuf_leaf_1_clk/A 0.1125 ns (at most 0.08)
    FAIL  slack        35 of 36 items passed, 634 s
            fail setup/func/SS: -0.012159 ns (at least 0), u_sequencer.u_broadcast.fill_index[1]$_DFFE_PP_/QN to u_bank7/seq_fill_index[1]; 2 of 13670 endpoints miss, by 0.01811 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.012159 hold_slack_ns=0.001312

=================================  ===================  ===================
Figure, sign-off's extraction      A0 (route 5)         B0 round 6
=================================  ===================  ===================
Setup slack at SS                  -4.5 ps              -12.2 ps
Hold slack at FF, func and shift   +6.1, +0.5 ps        +6.1, +1.3 ps
Pins over 80 ps at SS              563                  150
Cells added, resized               none                 0, 651 (1.14 %)
Largest move                       none                 1.99 um
=================================  ===================  ===================

The A0 column is the dry run on the parasitics of top_signoff_4. Of the 150 pins, 8 are on the clock trees, and
at TT and FF the clock leaf inputs over 80 ps (up to 113 ps, as in A0) fail as well, since the command holds
propagated clock pins to the data limit.

The top is not closed at B0. Among the slow nets that are left are those that a bank's output pin drives across
the strip, and those whose larger driver found no room within 2 um. A fix must either come from the bank, whose
output buffers are sized for a 5 fF load, or give the strip room for buffers beside those pins. Even without new
buffers, setup came out 7.7 ps worse than in A0, on the fill index broadcast to bank 7.

The results of round 6 are in ``build/top_b0/final``: ``spc_top.def``, ``.odb``, ``.v``, ``.gds``,
``changes.txt`` and ``figures.txt``.

Not run
-------

No whole sign-off run was made on the B0 top, so routing, DRC, LVS, the drop and the frozen comparison are
unchecked, and so are the router's 1,545 violations. The shift mode was not repaired in the rounds, only timed
by the command, and flat timing with the B0 bank was not run.
