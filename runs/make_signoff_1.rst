make signoff 1: the first whole run from a clean checkout, stopped in B0
=========================================================================

``make signoff SIGNOFF_THREADS=10`` ran in a clean worktree of 25dc932 with an empty build folder, from 17:03 to
18:40 UTC on 2026-12-22, with the project's pinned 4 threads for every flow step. 25dc932 differs from 0919d30 only
in the order of make signoff's steps: the A0 own checks now run before the B0 steps. The run was stopped by hand at
18:40, at the start of the top's B0 sign-off, for the reasons given below.

Steps, in order, with their times:

============================  ============  ======================================================================
Step                          Time          Result
============================  ============  ======================================================================
bank synthesis to GDS, views  17:03-17:05   route 7 again: final DEF SHA-256 ``221acd457310cf31``, route DEF
                                            ``1f33095c5efc2cc8`` (route 4's, bank_rebuild_1)
bank sign-off                 23 min        bank_signoff_8: SIGNOFF PASS, 29 passed (levels N/A), setup +53.9 ps,
                                            hold +10.1 ps, the figures of bank_signoff_7
top synthesis to GDS          17:28-17:37   route 14 again: final DEF MD5 ``588d96b8``
top sign-off                  47 min        top_signoff_10: SIGNOFF PASS, 30 passed (levels against
                                            bank_signoff_8), setup +4.9 ps, hold +7.4 ps, the figures of
                                            top_signoff_9
scan shift                    1 min         PASS, 16 bank chains and 133 top chains
four-state reset              1 min         PASS on the RTL and the synthesized netlists of both levels
flat timing                   3 min         FAIL: setup -15.2 ps at SS in func at ``sch_error_valid``, hold +7.0 ps
                                            at FF
clock figures                 1 min         FAIL: ``clkbuf_12_1_0_clk/A`` at 94.3 ps at SS (87.4 TT, 85.1 FF)
targets                       1 min         FAIL, 5 of 7: M6 band 1,753 of 1,775; ``l1_req_data[48]`` at 81.5 ps
bank B0 ECO and sign-off      18:30-18:36   ECO as bank_eco_b0_2 (2 added, 3 resized); its sign-off was stopped
                                            at 18:36 by a memory guard, see below
top B0 ECO                    18:36-18:39   542 resized (0.94 %), largest move 1.97 um; tool's timer after the
                                            round: setup -20.4 ps, 446 pins over their limits at SS and FF
top B0 sign-off               stopped       stopped by hand at 18:40
============================  ============  ======================================================================

Memory also ran out once inside top_signoff_10, while trial sessions of route 15 ran beside it: the kernel stopped
one of the mutant check's equivalence proofs (16 GB), and the check passed with the note "survivors were not
tried for equivalence: yosys exited with -9". The top's mutant figures are therefore counted without that proof.

The A0 part took 1 h 27 min: both levels sign off, and the own checks fail on flat timing, the clock figures and
two targets. The excerpts of the two sign-off runs are ``runs/excerpts/bank_signoff_8.txt`` and
``runs/excerpts/top_signoff_10.txt``.

Why it was stopped. The clock figures found that the top's clock pin stage of route 14 had made the pin that it
mends slower, not faster: it resized ``clkbuf_11_0_0_clk`` on the old wires' slews (84.2 to 69.2 ps at
``clkbuf_12_1_0_clk/A`` by the flow's timer), but the router then took 244 um for the net where the tree had 211
um, and on sign-off's parasitics the pin reads 94.3 ps. B0 holds clock pins to 80 ps as well, and its trees are
frozen, so route 14 could not give a B0 top that passes. Top route 15 mends this, and its sign-off ran beside this
run. With that sign-off and the bank's B0 sign-off both in the machine's 47 GB, a guard stopped the bank's B0 sign-off at
18:36, when the memory left had fallen to nothing. The top's B0 sign-off of route 14,
which could not pass, was then stopped by hand.

Not run: the B0 sign-off of either level, the B0 own checks and flat timing of B0. make signoff therefore has not yet
given a verdict on all four configurations in one run.
