Top setup ECO 1: threshold flavours on routed top route 19
==========================================================

Top route 19 missed setup at SS by 9.2 ps on 18 endpoints at sign-off (make_signoff_6). Every failing path runs
from a bank's ``l1_req_data`` pins to the first stage of the L1 arbiter. Every cell on these paths was already LVT,
and the flow's own extraction read them about 9 ps better than sign-off's parasitics did (-0.3 ps against -9.2 ps).

The fix is a scripted ECO stage on the routed database (``flow/top/setup_eco.tcl``, commit cbfb3d6). It runs
after the closure stage, which now writes ``build/top/closure``, and writes ``build/top/final``. The stage reads
the SLVT Liberty as well. It repairs setup by threshold flavour alone, aiming 20 ps past zero by the flow's own
extraction, and puts back the size of any swap that also took a cell of another pin shape. The stage stops if a
cell is added, removed or moved, or if a net loses its wires. No net is routed again, and the fill is placed
again with SLVT fillers allowed.

Stage log::

    setup eco: before the stage, SS setup 0.1 ps hold 33.9 ps, FF setup 203.4 ps hold 15.1 ps, 0 slew violations
    setup eco: after the swaps, SS setup 19.7 ps hold 33.9 ps, FF setup 211.8 ps hold 15.1 ps, 0 slew violations
    setup eco: 428 cells swapped to a faster flavour, 7 of them kept to their size
    setup eco: 350 SLVT cells of 53507, 0.65 %

The swaps are 333 LVT to SLVT, 78 RVT to LVT and 17 RVT to SLVT (``build/top/final/swaps.txt``).

======================================  ====================  ====================
Figure                                  route 19              after the stage
======================================  ====================  ====================
setup at SS, sign-off                   -9.2 ps, 18 ends      +11.4 ps
hold at FF, sign-off                    met                   +15.2 ps
setup at SS, flat timing                -12.3 ps              +5.4 ps
hold at FF, flat timing                 +8.2 ps               +8.2 ps
SLVT share of the top's logic cells     0 %                   0.65 %
======================================  ====================  ====================

The sign-off figures come from the first top sign-off run after the stage (make_signoff_7). Its slack check
failed only on the pending row of the old miss, which nothing failed under any more. The row was then removed.
The flat figures come from ``make flat-timing`` on the same sign-off parasitics. The worst flat path now starts at
the ``l1_req_ready`` input and ends at ``u_l1_arbiter.main_valid_q``.

The B0 round reads the A0 layout after the stage. With the A0 sign-off parasitics it reads setup +11.2 ps at SS
on it, against -9.4 ps on route 19 before the stage.
