Bank route 1: first routed bank
===============================

Route 1 was the first bank taken through the clock tree, global and detailed routing, fill and extraction
with the flow of commit ab67b29. It was built from the working tree, whose ``spc_issue.sv`` then held a spare
spill place that was not committed yet. The router left no marker, global routing no overflow, and the flow's
own extracted timing met hold at both corners (+14.2 ps at FF). The sign-off run of slack, electrical and
clocks (``runs/excerpts/bank_route_1.txt``) failed on two items::

    fail setup/func/SS: -0.074785 ns (at least 0), seq_fill_wave[1] to u_issue.spill_ready_q$_SDFF_PP0_/D
    fail port_buffers: 1 ports meet logic with no buffer or pad between: l1_req_ready

The setup miss is a path of the RTL. The fill request's wave and index pass about 450 ps of logic before the
registered spill ready, against 476 ps that the bank has for a south input after the top's 600 ps and the
uncertainty. The entry compare against the spare place made it longer. The fix is a spill ready made from
registered state only. The spare place as committed later (068990b) meets timing on this path, and route 2
was built from that commit's RTL alone.

The port buffer miss came from setup repair, which had taken out the buffer that synthesis put behind
``l1_req_ready``. The clock tree stage now puts a buffer on every port that does not drive a single buffer
(1,208 ports) and sets ``-keep_port_buffers`` so that later repairs keep them.

============================  ================  ================
Figure                        route 1           route 2
============================  ================  ================
RTL                           working tree      068990b
Worst setup slack, flow       -78.6 ps          +39.4 ps
Worst hold slack, flow (FF)   +14.2 ps          +13.7 ps
Router markers                0                 0
Global route overflow         0                 0
Cell area                     9,343 um2         9,713 um2
============================  ================  ================

The clocks check of route 1 was stopped unfinished when route 2 replaced the layout, so it was not judged.
