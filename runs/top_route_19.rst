Top route 19: the top on bank route 10
======================================

Route 19 is the top placed and routed again on the planning views of bank route 10, the bank of the mended fill
ready, by the make flow at commit f884d61. The top's own RTL, constraints and floorplan rules are route 18's. Each
new bank view gives the top's timing-driven placement another start, so route 19 shares nothing with route 18 past
the floorplan.

Runs on the way
---------------

=========================================  ==========================================================================
Bank views                                 Top
=========================================  ==========================================================================
mended RTL, flow of route 9                second global route stopped: 655 % near (85.5, 369.4) um, in the north
                                           gap above bank 0, after 5,248 hold buffers on ``rf_`` paths
with the ``rf_`` hold padding (170be01)    global route passed (the bank's clock pin stage then stopped, see bank
                                           route 10)
with BUFx6f SRAM pin buffers (6c142f6)     global route passed; the bank failed its outline goal, and the top's row
                                           was 885.888 um wide
outline at RTL freeze (bff6c1d)            detailed route: 8 markers, one at each bank, an M3 wire onto
                                           ``l1_rsp_data[43]`` 3 nm into the abstract's grown metal; the clock pin
                                           stage stopped on them
drawn south strip (80135e5)                detailed route: 6 Cut Short markers on V2 at south pins
windows at the south pins (6232d2c)        detailed route did not converge: 7,453 markers after two rounds, in the
                                           strip
coarse abstract again, slivers left to     route 19, below
sign-off DRC (f884d61)
=========================================  ==========================================================================

The global route passed in all five runs with the padding, and its figures moved with each placement: setup -120.2
to -178.3 ps on the global routes, against -206.1 ps for route 18's flow rebuilt from 523b1d9, which went on to
sign off. The detailed route is where the runs parted. The abstracts that freed the south pins are more exact than
the coarse one, but each changed the placement, and neither of their two routes closed. Route 19 keeps the coarse
abstract, and its clock pin and closure stages leave the 8 slivers against the bank's grown metal to the sign-off
DRC of the merged GDS.

Route 19
--------

Flow timer, SS and FF::

    droute: after the repair setup 0.5 ps, hold 10.2 ps, 0 slew violations
    clock pins: 0 clock nets with a pin over 78 ps at SS
    closure: with 60 ps of output margin setup -59.1 ps, with 60 ps of output hold margin hold -16.4 ps
    closure: after the repair setup 0.1 ps, hold 15.1 ps, 0 slew violations
    closure: left to sign-off DRC: Metal Spacing, net:net37378 inst:u_bank0, bbox = (65.9850, 30.2400) - (65.9880, 30.2780) on Layer M3
    closure: 0 router markers left
    closure: against the budgets setup -0.3 ps, hold 15.1 ps, 0 slew violations

The closure stage lists one such sliver at each bank. Sign-off found setup -9.2 ps at SS on 18 endpoints, the worst
from ``u_bank0/l1_req_data[52]`` to the arbiter's first stage, and was stopped in its DRC check before it could
judge the slivers (make_signoff_6). The routed top is drawn in doc/images/top_routed.png.

Not done: a repair of the 18 setup endpoints by an ECO stage on the routed top, a judgement of the slivers, and a
placement of the top that is less sensitive to the partition's views.
