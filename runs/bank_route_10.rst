Bank route 10: the mended fill ready, with the rf_ inputs padded for hold
=========================================================================

Route 10 is the bank's layout of the RTL with the mended fill ready prediction (bank_fill_ready_1), built by the
make flow at commit bff6c1d (its abstract is the same at f884d61). Three changes of the flow came with it, each
found by a run that stopped.

The layout of the mended RTL alone
----------------------------------

The first build ran the flow of route 9 (commit 7a3580c) on the new RTL. Synthesis gave 43,570 cells against
43,009 (the 512-to-1 selection of the overflow bit behind the ``seq_fill`` pins), the bank routed with 0 markers,
and its final stage gave setup +3.0 ps on ``seq_fill_wave[1]`` to ``u_issue.fill_ready_q``. The top then stopped
at its second global route::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 655% near (85.5, 369.4) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The spot is the 4.32 um gap above bank 0 that holds the ``rf_`` port buffers. The setup repair on the global routes
ended with a hold step that found 2,744 endpoints and put 5,248 hold buffers on ``rf_`` input paths, 1,294 to 1,630
of them above each of the four west banks. A rebuild of route 18's flow from 523b1d9, with route 9's bank, found
76 endpoints in the same step, and kept at most 291 hold buffers above any bank.

The cause is thin hold slack on the ``rf_`` inputs. The partition meets its own hold margin of 10 ps there with
little to spare (worst 13.2 ps at FF on the routed bank, against the budget's min input delay of 0 from the mean
clock arrival), and the top's longer clock tree takes 10 to 20 ps of it by OCV. The new bank's clock tree also came
out 17 ps later at FF (mean register arrival 213.1 against 196.4 ps), and the ``rf_`` hold arcs of its planning view
grew by 12 ps on average. Thousands of ``rf_`` paths then fell under the top's margin, and their hold buffers do not
fit in the gap.

Two probes on the global route stage, with the setup repair told to skip its last steps or its cell moves, gave the
same 5,248 hold buffers and the same overflow; a third, with buffer removal off, ended at setup -370.9 ps.

Fixes
-----

- The bank's hold repairs after the clock tree, on the global routes and on the routed wires time the ``rf_`` inputs
  with a min input delay 15 ps under the budget's 0 (``pad_north_hold``, commit 170be01). Sign-off and the views
  keep the budget.
- With the padding, the clock pin stage stopped: upsized from BUFx4f to BUFx6f, ``sram_clock_pin_5`` (near the north
  edge) found no free site within 2 um and was put 14.8 um away. A trial that let the data cells beside it shift
  moved ``hold34147`` by 31.6 um instead. The tree stage now builds the six SRAM pin buffers as BUFx6f, the size that
  the clock pin stage chose for all six (commit 6c142f6).
- The layout of 6c142f6 failed its sign-off goal: die_area_um2 33,799 against at most 33,654. The floorplan sizes
  the core from the synthesized cell area, which grew by 66 um2, so the die became 99.04 x 341.28 um and the top's
  row 885.888 um wide. The floorplan now keeps the outline at RTL freeze, 98.766 x 340.74 um (commit bff6c1d).

Results
-------

Flow timer of route 10, SS and FF::

    floorplan: die kept at 98.766 x 340.740 um, the outline at RTL freeze, 99.6 % of the size above
    clock pins: 0 clock nets with a pin over 72 ps at SS
    routed slews: 39 pins over the aim of 76 ps
    routed slews: after the repair 0 pins over the aim, setup 12.7 ps, hold 10.1 ps, 0 router markers

==========================================  ===================  ========================  ====================
Figure                                      route 9              mended RTL, flow of 9     route 10
==========================================  ===================  ========================  ====================
synthesis total                             43,009               43,570                    43,570
die                                         98.766 x 340.74 um   99.04 x 341.28 um         98.766 x 340.74 um
setup after the final stage, SS             +47.8 ps             +3.0 ps                   +12.7 ps
hold after the final stage, FF              +11.4 ps             +10.2 ps                  +10.1 ps
cell area                                   9,838.9 um2          9,740.6 um2               9,972.2 um2
top: second global route                    passes               655 %, stops              passes
==========================================  ===================  ========================  ====================

Route 9's figures are those of its record, and its synthesis total is that of a rebuild of 523b1d9's flow. The
planning views, first entry of each table, of route 9 (rebuilt) against the layout of 6c142f6, which has the
padding and the larger SRAM pin buffers on the larger die:

==========================================  ===================  ========================  ====================
Figure                                      route 9 (rebuilt)    mended RTL, flow of 9     6c142f6
==========================================  ===================  ========================  ====================
mean register clock arrival, FF / SS        196.4 / 319.0 ps     213.1 / 340.4 ps          213.8 / 343.2 ps
``rf_spill_data`` hold arc, FF, mean        148.5 ps             160.5 ps                  148.4 ps
``seq_fill_wave`` setup arc, SS, largest    44.2 ps              86.0 ps                   87.6 ps
==========================================  ===================  ========================  ====================
 The worst path of route 10 is the new one,
``seq_fill_wave[4]`` to ``u_issue.fill_ready_q`` at sign-off. The top must now bring ``seq_fill_wave`` about 43 ps earlier than
before, which is still inside the specification's budget of 600 ps for the top on ``seq_`` inputs. The sign-off of
route 10 is in make_signoff_6.
