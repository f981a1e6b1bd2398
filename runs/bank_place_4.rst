Bank slew repair after placement
================================

Place 3 met setup by 13 ps but left the placement's own buffering unchecked for slew. Its limits report held
709 pins over the 110 ps transition limit, the worst on nets that the placer had buffered with one-finger
inverters across the partition::

    rebuffer21679/A                       110.00  430.34 -320.34 (VIOLATED)
    u_compress.pack_form[1]$_SDFF_PP1_/SI  110.00  371.65 -261.65 (VIOLATED)
    rebuffer13080/Y                       110.00  276.90 -166.90 (VIOLATED)

The placement stage now runs repair_design and a setup repair after the timing-driven placement and before
legalization. The setup repair resizes about 19,000 cells and rebuilds some 200 to 300 cones of logic, which
the equivalence check still proves in under 20 s.

==================  =================  =================
Figure              before (place 3)   after (place 4)
==================  =================  =================
Slew violations     709                0
Worst setup slack   +0.013 ns          +0.062 ns
Cell area           8,537.5 um2        8,640.0 um2
Utilization         49.4 %             49.5 %
==================  =================  =================

Place 4 also took a newer RTL (11,715 flops against 11,682). Capacitance and fanout were clean in both runs.
The clock is still ideal, so clock nets and hold are not judged here.
