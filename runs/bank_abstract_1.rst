Bank abstract 1: fine obstructions at the north pins
====================================================

The bank's abstract is now written twice by the abstract rule, with shapes grown by the default ten spacings and
by one spacing, and joined. Inside the 2.16 um north pin strip (``north_pin_strip``) the M3 and M5
obstructions come from the fine abstract, so that every ``rf_`` pin has an opening on its own layer. Everywhere
else, and on every other layer, the default growth stays. The bank's layout, GDS and timing views are those of
route 4, unchanged, and the abstract is 1.8 MB. The top was built again from synthesis with this abstract, on
the flow of 0145bc5. It routed with no fault and closed setup after the repair on extracted wires.

Cause of the setup loss in top_route_6
--------------------------------------

The abstract grown by one spacing did not cost the slack by itself. Global routing of one and the same placed
database (the tree stage of top_route_6), without repair, gave nearly the same result with either abstract. The
global router saw exactly the same M6 capacity, so the band's buses had no reason to detour, and the top's guides
inside the bank outlines on M2 to M5 rose by only 11 mm out of 1,266 mm.

=============================================  ================  ================
Global route of the top_route_6 tree database  Ten spacings      One spacing
=============================================  ================  ================
Setup, SS, before repair                       -458.7 ps         -471.3 ps
Total negative slack                           -119.3 ns         -118.2 ns
M6 resource of the global router               3,958,524         3,958,524
Guides inside the banks on M2 to M5            18.9 mm           29.9 mm
=============================================  ================  ================

The detailed route of top_route_6 was repeated from its kept global-route database and gave -138.8 ps and 6
faults, against the recorded -139.8 ps and 5. Its wires inside the bank outlines on M3 to M5 add up to 4.2 mm
(0.4 mm in top_route_5 and in this run), but no net has more than 19 um of them. They are approaches to the pins
along the bank edges, not routes through the partitions. The worst path is the L1 request gather from bank 7 to
the east 4:1 stage of the arbiter, which runs in the strip and along the banks' south edge in both runs. The
figures below come from the first detailed route of each run, repeated with one script.

==========================================================  ===================  ===================
u_bank7/l1_req_data[73] to g_half[1].u_half.main_q[73]      top_route_6          This run
==========================================================  ===================  ===================
Slack at the first extraction after detailed routing, SS    -138.8 ps            +49.2 ps
Nets on the path                                            16                   10
Routed length                                               568 um               423 um
Length on M3, M4 and M5                                     404 um               183 um
==========================================================  ===================  ===================

The difference lies in the placement that the abstract led to and in the repairs on it. The east 4:1 stage
of top_route_6 stands at a mean x of 524.8 um, against 542.4 um in top_route_5 and 533.2 um here, further from
bank 7. Its tree stage met 3,370 hold misses (335 here) and added 5,026 hold buffers, 3,965 of them on ``rf_``
inputs in the north gap. It reached global route at -218.9 ps with 59,618 cells. After the first detailed route, the
repair on extracted wires made no setup round at all, since it took a miss of 12.6 % of the period to be too
large to repair::

    [INFO RCX-0910] Routed: setup slack -139.812, total -16014.489, hold slack 9.188, pins at or over limits 10.
    [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay. -all_gains makes rounds for any gain.

This run came to the same repair at -77.1 ps, and its two rounds resized 265 cells and added 2 buffers::

    [INFO RCX-0910] Routed: setup slack -77.110, total -2352.639, hold slack 11.070, pins at or over limits 19.
    [INFO RCX-0911] Round 2 kept: setup slack 6.977, total 0.000, hold slack 11.084, pins at or over limits 0.

The -139.7 ps of top_route_6 is therefore the unrepaired miss of a weaker placement. The fine abstract was kept
to the north strip for two other reasons. Over the whole bank it is 30 times larger (51 MB), and it left 5
faults at the banks' south pins, where the default growth routes clean.

Results
-------

The router's report is empty after both detailed routes, and route.log has no DRT-9910 line. The sign-off
figures come from ``make timing-top`` (the sign-off command's slack, electrical and clocks checks) on the final
DEF. Its clocks check was stopped unfinished after 30 minutes, to free the machine for other runs.

===========================================  ================  ================  ================
Figure                                       top_route_5       top_route_6       This run
===========================================  ================  ================  ================
Abstract                                     ten spacings      one spacing       fine north strip
Setup after the tree, SS                     +22.5 ps          +11.9 ps          +5.9 ps
Setup on global routes, SS                   -191.5 ps         -218.9 ps         -132.2 ps
Total negative slack on global routes        -31.6 ns          -45.6 ns          -13.0 ns
Cells after global route                     57,036            59,618            55,349
Setup at the first routed extraction         not kept          -139.8 ps         -77.1 ps
Setup after routed repair                    +0.6 ps           -139.7 ps         +7.0 ps
Hold after routed repair                     +10.0 ps          +10.0 ps          +11.1 ps
Router faults                                176               5                 0
Sign-off setup, func, SS                     -5.0 ps           not run           +3.4 ps
Sign-off hold, worst corner                  +5.0 ps           not run           +12.4 ps
Pins over 110 ps at SS                       4 (135.4 ps)      not run           4 (115.3 ps)
===========================================  ================  ================  ================

The worst sign-off setup path now runs from bank 7 to the fill broadcast register
``u_sequencer.u_broadcast.fill_valid[1]``. The four slew misses are all inputs of clock buffers, the
worst ``clkbuf_leaf_3_clk/A`` at 115.3 ps. The sign-off slack check fails only on the
pending row for setup in the func mode, under which nothing fails any more.

Not checked
-----------

The top's GDS was not merged, and no whole sign-off run, DRC or LVS was made with this abstract. The clock
skew and slew figures of sign-off were not reached. The routing check of sign-off was not run, so the zero
faults are the router's own count. The global-route database and the first routed extraction of top_route_5
were not kept, so top_route_5 is compared by its final figures. The bank's layout is unchanged, so its
sign-off of route 4 stands.
