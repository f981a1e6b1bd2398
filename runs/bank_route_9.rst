Bank route 9: every net under 76 ps on the routed wires
=======================================================

make_signoff_3 found one SRAM input net of bank route 8 over the specification's 80 ps for SRAM inputs and port
nets: ``net16729``, the address net of a data SRAM that also feeds ``rebuffer16727``, read 81.1 ps at
``rebuffer16727/A`` by the sign-off parasitics. The flow's own extraction read 82.1 ps there. The bank flow aims
at 80 ps only at global route, by its wire estimate (110 ps less ``repair_slew_margin`` of 28 %), and its routed
repair reads the SDC's 110 ps.

Route 9 (commit 206329f) adds a step to the clock pin stage, on the routed wires and before fill: every net of the
bank gets an aim of 76 ps in that session alone (``routed_slew_aim``), and a routed repair of slew and setup, with
no hold repair, mends the pins over it (``repair_routed_slews``, a hook in ``tools/``). The stage runs after the
planning views are taken, so those stay the same files and the top's placement and routing are route 17's.

Pins over each aim on route 8's final layout, by the flow's extraction at SS: 1 over 80 ps, 8 over 78 ps, 29 over
76 ps, 41 over 74 ps. The step's log in the trial build, the same in make_signoff_4::

    routed slews: 29 pins over the aim of 76 ps
    routed slews: after the repair 0 pins over the aim, setup 47.8 ps, hold 11.4 ps, 0 router markers

It resized 5 cells and inserted 8 buffers; the cell area went from 9,838.4 to 9,838.9 um2. A first form used the
flow's routed repair with hold repair on: it padded every narrow hold endpoint and inserted 1,331 hold buffers for
the same 10 slew violations, so the hold repair is left out.

The planning views and the route stage's DEF are the same files as route 8's (MD5 of the abstract
``5d6897100281...``). The sign-off run of route 9 is in make_signoff_4.
