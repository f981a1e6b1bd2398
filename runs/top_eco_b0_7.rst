Top B0 ECO 7 to 10: further measures for the slow nets, and the round on route 16
==================================================================================

After the round of top_eco_b0_6, 101 pins stayed over 80 ps at SS. This record tries three further measures on
the nets that upsizing leaves over 74 ps (the candidates: those over it after the repairs, and those over it at
the start whose driver's resize was taken back for want of room within 2 um), then makes the round on route 16.
The measures stand in ``flow/top/eco_b0.tcl`` as settings, each off (e988d8d). Each candidate needs 40 ps of
setup slack at SS and 15 ps of hold slack at FF at its driver.

Each run used the A0 database and sign-off parasitics named below, the B0 bank of bank_b0_signoff_2, 4 threads,
and was judged by ``signoff run signoff/top_b0.toml --only slack,electrical,frozen -j 4`` after its result was
copied into ``build/top_b0/final`` (for top_eco_b0_7, the round's own extraction alone).

======  ==========  ==========================================  =========  ==============  ===========  ========
Run     A0 layout   Measure                                     Pins, SS   Worst, SS       Setup, SS    Hold
======  ==========  ==========================================  =========  ==============  ===========  ========
6       route 15    none (top_eco_b0_6)                         101        105.3 ps        +4.1 ps      +4.1 ps
7       route 15    buffer in a free gap, 244 added             not run    not run         -40.0 ps *   +34.6 *
8       route 16    routed again on M5 to M7, 324 nets          94         125.3 ps        -4.0 ps      +4.1 ps
9       route 16    routed again within a length bound, 306     97         123.0 ps        +3.2 ps      +4.2 ps
10      route 16    none                                        99         118.0 ps        +6.3 ps      +4.2 ps
======  ==========  ==========================================  =========  ==============  ===========  ========

\* the round's own extraction, which read 305 pins over their limits for top_eco_b0_6 where sign-off read 101.

At TT and FF: run 8 11 and 8 pins, run 9 14 and 10, run 10 8 and 6. Frozen passed in runs 8 to 10.

- Run 7 (route 15, an earlier form of the code with 30 ps of setup room): each buffer takes all the loads of
  its net, in the free gap of the rows nearest to the point halfway from the driver to the loads' centre, within
  4 um; 52 candidates found no gap, 122 had their loads within 16 um. Its worst path,
  ``u_bank3/l1_req_data[30]`` to ``u_l1_arbiter`` at -40.0 ps, took two of the new buffers, each chosen on its
  own slack. The buffers were not judged by sign-off.
- Run 8: the nets came back longer, not faster (``u_bank3/l1_req_data[1]`` from 20.7 to 50.7 um, net43435 from
  28.7 to 57.6 um), and setup missed at ``u_bank0/l1_req_data[207]``.
- Run 9 (an earlier form with no room asked in setup or hold): the router keeps a length bound only as far as
  it can, and the nets stayed near their A0 lengths.
- The nets of the 94 pins of run 8, set against their A0 wires on route 16: most were already two to four times
  the half perimeter of their pins in A0 (``_22717_`` 54.0 um for 14.2 um, ``remap47247`` 54.8 um for 15.8 um,
  ``rebuffer13436`` 66.6 um for 23.7 um). These detours were made by the A0 route in the crowded strip, and the
  B0 round can neither move cells more than 2 um nor free the tracks that forced them.

So none of the three measures beats the round without them by enough to keep it, and the round on route 16
stays as top_eco_b0_6's (run 10): ``make eco-top`` at e988d8d, 768 cells resized (1.33 % of 57,578), largest
move 1.948 um, 0 router markers::

    eco: after upsizing, SS setup 2.3 ps hold 34.0 ps, FF setup 208.6 ps hold 6.9 ps, 62 pins over their slew limits
    eco: after the setup repair, SS setup 19.6 ps hold 34.0 ps, FF setup 211.3 ps hold 6.9 ps, 60 pins over their slew limits
    eco: wires of 329 nets taken out, 329 of them bounded in length
    eco: after the round, SS setup -0.9 ps hold 34.6 ps, FF setup 212.1 ps hold 6.0 ps, 315 pins over their slew limits

This is the fifth measure against the top's B0 slews after the upsizing of top_eco_b0_3 to _6, the SLVT swaps
and the legalized buffers of top_eco_b0_2. Their cause is the A0 route's detours in the strip; a mend needs an
A0 layout with fewer of them, which B0's freeze of A0 does not allow.
