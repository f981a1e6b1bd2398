Top detailed route on the bank's routed views
=============================================

The top was taken from its netlist through placement, both clock trees, global routing with repair and
detailed routing with fill, on the views that the bank flow wrote from its routed database (bank 98.4 x
339.7 um, die 881.3 x 375.8 um). Every switching port has a buffer: the 8,368 rf_ ports each have one in a
row band along the north edge, since a bank pin is neither a buffer nor a pad, and the bank budgets 25 ps for
that buffer and its stub.

The first detailed route stopped at about 600 violations. Most were M4 spacing faults against the banks'
own metal, because the bank's abstract draws each of its shapes and the router threaded the top's M4 wires
between them. M2 to M5 are now closed over the banks but for half a micron at their north and south edges.
The second route still ended with 433::

    [WARNING DRT-9910] 433 violations are left after 2 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

======================================  ==============  ==============
Router violations                       first route     second route
======================================  ==============  ==============
M4 spacing to the banks' metal          313             0
M6 shorts at the banks' north pins      0               289
Other M6 faults at those pins           0               about 40
V6 cut spacing, VSS over bank 3         48              48
M2 and M4 end-of-line in the strip      23              23
Total                                   about 600       433
======================================  ==============  ==============

The 330 faults at the north edge sit on the rf_ pins in the west 9 um of every bank (for example
``rf_spill_data[83]`` at x = 9.7 um in the bank). Those M5 pins lie inside an M5 obstruction that runs along
the bank's whole north edge, and under an M6 obstruction from x = 5.9 to 14.7 um, so the router can reach
them neither in M5 nor by a via from M6. The bank's abstract must leave M6 clear over its north pins (or move
those pins) before the top can route clean. Clearing the top's own M5 straps over the pins did not change the
count. The V6 faults come from the M6 to M7 vias where a top M7 strap crosses the west edge of bank 3.

Timing after the repair on global routes, with both corners loaded:

=============================  ===============
Figure                         global route
=============================  ===============
Setup, SS                      -167.7 ps
TNS, SS                        -24.1 ns
Hold, FF                       +8.9 ps
Global route overflow          0, then 1
Cells (with port buffers)      56,090
Cell area                      6,645 um2
=============================  ===============

The setup misses are the long paths across the row that the RTL sets, listed with proposed fixes in the
report of this run. Extracted timing is in the sign-off record of the same layout.
