Top sign-off 7: the whole run of route 12
=========================================

The layout of top_route_12 (the drawn bank abstract, the clock tree bounded to 90 um between cells, routing from M2,
GDS merged with route 4's bank) was given to every check of the sign-off command in the shared build at bcf371c, with
``--record`` and 8 threads, in 1 hour 53 minutes (``runs/excerpts/top_signoff_7.txt``)::

    SIGNOFF FAIL top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check that the route 10 runs failed or left open now passes, and only DRC fails:

=============  ==========  =========================================================================
Check          Result      Figure or first item
=============  ==========  =========================================================================
slack          PASS        setup +10.5 ps at SS (``u_bank7/seq_fill_ready`` to the fill broadcast),
                           hold +8.9 ps
electrical     PASS        worst slew 97.9 ps at SS (``load_slew38478/A``), 0 pins over 110 ps
routing        PASS        0 rules violations, 0 shorts, 0 opens of 69,238 nets
clocks         PASS        port skew 3.9 ps (clk) and 4.2 ps (aclk) at SS, register clock slew 27.4 ps
                           at TT
ir             PASS        0.95 % on VDD and 0.90 % on VSS
lvs            PASS        0 shorts, 0 opens of 69,240 nets, 0 of 9,333 ports without their label
mutants        PASS        93.3 % (28 of 30), control 100 % (20 of 20)
gatesim        PASS        24 of 24
power          PASS        441.3 mW at TT in the workload, the eight banks' runs included
levels, goals  PASS        bank_signoff_6 says PASS; die 331,437 um2, 8 registers a cycle each way
drc            FAIL        5 markers of V4.S.1-2-3 (33 nm between V4 cuts) on 677 of 3,382 windows
=============  ==========  =========================================================================

The five DRC markers lie at y = 370.92 um, 60 nm inside the north edge of banks 0, 2 and 4, at the bank's local
x of 67.6 to 67.8 um. There the top's wires onto the M5 pins ``rf_fill_data[186]`` and ``[188]`` come down on M3 and
drop a VIA45 inside the pin at y = 340.716 um in the bank's frame, 48 nm from the bank's own VIA45 under the pin at
340.668 um. The drawn abstract of bank_abstract_2 carries the strip's M3 and M5 but no cut layer, and it leaves the
pin's own metal out under the pin, so the router saw neither cut. The old abstract's M5 obstruction over the pin's
own via had kept the router's vias off the pin. 8505a61 keeps the bank's V2 to V5 cuts of the strip in the abstract
as obstructions; the top built with it is top route 13.

The mutant proofs of the survivors did not run (yosys was killed for memory, exit -9), as in top_signoff_4; the two
survivors are those that no port can see, argued in tb/top/README.rst. The record check wrote the run's 16 figures
to runs/signoff.csv.
