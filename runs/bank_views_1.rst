Bank views 1: what the timing views carry
=========================================

The top's L1 response to bank 7 missed setup by 5.0 ps (top_signoff_4), so the bank's slow view was checked
for a second derate, and the views' constraints for what they should keep. Each view below was written from
the final layout of route 4 at SS alone, with the flow's views script, from three constraint files.

====================================  ===========================  =====================  ========================
Pin and arc (first table entry, ps)   A0 views, no driving cells   no derate, no          driving cell kept on
                                                                   uncertainty            data ports
====================================  ===========================  =====================  ========================
l1_rsp_data[167], setup rise          221.88                       199.84                 221.88
l1_rsp_data[167], hold rise           -132.60                      -153.71                -132.60
l1_req_valid, clock to output rise    524.44                       524.44                 524.44
====================================  ===========================  =====================  ========================

The setup and hold arcs carry the 5 % derate of the paths inside the bank once (22 ps), as flat timing would.
The clock-to-output arcs carry none, and the top derates them as cell delays, once. Timing checks of a macro
are not derated by the top's ``-cell_delay`` derate, so no arc is derated twice, and the views stay derated
as they are. The clock uncertainty does not enter the views. The driving cell on the data ports changes no
arc, so the views' constraints now keep it there and leave only the clock port without one, as the reason
for leaving it out applies to the clock alone (efcc9e4).

Each view now also gives the mean clock arrival at the bank's registers, which the top balances each bank's
clk pin against in place of the middle of the view's earliest and latest clock tree path:

======  =========================  ================================  ==========
Corner  mean register arrival      middle of the clock tree paths    difference
======  =========================  ================================  ==========
SS      319.4 ps                   322.2 ps (277.8 to 366.5)         -2.7 ps
TT      240.9 ps                   243.0 ps (210.6 to 275.5)         -2.1 ps
FF      196.4 ps                   198.3 ps (172.4 to 224.2)         -1.9 ps
======  =========================  ================================  ==========

The difference is small, so it does not explain the 17.1 ps by which flat timing missed on input paths
(flat_timing_1).
