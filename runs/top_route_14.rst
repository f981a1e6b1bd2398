Top route 14: route 13 with the slow top clock pin's driver resized on the routed layout
======================================================================================

Route 13 left one of the top's own clock pins over B0's 80 ps at SS, ``clkbuf_12_1_0_clk/A`` at 84.8 ps in the own
clock figures (own_checks_4), on a two-load net of 211 um behind a BUFx8; the trees are frozen for B0. The bank
now resizes its SRAM clock buffers in its own clock pin stage (bank route 7), which changes its views a little.

What was built. The make flow of 64dc2cc, at 4 threads, in a clean build folder, placed and routed the top on the
bank's planning views, which equal route 4's. Every stage's DEF equals route 13's by MD5: floorplan
``04d94c64``, placement ``c327ce6f``, clock trees ``6df8e061``, global route ``e37c5c5c``, detailed route
``3feeda1bdd23b2c91c7808e402b4bb4e`` (the flow's timer: setup +13.6 ps, hold +11.1 ps, 0 slew violations). A
clock pin stage (``flow/top/clock_pins.tcl``) then reads the bank's final views, extracts the routed wires, and
resizes the drivers of clock nets with a pin over its aim, as the bank's stage does, with fill taken out and put
back after.

Trials of the stage, each on the same routed database with the final bank views, at 4 threads (flow's timer, SS):

=======================================  ==============================  ===========  ==========  ============
Trial                                    Resized                         Setup, ps    Hold, ps    Taken
=======================================  ==============================  ===========  ==========  ============
aim 72 ps                                clkbuf_4_2__f_clk and           -8.5         +9.0        no
                                         clkbuf_11_0_0_clk to BUFx12f
aim 72 ps, routed repair after           the same, and the repair's      -0.0         +11.9       no
aim 78 ps                                clkbuf_11_0_0_clk to BUFx12f    +4.2         +14.8       yes
aim 78 ps, repair with 10 ps margin      the same, and the repair's      +7.4         +14.8       no
=======================================  ==============================  ===========  ==========  ============

The route database read with the final bank views alone, without a resize, gives +15.2 ps at its worst clk
endpoint (``u_l1_arbiter.g_half[0].u_half.main_q[157]``), so the views' change costs nothing. With the aim at 72 ps
the worst endpoints become ``main_q[238]`` and ``main_q[95]`` of the same west stage at -6.5 ps: the resized
branch ``clkbuf_4_2__f_clk`` (77.4 ps at ``clkbuf_leaf_4_clk/A``, under 80 ps) clocks these capture registers
earlier. The routed repair after it won back only to 0 ps, with the log reporting crowded wires. The aim of 78 ps
takes only the pin over 80 ps: ``clkbuf_12_1_0_clk/A`` from 84.2 to 69.2 ps, 2 nets rerouted, 0 router markers.
The last trial gains 3.2 ps more by the tool's timer, but was not judged by sign-off and is not in the flow.

Sign-off's slack, electrical and clocks items on the taken layout (``--only slack,electrical,clocks``, 6 threads,
``runs/excerpts/top_route_14.txt``)::

    PASS  slack        36 of 36 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 282 s
    PASS  clocks       16 of 16 items passed, 1520 s
    figures: period_ns=1.111 setup_slack_ns=0.004943 hold_slack_ns=0.007401

Against route 13 (top_signoff_8): setup +4.9 ps against +9.7 ps, hold +7.4 ps against +8.9 ps. The final DEF's
MD5 is ``588d96b86b670451260eecbd3296ed0f``, and the make flow gave the same file as the trial run.
