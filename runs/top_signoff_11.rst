Top sign-off 11: whole run of route 15
======================================

The whole sign-off of top route 15 (top_route_15), with bank route 7's final views and GDS and bank_signoff_8 as
its levels report, ran in the build of 402d87c at 10 threads from 18:59 to 19:45 UTC, beside the B0 trial sessions
of the top (``runs/excerpts/top_signoff_11.txt``)::

    PASS  slack        36 of 36 items passed, 500 s
    PASS  electrical   13 of 13 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 1770 s
    PASS  drc          3 of 3 items passed, 2766 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=6895.7 ... power_mw=441.37 period_ns=1.111 setup_slack_ns=0.002345
      hold_slack_ns=0.009162 timed_endpoints=36670
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  ======================  ======================
Figure                      route 14 (top_signoff_9)  route 15
==========================  ======================  ======================
Setup at SS                 +4.9 ps                 +2.3 ps
Hold                        +7.4 ps                 +9.2 ps
Cell area                   6,894.8 um2             6,895.7 um2
Power                       441.37 mW               441.37 mW
==========================  ======================  ======================

A first start of this run, at 18:31, stopped at the macros check: the build had no typical view of the bank, since
make built only the views that the top's layout reads. 402d87c makes the top's sign-off depend on all three views.

Memory ran out once during the run, when the mutant check's two equivalence proofs (16 GB each) ran beside a trial
session: the kernel stopped one, and the check passed with the note "survivors were not tried for equivalence:
yosys exited with -9", with survivors 3 (``write_pointer_q[5]`` stuck at 0) and 10 (a header write bit of
``u_bank6``). The mutant figures of this run therefore stand without that proof.
