Bank sign-off 2: whole run on the RTL with the fill wait queue
==============================================================

Route 3 took the bank RTL of 43c3767, whose overflowed fills wait in a queue of their own, through the flow of
8021681. A fresh checkout of 58da288 rebuilt it byte for byte and ran the whole sign-off in 31 minutes with
8 threads under the heavy-run lock (``runs/excerpts/bank_signoff_2.txt``)::

    SIGNOFF FAIL bank (not signed off): 25 passed; failed: gatesim, power, ir, record

The testbench now passes on the RTL, with coverage, mutants and both goals (a fill latency of 7 cycles and
1.019 operations a cycle). All layout, timing and logic checks pass as in sign-off 1. What fails is the same
testbench check on the final netlist as before: ``scan_out`` must stay 0 in every cycle, and the stitched
chains drive it from their last flops (``ERROR scan_out fffe`` at the ninth edge). Power and ir run the
workload on that netlist and stop with it, so the grid's drop is still unmeasured by sign-off. A scratch session of
the flow on the final database, at TT with an activity of 0.2 and the straps as sources, estimated 53 mW and
a worst drop of 0.46 % on VDD and 0.43 % on VSS, against the partition's 1 %. That estimate leaves the SRAMs
at their Liberty power (15.7 mW) rather than the specification's 21 mW. The record check waits for a run
with ``--record``.

============================  ===============  ===============
Figure                        sign-off 1       sign-off 2
============================  ===============  ===============
RTL                           068990b          43c3767
Checks passed                 21               25
Worst setup slack, SS         +46.7 ps         +65.0 ps
Worst hold slack, FF          +12.7 ps         +8.4 ps
Clock latency, SS             346 ps           331 ps
Clock skew                    48.5 ps          44.0 ps
Port skew                     21.4 ps          22.6 ps
Clock slew                    37.6 ps          35.5 ps
Cell area                     9,713 um2        9,841 um2
Utilization                   51.9 %           51.9 %
Signal wire length            617,006 um       609,733 um
Router violations, DRC        0, 0             0, 0
Hold buffers, share of area   7.0 %            6.9 %
============================  ===============  ===============

In route 3 no SRAM input is over 80 ps (the worst is 55.2 ps) or under 10 ps of hold slack (the worst is
19.2 ps) in the flow's own timing at SS and FF.
