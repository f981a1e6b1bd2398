Top placement with setup repair
===============================

The top was placed with the eight banks as abstracts of the planned 81 x 284 um outline, written for the
purpose because the bank flow had not yet written its own. The banks had no timing view, so every path into or
out of a bank was left untimed, and only the top's own paths were judged at SS.

After the timing-driven placement and repair_design alone, the top missed by 136 ps. The worst paths ran from
the sequencer's per-wave report counts through a chain of adders into ``u_sequencer.count_q``, and from the
arbiter's ``main_valid_q`` of a half to the enables of its 269-bit skid register, both stretched by wires
along the strip::

    u_sequencer.filled_low_q[4][2]/CLK -> u_sequencer.count_q[2][6]/D    slack -135.97 (VIOLATED)
    u_l1_arbiter.g_half[0].u_half.main_valid_q/CLK -> ...skid_q[186]/D   next worst group

A setup repair now follows repair_design in the placement stage. It resized about 29,000 cells, took out
2,300 of the placement's buffers and put in 1,200, and left the worst path at the L1 ready output.

==========  ==================  =================
Figure      before (place_1)    after (place_2)
==========  ==================  =================
WNS         -0.136 ns           +0.006 ns
TNS         -0.508 ns           0.000 ns
Cells       38,260              36,517
==========  ==================  =================

Still open: 981 slew violations, nearly all on nets that a bank pin drives, which has no timing view and
therefore no drive, and on the ideal clock nets before the tree. Hold before the tree is -3 ps. The repair
rebuilt 620 cones of logic, which the equivalence check of the top will have to prove.
