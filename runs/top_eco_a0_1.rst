Top ECO A0 1: long clock wires widened on the routed top (not taken)
====================================================================

Sign-off's slack and electrical checks of route 10 (top_signoff_5) left four clock pins over the 110 ps limit, the
inputs of leaf buffers on the trunks to the far banks::

    fail slew/func/SS: 4 pins over; worst clkbuf_leaf_3_clk/A 0.1153 ns (at most 0.11), clkbuf_3_0_0_clk/A 0.1153 ns (at most 0.11)

An ECO stage on route 10's routed database gave the 10 clock nets that span more than 80 um a rule of double width
and spacing, took out their wires and routed them again, incrementally, with no cell moved. The router closed with 0
violations, but the timing on the layout tool's extraction moved against the repair that had closed it::

    eco: 10 clock nets over 80 um widened and routed again
    eco: setup -13.8 ps, hold 10.7 ps, 5 slew violations

=========================  =============  ==============
Figure (tool extraction)   route 10       after the ECO
=========================  =============  ==============
Setup at SS                +7.0 ps        -13.8 ps
Hold                       +11.1 ps       +10.7 ps
Slew violations            0              5
=========================  =============  ==============

The widened trunks bring the far banks' clocks earlier, and the paths from the strip into those banks lose what the
skew had given them. The stage was not taken, and the four clock pins stay open. Widening the trunks before the
routed repair, so that the repair sees them, was tried in top route 9 on another bank and is not yet tried on
route 4's.
