Top route 12: the A0 top with the drawn abstract, a bounded clock tree and routing from M2
=========================================================================================

Route 10 left three faults that its layout could not lose by an ECO (top_signoff_5, top_signoff_6): 2,656 M5
end-of-line markers at the banks' north pins, four clock pins at 115.3 ps against the 110 ps limit, and the router's
M1 stubs that broke V0.M1.AUX.3 on route 5. Route 12 takes the three fixes into one run, on the bank's route 4,
unchanged (bank_signoff_6 stands):

- the bank abstract with the north strip's metal as drawn (bank_abstract_2);
- the top's clock tree built with at most 90 um from a tree cell to each of its loads (``clock_longest_wire``);
- detailed routing from M2, as in the bank, so that no signal wire lies on M1;
- the routed repair with rounds for any gain (``repair_routed_thorough``).

The make flow of 578dfbb, in the shared build at 4 threads, rebuilt the top from floorplan to GDS in 14 minutes.
Its routed DEF equals that of the scratch run that chose the settings (MD5 ``2fdde00fbc74f3442294f4dbd3cb63d1``).

Why the clock bound
-------------------

Route 10's trunk to banks 0 to 3 was one net of 307 um with five loads on a BUFx12f; its far end saw 115 ps at
SS. The builder's bound counts from a cell to each load, not along the net: at 150 um the same net stayed, 305 um
long on a BUFx16f, and its far end saw 120.7 ps (trial r12b) and 117.5 ps (trial r12d, below). At 90 um the top
level of the tree has no net of over about 95 um in half-perimeter, and two or three loads a net. The tree is
deeper, and the mean clk arrival at SS rose from 564.9 ps to 599.1 ps.

Each bank's clk pin after the tree stage, against the strip's mean less the bank's insertion (277.1 ps at SS)::

    cts: u_bank0 clk at 284.1 ps after 2 delay buffers, aim 277.1 ps
    cts: u_bank2 clk at 267.2 ps after 1 delay buffers, aim 277.1 ps
    cts: u_bank7 clk at 280.5 ps after 2 delay buffers, aim 277.1 ps

Stages
------

==========================  ===========  ===========  ==============  ===========
Stage (layout tool)          setup, SS    hold, FF     slew misses     cells
==========================  ===========  ===========  ==============  ===========
placement                    +86.8 ps     +26.2 ps     0               46,150
clock tree                   +0.2 ps      +10.3 ps     0               49,114
global route                 -211.6 ps    +12.6 ps     33              59,749
first detailed route         -148.7 ps    +11.0 ps     2 pins          
repair round 1               -46.0 ps     +11.2 ps     2 pins
repair round 2               +14.2 ps     +11.2 ps     0
==========================  ===========  ===========  ==============  ===========

Global route wire: 1,268,915 um; the tightest gcell is at 118 % near the L1 pins (384.2, 16.0) um. The final
detailed route left 0 violations. The worst global-route path was the L1 request gather from bank 0 to the west
4:1 stage of the arbiter (12 repeaters), which the routed repair closed.

With the default rounds the routed repair stopped at once, since -148.7 ps is over a tenth of the period
(RCX-0970); with rounds for any gain it closed in two rounds.

Sign-off's slack and electrical checks on this DEF (scratch checkout, 3 threads, 528 s)::

    PASS  slack        36 of 36 items passed, 529 s
    FAIL  electrical   13 of 14 items passed, 528 s
    slack setup/func/SS pass 0.010526 ns (at least 0), u_bank7/seq_fill_ready to u_sequencer.u_broadcast.fill_valid[7]$_DFF_P_/D
    slack hold/func/FF pass 0.010412 ns (at least 0), rf_spill_data[2898] to u_bank5/rf_spill_data[338]
    slew/func/SS pass 0 pins over; worst load_slew38478/A 0.09787 ns (at most 0.11)
    pending/slew/* fail nothing fails under the pending row top:electrical:slew/*: remove the row

The only electrical failure was the stale pending row, which bcf371c removes. The whole sign-off run of this
layout is top_signoff_7.

Trials not taken
----------------

Each trial was a clone of main with the changes named, built by make from floorplan on route 4's bank at 4
threads, and stopped where it stopped.

======  ===========================================  =================================================================
Trial   Changes                                      Result
======  ===========================================  =================================================================
r12b    old abstract, clock bound 150 um             routed, tool +0.7 ps; sign-off setup -6.4 ps (8 endpoints),
                                                     clkbuf_leaf_0_clk/A 120.7 ps at SS
r12a    first drawn abstract (pins with their        floorplan stopped (MPL-0005), then placement -1087.2 ps and
        own metal), no bound                         global route overflow at bank 0 (GRT-0116)
r12a    drawn abstract, no bound, from M2            global route overflow (GRT-0116, 155 % near (833.3, 161.9) um)
r12d    drawn abstract, bound 150 um, from M2        routed, tool +4.3 ps; sign-off setup -4.5 ps at
                                                     u_bank7/cfg_free_granules[8] to axi_rdata[8], 6 clock pins at
                                                     117.5 ps
r12f    as route 12 with a bound of 60 um            routed repair with any gain stuck at -38.4 ps after 5 rounds
r12g    as route 12 with a bound of 120 um           stopped in detailed route to free the machine for sign-off
======  ===========================================  =================================================================

The trials at 150 um show that the bound alone does not split a long net whose loads each lie within it of the
driver. The trial without a bound overflowed where route 10 had not: the top's global route on this floorplan
stays close to its capacity, and small changes in the tree move it across.
