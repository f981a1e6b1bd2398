Top route 7: long nets held to M6 and M7, trunks buffered every 100 um
=====================================================================

Two changes were tried on the top's flow of 29e55c3, with the bank's route 4 views, and judged at global route.

The routed top of route 5 spent three to four times the delay per mm on its row-crossing paths that its best
wires would take. The layout tool's failing-path report on route 5's extracted wires gave, for the worst ends:

===================================================  ========  ==========  ============  ========  =======
Path (register to register)                          ends      distance    ps per mm     best      buffers
===================================================  ========  ==========  ============  ========  =======
bank ``l1_req_data`` to the half's ``main_q``        22        373 um      2,402         329       14
``u_l1_arbiter.rsp_data_q`` to bank ``l1_rsp_data``  4         420 um      1,757         344       18
bank ``seq_fill_ready`` to ``fill_valid``            3         483 um      1,084         361       16
===================================================  ========  ==========  ============  ========  =======

Every net spanning more than 100 um at the first placement (2,131 nets) was therefore held to M6 and M7, where the
resistance is a quarter of M2's, before the timing-driven placement, and the clock tree builder was given a buffer
at least every 100 um of trunk.

=================================  ===================  ======================
Figure at global route             route 5 (20cde0b)    route 7 (29e55c3)
=================================  ===================  ======================
Setup at SS                        -191 ps              -150.4 ps
TNS                                -31.6 ns             -14.7 ns
Hold at FF                         -6 ps                -33.8 ps
Slew over 110 ps                   not recorded         161 pins, worst 208.5 ps
Clock mean arrival at SS           576 ps               632 ps
=================================  ===================  ======================

The repairs still built the response broadcast to bank 0 from 15 BUFx3 and BUFx4 stages of 50 to 58 ps each, so
the layers changed the wire resistance but not the buffering, which is set by each stage's capacitance. The pieces
of the held nets next to the pins climbed to M6 and M7 and down again, and the bank outputs that drive them reached
208 ps of slew. The 100 um buffer distance added a chain of buffers to each trunk and moved the strip's clock
arrival 56 ps later, which costs every crossing path derate. The root net of clk still ran 170 um unbuffered and read
171 ps. The run was stopped in detailed route, and ecc5d2d went back to route 5's buffering with only the clock
wires over 80 um buffered after the tree.
