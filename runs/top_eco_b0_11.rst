Top B0 ECO 11 to 16: the incremental route, the router's moves and a round of threshold flavours on route 18
==========================================================================================================

The round on route 18 in make_signoff_4 missed setup by 10.0 ps at SS and left 170 pins over 80 ps, worst
190.8 ps, both on net30219 (bit 28 of the L1 response broadcast to ``u_bank2``), which grew from 79.9 to 143.2 um.
This record finds the cause and changes the round. Every run below started from the routed A0 top of
make_signoff_4 (route 18, at 206329f), its sign-off parasitics and the B0 bank views of that run, with the
layout tool at 8 threads and the B0 function SDC, run by hand from the working tree that became 32985fa, into a
scratch folder. The figures "before routing" are timed on the sign-off parasitics, the figures "after the round"
on the round's own extraction, which reads more pins over their limits than sign-off does (363 against 192 for
run 15, whose wires are nearly all A0's).

Probes of the layout tool, on the same database, each a short script outside the repository:

- A change of threshold flavour made while an incremental global route is open takes out the wires of the
  cell's nets (load_slew40905, BUFx3 L to SL: net30219 and net40656 lost their wires). The same change made with
  no session open, followed by an empty session, kept them. net30219 was one of 1,068 such nets in
  make_signoff_4's round, which opened its session before the repairs; they were routed again with no bound.
- Joining a pin again to the same net in a session keeps its wires; a buffer added before the session, whose
  pins are joined again inside it, is routed, and the nets around it keep their wires until detailed routing.
- The incremental route removes the wires of the nets taken out alone (320 of 66,451), with or without
  ``-allow_congestion``, ``-congestion_iterations 0`` or a layer adjustment of 0. The detailed router then moved
  the wires of 11,805 other nets (9,697 with ``-congestion_iterations 0``), 52 (36) of them past 1.2 times their
  A0 length plus 5 um.
- Holding the other nets as special wires, copied shape by shape, and routing the 320 nets in a scratch session
  from the DEF: the router read 6,373 violations among the held wires (end-of-line keep-out, shorts, cut
  spacing) and stopped; not pursued.

======  ===================================================  ========  ============  ==========  =============  ==========
Run     Round                                                Routed    Others        Past their  Pins before    Setup, SS
                                                             again     moved         bound       routing        after
======  ===================================================  ========  ============  ==========  =============  ==========
11      full round, session opened after the changes         325       11,548        44          72             -56.7 ps
12      as 11, ``-allow_congestion`` at the session's end    325       11,548        44          72             -56.7 ps
13      flavours first, then larger cells; 14,735 nets of    174       7,318         101         70             -59.8 ps
        least slack or most slew routed first
14      flavours alone                                       44        4,128         10          192            +5.3 ps
15      flavours alone, a swap to another size kept at the   6         25            0           192            +8.7 ps
        A0 size
======  ===================================================  ========  ============  ==========  =============  ==========

"Routed again" counts the nets whose wires the round took out; "others moved" the nets it did not take out whose
length changed. Setup after the round is by its own extraction.

- Runs 11 and 12 resized 622 cells and added 3 (1.14 % of 54,627), largest move 1.998 um. Their worst path,
  ``u_l1_arbiter.rsp_data_q[94]`` to ``u_bank0/l1_rsp_data[94]`` at -56.7 ps, runs through net18356, which the
  round did not take out and which grew from 46.5 to 133.2 um.
- Run 13 swapped 388 drivers to a faster flavour before upsizing 87, and gave 14,735 nets to the router's
  ``-first_nets``: more nets grew past their bound, not fewer.
- Run 14's threshold repair also took cells of the same outline but other pin shapes (BUFx4f to BUFx5), whose
  nets were routed again.
- Run 15 (``eco_flavour_only``): 591 cells resized, 3 hold buffers added by the setup repair, 1.09 % of 54,627;
  no cell moved; 0 router markers. The working tree then gave ``-hold_missed_only`` to the threshold repair,
  which added the same three hold buffers; 32985fa drops the option.

Run 15 was judged by ``signoff run signoff/top_b0.toml --only slack,electrical,frozen -j 4`` after its
database, DEF and netlist were copied into the build of 206329f (signoff 1.6d)::

    PASS  frozen       6 of 6 items passed, 138 s
    OPEN  electrical   7 of 13 items passed, 272 s
            fail slew/func/SS: 187 pins over; worst load_slew38462/A 0.1029 ns (at most 0.08), rebuffer21651/A 0.1012 ns (at most 0.08)
            fail slew/func/TT: 14 pins over; worst load_slew40949/A 0.08715 ns (at most 0.08), rebuffer31008/A 0.08497 ns (at most 0.08)
            fail slew/func/FF: 6 pins over; worst rebuffer28147/A 0.08448 ns (at most 0.08), rebuffer31008/A 0.0837 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 272 s
    figures: period_ns=1.111 setup_slack_ns=0.01935 hold_slack_ns=0.003169

Against make_signoff_4's round on route 18 (170 pins at SS, worst 190.8 ps, setup -10.0 ps), run 15 meets
setup by 19.4 ps and lowers the worst slew to 102.9 ps, but leaves 17 more pins over 80 ps at SS. 32985fa makes
run 15 the round. The remaining pins lie on nets that the A0 route made long in the crowded strip, and any
larger cell routes its nets again, which the router pays for by moving others.

Run 16 (at a5c3a24, the same inputs and the same way of running and judging): in the round of flavours alone, a
driver whose fastest flavour does not bring its net under the aim of 76 ps keeps the flavour that lowers the
net's slew most, by 1 ps at least, if its input nets keep their bounds and its worst hold slack stays at 2 ps or
more. 478 drivers took a faster flavour, against 388 in run 15, and 122 pins stayed over their limits before
routing, against 192; the round otherwise went as run 15 (6 nets routed again, 25 others moved, none past its
bound, setup +8.7 ps at SS by its own extraction). Sign-off (``--only slack,electrical,frozen -j 3``)::

    PASS  frozen       6 of 6 items passed, 133 s
    OPEN  electrical   7 of 13 items passed, 274 s
            fail slew/func/SS: 118 pins over; worst load_slew36264/A 0.09994 ns (at most 0.08), rebuffer14397/A 0.09945 ns (at most 0.08)
            fail slew/func/TT: 7 pins over; worst load_slew40949/A 0.08492 ns (at most 0.08), rebuffer31008/A 0.08382 ns (at most 0.08)
            fail slew/func/FF: 5 pins over; worst rebuffer28147/A 0.08377 ns (at most 0.08), rebuffer31008/A 0.08313 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 274 s
    figures: period_ns=1.111 setup_slack_ns=0.01935 hold_slack_ns=0.003169

a5c3a24 makes run 16 the round.
