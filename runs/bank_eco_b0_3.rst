Bank ECO B0 3: the B0 round on bank route 10 with the top's output loads
=========================================================================

The B0 constraints of the bank now give its south-bound outputs (``l1_req_``, ``seq_``, ``cfg_`` and ``scan_out``) a
load of 15 fF (1ca6fce). Read from the sign-off parasitics of top route 19 (make_signoff_7), the top's nets from these
outputs carry up to 13.5 fF of wire; on ``l1_req_data`` the median is 2.9 fF, and 504 of its 2,048 nets are over the
5 fF that the A0 constraints give every output. The ``rf_`` outputs carry under 1 fF and keep 5 fF.

``make eco-bank`` at 1ca6fce, 4 threads, 15:49 to 15:51 UTC, in the worktree of make_signoff_7 (not a clean
checkout). Flow's timer, by its reading of the A0 sign-off parasitics, then its own extraction after the round::

    eco: A0 layout, SS setup 16.0 ps hold 24.8 ps, FF setup 217.6 ps hold 3.2 ps, 586 pins over their slew limits
    eco: 293 drivers upsized
    eco: after the slew repair, SS setup 16.0 ps hold 24.8 ps, FF setup 217.6 ps hold 3.2 ps, 0 pins over their slew limits
    eco: wires of 615 nets taken out
    eco: after the round, SS setup 12.5 ps hold 19.4 ps, FF setup 217.4 ps hold 5.1 ps, 0 pins over their slew limits

The round added 32 cells and resized 304 of 72,512 (0.46 %), moved 61 cells by at most 0.752 um, and left 0 router
markers. The same round run before from a constraint file outside the repository with the same loads wrote the same
DEF and the same slow view, byte for byte.

Own B0 checks of the bank (``make eco-checks-bank``, 12 s): 3 of 3 met. Budget 0.46 % against 4 %, largest move
0.752 um against 2 um, hold buffers 7.86 % of cell area against 10 %.

Whole B0 sign-off (``make signoff-bank-b0 SIGNOFF_THREADS=8``, ecfb189, 15:52 to 16:32 UTC,
``runs/excerpts/bank_eco_b0_3.txt``): SIGNOFF PASS, 30 checks passed. Setup +10.5 ps at SS, hold +3.1 ps at 10 ps of
uncertainty, worst slew 78.6 ps at ``l1_req_data[230]`` at SS with its 15 fF, power 53.3 mW. The freeze check, which
stopped on the unchanged layouts of earlier rounds, now compares and passes: 6 of 6 items, with 32 cells added, 304
resized, 61 moved and 529 nets routed again by its count.

The top's B0 sign-off on these bank views (top_eco_b0_17) took the top's slew misses from 90 to 38 pins, but
failed routing and LVS with shorts between the top's wires and the bank's new wires within 0.41 um of each bank's
south edge. The 15 fF loads were therefore taken back, and the B0 bank is again the A0 bank unchanged, with its
freeze check on its ``tool:`` row.
