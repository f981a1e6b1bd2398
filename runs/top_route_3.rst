Top route with repair on extracted wires
========================================

After top_route_1 the route stage gained a repair on extracted wires with routing in each round, the clock
tree stage a hold repair in the shift mode, and the grid lost its M6 straps in the channels between the
banks. Those straps ended on the banks' supply pins, and their via arrays to M7 overlapped the bank grid's
own vias there, which gave the 48 cut spacing faults on V6. No row stands in a channel, so the straps and
their vias are cleared after the grid is built, and the grid check still finds both nets whole.

A first try marked the scan port buffers untouchable so that the repairs would keep them. The buffer at the
last flop of a chain then drove the long wire to its port alone (247 ps at ``scan_out[132]``), and the setup
repair on global routes took itself back because it cost hold slack::

    [INFO RSZ-9930] The repair is taken back (WNS -148.280, TNS -40546.9, area +15.0%): it cost hold slack.

Global routing then ended at -651 ps. The scan port buffers now stand at their ports and the repairs keep
every port buffer by an option, and the repair went through again.

==============================  ===============  ===============
Figure                          top_route_1      top_route_3
==============================  ===============  ===============
Setup after the tree, SS        +1.9 ps          +4.1 ps
Hold after the tree, FF         +10.2 ps         +2.2 ps
Hold in shift after repair      not repaired     +10.9 ps
Setup on global routes, SS      -167.7 ps        -157.4 ps
TNS on global routes            -24.1 ns         -24.5 ns
Setup after routed repair       not run          -24.1 ps
Hold after routed repair        not run          +10.7 ps
Slew misses after routing       20 (sign-off)    0
Router violations               433              336
Cells                           56,090           59,015
==============================  ===============  ===============

Of the 336 router violations, 331 are on M6 at the banks' north pins in the west 9 um of each bank, which
the bank's abstract leaves unreachable (see top_route_1). The other five are two M4 spacing faults, two M3
shorts and one M7 short. The routed-repair figures are the router's own extraction; the sign-off figures of
this layout are in its sign-off record.
