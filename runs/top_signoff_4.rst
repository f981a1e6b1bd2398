Top sign-off 4: first whole run of the routed top
=================================================

The layout of top_route_5 (the eight abstracts of the bank's route 4, routed to M7, GDS merged with the bank's) was
given to every check of the sign-off command from a fresh checkout of dc05dcc, with ``--record``, 8 threads, in
2 hours 24 minutes, most of it DRC (``runs/excerpts/top_signoff_4.txt``)::

    SIGNOFF FAIL top (not signed off): 21 passed; failed: mutants, ir, lvs, electrical, record;
    open: routing, drc, slack, levels; not applicable: frozen, antenna, rebuilt, faults

A first attempt from 20cde0b stopped without a verdict, after the gate simulation of the synthesized netlist had
failed in all 12 runs (every second AXI read without a response). That was a race in the testbench, whose AXI
drives at the ``aclk`` edge the simulator runs as blocking; dc05dcc drives them at the falling ``clk`` edge, and
here gate simulation passes all 24 runs.

=============  ==========  =========================================================================
Check          Result      Figure or first item
=============  ==========  =========================================================================
bench          PASS        park and resume 8.0 registers a cycle
coverage       PASS        100 % of lines, 99.7 % of branches
gatesim        PASS        24 of 24, on the synthesized and the final netlist
equiv, rtl     PASS        compared with scan_en = 0
crossings      PASS        each reset only at its synchronizer
lvs            FAIL        passes; fails only on the pending row from top_signoff_2, now removed
ir             FAIL        passes (0.29 % on VDD, 0.46 % on VSS); fails only on its stale pending row
slack          OPEN        setup -5.0 ps at 1 of 13,670 endpoints (L1 response to bank 7); hold met
electrical     FAIL        4 pins over 110 ps at SS, worst 135.4 ps; two clock leaf inputs at 112.7 ps at TT
clocks         PASS        port skew 3.5 ps (clk) and 6.3 ps (aclk), clock slew 27.0 ps
routing        OPEN        0 shorts, 0 opens; the rules item timed out on one tile after 30 minutes
drc            OPEN        1 marker of V0.M1.AUX.3 at (408.27, 19.04) um, on 677 of 3,382 windows
levels         OPEN        the bank's passing run is not where the check looks for it
mutants        FAIL        83.3 % (25 of 30), the survivors' proofs stopped for memory
record         FAIL        the figures are written to runs/signoff.csv; fails only on its stale row
=============  ==========  =========================================================================

Two of the five surviving mutants (a resume ready that falls after every lone resume, and a resume queue room of
two places) are killed by the check that 0710cdc adds to the workload run. With it, continuous integration on the
final commit caught 28 of 30 (93.3 %) and 19 of 20 control mutants. The router faults that top_route_5 left at
the banks' north pins were not found as shorts here. The DRC deck ran on the windows that the command drew, not
the whole die, and the 407,173 markers in rule classes that stock blocks break too were not read one by one.
Figures: die 881.856 by 375.84 um (331,437 um2), core 329,591 um2, 6,873 um2 of cells, 16,770 cells from
synthesis, 14.0 mW at TT in the workload.
