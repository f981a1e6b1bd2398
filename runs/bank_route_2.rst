Bank route 2: routed bank with port buffers
===========================================

Route 2 took the bank RTL of commit 068990b (with its spare spill place) through the flow of 0d6b0c7, from
synthesis to GDS and the three timing views in about two and a half minutes of wall time at 4 threads. A
fresh checkout of ba7a73a rebuilt the same DEF byte for byte. The sign-off run of slack, electrical and
clocks passed (``runs/excerpts/bank_route_2.txt``)::

    PASS  electrical   13 of 13 items passed, 550 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  clocks       10 of 10 items passed, 1648 s
    figures: period_ns=1.111 setup_slack_ns=0.046672 hold_slack_ns=0.012737

The clock tree has 11,736 flops and 18 clock gates behind a BUFx24 root at the middle of the south edge, with
10 levels, 355 to 363 ps of insertion at SS on M5 estimates and 7.5 ps of skew at the registers. The six SRAMs
are fed after the tree by a pair of buffers each, tapped from the tree net whose arrival brings them within
-24 to +55 ps of the flops' mean (356 ps at SS). The data SRAMs stand 45 to 85 um from the nearest ungated
flop, so none of them could hang on a leaf without stretching it across the partition.

Setup and hold are repaired at SS and FF after the tree, on the global routes and on extracted wires. The
repair holds slew to 80 ps and hold slack to 10 ps everywhere, which covers the SRAM input and port nets of
the later stepping. The scan enable is freed during hold repair so that the chains' hold is repaired as well.

====================================  ===============  ==========
Figure                                flow, extracted  sign-off
====================================  ===============  ==========
Worst setup slack, func SS            +39.4 ps         +46.7 ps
Worst hold slack, func FF             +13.7 ps         +12.7 ps
Worst hold slack, shift FF            not reported     +12.7 ps
SRAM inputs over 80 ps (of 700)       0 (worst 55.5)   not judged
SRAM inputs under 10 ps hold slack    0                not judged
Ports over 80 ps (of 1,649)           0                not judged
Hold buffers (8,597 cells)            7.0 % of area    not judged
Global route overflow                 0                not run
Router markers                        0                not run
Signal M6 segments in the south band  0 of 6,906       not run
Cell area, no fill or taps            9,713 um2        not run
====================================  ===============  ==========

The abstract carries the M6 supply straps of the south band as obstructions 0.67 um tall on a 5.4 um pitch
and nothing else on M6 below 131.2 um, so the band's other tracks stay free for the top. The hold buffers are
close to the 8 % bound of the first stepping, because the 10 ps margin is applied to every endpoint and not
to the SRAM and port nets alone. Routing, decks, power and the function checks were not run here.
