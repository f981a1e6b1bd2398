Top sign-off 8: the whole run of route 13, SIGNOFF PASS
=======================================================

The layout of top_route_13 (route 12 routed again with the bank's V2 to V5 cuts in its abstract, GDS merged with
route 4's bank) was given to every check of the sign-off command in the shared build at 720e871, with ``--record``
and 10 threads, in 1 hour 37 minutes (``runs/excerpts/top_signoff_8.txt``)::

    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  ==========  =========================================================================
Check          Result      Figure or first item
=============  ==========  =========================================================================
slack          PASS        setup +9.7 ps at SS (``u_bank7/l1_req_data[185]`` to the east 4:1 stage);
                           hold +10.1 ps at FF in func, +8.9 ps in shift (``scan_in[131]``)
electrical     PASS        worst slew 99.2 ps at SS (``load_slew38478/A``), 0 pins over 110 ps
routing        PASS        0 rules violations, 0 opens of 69,246 signal nets
drc            PASS        no judged rule broken on 677 of the die's 3,382 windows; 417,478 markers in
                           14 rules that stock blocks break too, not judged
clocks         PASS        port skew 3.8 ps (clk) and 4.2 ps (aclk) at SS, register clock slew 27.3 ps
                           at TT
ir             PASS        0.95 % on VDD and 0.90 % on VSS
lvs            PASS        as in top_signoff_7
mutants        PASS        93.3 % (28 of 30), control 100 % (20 of 20)
gatesim        PASS        24 of 24
levels, goals  PASS        bank_signoff_6 says PASS; die 331,437 um2, 8 registers a cycle each way
=============  ==========  =========================================================================

The five V4 spacing markers of top_signoff_7 are gone with the cuts in the abstract. DRC ran on the windows that the
command drew (a fifth of the die), not on the whole die; other windows (``--seed``) were not drawn. The record
check wrote the run's 16 figures to runs/signoff.csv.

With bank_signoff_6 on route 4, both A0 levels now have SIGNOFF PASS on their own runs. The project's own checks on
this layout (own_checks_4) do not all pass: flat setup misses by 22.9 ps at one output, 49 clock pins are over 80 ps
at SS, and two targets are missed.
