Top B0 ECO 5: the round on route 15, with SLVT swaps
====================================================

The B0 round now starts from top route 15. Before the change, the dry run's view of route 14 with sign-off's
parasitics and the B0 constraints (a scratch timing session, not the make target) found 331 data nets with a pin
over 80 ps. Of these, 252 were limited by their driver, whose own output was within 15 % of the worst pin, and 79 by
their wire (68.7 um on average), where a larger driver helps little.

Trials, each on route 15 at 4 threads. The first three read parasitics that the layout tool extracted from route 15,
since the A0 sign-off of route 15 had not yet run; their figures are the tool's timer after the round, counting pins
over their limits at SS and FF together:

===============================================  ===========  ==========  =========  =======================
Round                                            Setup, ps    Pins over   Resized    Result
===============================================  ===========  ==========  =========  =======================
the round of top_eco_b0_4                        -10.7        297         1.42 %     baseline
drivers kept from taking their input nets over   -15.1        349         1.69 %     not taken
80 ps, and two passes of upsizing on the routed
wires after the round                            -27.2 after  321 after
                                                 2 passes     2 passes
as the first, with SLVT cells offered            -11.0        201         -          passes stopped, see
                                                                                     below
===============================================  ===========  ==========  =========  =======================

The passes on the routed wires gained little, since most nets still over the limit after the round are long
wires, and they cost setup. With SLVT cells the round itself left a third fewer pins over (201 against 297), since a
change of flavour keeps a cell's footprint, pins and wires. The passes were dropped: a first run of them was stopped
by the memory guard beside a sign-off run, and two later ones stopped on a placement check, a taken-back cell
overlapping its neighbour, whose cause was not found.

The round that was judged (``make eco-top`` in the build of 402d87c with the round script of 97985bb less its bound on
rerouted lengths, and the parasitics of top_signoff_11) reads
the SLVT Liberty as well, tries a change of flavour before a larger cell, keeps a driver only where its input nets
stay under the aim or under their slew before, and puts SLVT fillers beside SLVT cells::

    eco: A0 layout, SS setup 2.3 ps hold 34.0 ps, FF setup 208.5 ps hold 5.6 ps, 477 pins over their slew limits
    eco: 497 drivers upsized
    eco: after upsizing, SS setup 2.3 ps hold 34.0 ps, FF setup 208.5 ps hold 5.6 ps, 68 pins over their slew limits
    eco: after the setup repair, SS setup 19.7 ps hold 34.0 ps, FF setup 211.3 ps hold 5.6 ps, 66 pins over ...
    eco: wires of 334 nets taken out
    eco: after the round, SS setup -2.7 ps hold 34.6 ps, FF setup 212.1 ps hold 4.0 ps, 318 pins over ...

770 cells resized (1.34 % of 57,418), none added, 91 moved, the largest by 1.94 um, 0 router markers.

Sign-off's slack, electrical and frozen items of ``signoff/top_b0.toml`` on it (4 threads,
``runs/excerpts/top_eco_b0_5.txt``)::

    PASS  frozen       6 of 6 items passed, 155 s
    OPEN  electrical   7 of 13 items passed, 294 s
            fail slew/func/SS: 108 pins over; worst load_slew43641/A 0.1568 ns (at most 0.08)
            fail slew/func/TT: 12 pins over
            fail slew/func/FF: 8 pins over
    FAIL  slack        36 of 37 items passed, 294 s
            fail pending/setup/func/*: nothing fails under the pending row top_b0:slack:setup/func/*: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.008348 hold_slack_ns=0.004174

==================================  ======================  ======================
Figure, sign-off                    round on route 13       round on route 15
                                    (top_eco_b0_4)
==================================  ======================  ======================
Setup at SS                         -3.9 ps                 +8.3 ps
Hold at 10 ps uncertainty           +5.2 ps                 +4.2 ps
Pins over 80 ps at SS, TT, FF       190, 16, 6              108, 12, 8
Worst transition at SS              136.8 ps                156.8 ps
Cells resized                       520 (0.91 %)            770 (1.34 %)
Largest move                        1.97 um                 1.94 um
==================================  ======================  ======================

Setup now meets, and the slack item failed only because the pending row for setup had nothing left to excuse; the
row was taken out. The worst pin is new: ``net29784``, which drives ``load_slew43641/A``, was 33 um long on route
15 and came back from the round's incremental routing at 104 um, 49 um of it on M6. The top's global routes
overflow in places (GRT-1276 in the log), and a net routed again alone goes round them. The next round bounds the
length of every net that it routes again (top_eco_b0_6).
