Bank sign-off 1: first whole run of the routed bank
===================================================

The whole sign-off run read route 2 (RTL of 068990b) in a fresh checkout of ba7a73a, which rebuilt the layout
byte for byte before the run. It took 31 minutes with 8 threads under the heavy-run lock. Every layout,
timing and logic check passed, and the run failed on the testbench and on what rests on it
(``runs/excerpts/bank_signoff_1.txt``)::

    SIGNOFF FAIL bank (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir,
    goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks that passed are placement, macros, grid, routing, drc (no marker beyond the stock rules),
lvs, electrical, parasitics, corners, slack, clocks, sdc, constrained and exceptions, with equiv and rtl on
the logic side.

==============================  ===========
Figure                          Value
==============================  ===========
Worst setup slack, func SS      +46.7 ps
Worst hold slack, func FF       +12.7 ps
Clock latency, SS               346 ps
Clock skew                      48.5 ps
Port skew                       21.4 ps
Clock slew                      37.6 ps
Utilization                     51.9 %
Cell area                       9,713 um2
Die                             98.4 x 339.7 um
Signal wire length              617,006 um
Router violations               0
DRC markers judged              0
==============================  ===========

The failures are not the layout's. The testbench's workload test fails on the RTL too (``a link did not offer
in 77 of 320 cycles``), which takes down bench, coverage, mutants, the synthesized gate simulation and goals.
On the final netlist every test stops at the ninth edge with ``ERROR scan_out 7ffe``, because the testbench
holds ``scan_out`` at 0 in every cycle while the stitched chains drive it from their last flops. Power and ir
run the workload on that netlist, so the drop of the bank's grid is not measured yet. The record check wants
a row in ``runs/signoff.csv`` from a run with ``--record``, which waits for a run without these failures.
