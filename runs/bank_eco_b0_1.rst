Bank B0 ECO 1: transition repair on route 4
===========================================

The B0 stepping raises the hold uncertainty to 10 ps and lowers the data transition limit to 80 ps. Before any
change, ``make dry-run-b0`` timed the A0 layouts as they were signed off (the bank's route 4, the top's route 5)
with the B0 constraints and the sign-off parasitics of SS and FF. A fix site is the instance at a hold endpoint
under the margin, or the driver of a data net over 80 ps, and its room is the free sites (fill counted as free)
within 2 um of it.

=====  =====  ===============  ===============  ==========  ==========  ===============================
Level  Mode   Hold ends under  Worst hold, SS   Data nets   Clock pins  Fix sites, free sites within
              the margin       and FF           over 80 ps  over 80 ps  2 um (least, median)
=====  =====  ===============  ===============  ==========  ==========  ===============================
bank   func   0 and 0          +28.9, +5.2 ps   1           6           1 (493, 493)
bank   shift  0 and 0          +28.9, +5.2 ps   1           6           1 (493, 493)
top    func   0 and 0          +36.7, +6.1 ps   363         8           356 (0, 259), 27 without a
                                                                        gap for a BUFx2
top    shift  0 and 0          +36.7, +0.5 ps   363         8           as in func
=====  =====  ===============  ===============  ==========  ==========  ===============================

The A0 flow had already repaired the SRAM inputs and port nets to 80 ps and a 10 ps hold margin, so the bank
needs no hold buffer at all and has one slow data net, driven by ``u_fill.expand_data[44]``. The six clock pins
are the outputs of the SRAM clock buffers ``sram_clock_pin_0`` to ``_5`` at 82.1 to 83.1 ps, which the frozen
tree keeps. The top's slow nets are the subject of top_eco_b0_1.

Round 1
-------

``make eco-bank`` ran ``flow/bank/eco_b0.tcl`` on a copy of ``build/bank/final/spc_bank.odb`` with the
parasitics of bank_signoff_5, in 2 minutes with views, abstract and GDS. The drivers of slow nets are upsized
first, each to the smallest equivalent cell that brings its net under 76 ps, and the slew repair takes the rest.
Here one buffer took a larger cell and one its LVT twin, which keeps its wires, the slew repair resized one
buffer down to unload its input and added two buffers, and seven nets were routed again with no violation::

    eco: A0 layout, SS setup 62.6 ps hold 28.9 ps, FF setup 250.1 ps hold 5.2 ps, 5 pins over their slew limits
    eco: 3 drivers upsized
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco: wires of 7 nets taken out
    eco: after the round, SS setup 55.4 ps hold 28.0 ps, FF setup 247.5 ps hold 7.0 ps, 0 pins over their slew limits

``signoff run signoff/bank_b0.toml --only slack,electrical,frozen`` then timed the result with its own
extraction, under the heavy-run lock, in 10 minutes::

    PASS  frozen       6 of 6 items passed, 254 s
    FAIL  electrical   11 of 13 items passed, 607 s
            fail slew/func/SS: 6 pins over; worst sram_clock_pin_4/Y 0.08313 ns (at most 0.08), sram_clock_pin_5/Y 0.0828 ns (at most 0.08)
            fail slew/shift/SS: 6 pins over; worst sram_clock_pin_4/Y 0.08313 ns (at most 0.08), sram_clock_pin_5/Y 0.0828 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 609 s
    figures: period_ns=1.111 setup_slack_ns=0.053273 hold_slack_ns=0.005119

==============================  ===================  ===================
Figure                          A0 (route 4)         B0 round 1
==============================  ===================  ===================
Hold slack at FF, B0 margin     +5.2 ps              +5.1 ps
Setup slack at SS               +54.0 ps             +53.3 ps
Data pins over 80 ps            5                    0
Clock pins over 80 ps           6                    6
Cells added, resized            none                 2, 3 (0.01 %)
Cells moved, nets rerouted      none                 0, 16
Router violations               0                    0
==============================  ===================  ===================

Both columns are the command's figures with the B0 constraints, the A0 one from the dry run on the parasitics of
bank_signoff_5. The budget counts against the 71,172 placed logic cells of route 4 (taps and fill left out), of
which 4 % is 2,846. Hold meets the 10 ps margin in both modes at every corner, and the frozen check finds no
change to the clock tree, pins, ports or logic.

The electrical check fails only on the six SRAM clock buffers. ``set_max_transition -data_path 80`` still holds
them to 80 ps, because the command's timer counts a pin of a propagated tree as data. Sized up from BUFx4f to
BUFx6f in a scratch session on the A0 parasitics, they drive 57.2 to 58.2 ps with setup and hold unchanged, but
that is a change to the frozen tree, which needs its own exception in ``[frozen]`` or a pending row.

The results are in ``build/bank_b0/final``: ``spc_bank.def``, ``.odb``, ``.v``, ``.gds``, the views
``spc_bank_{slow,typical,fast}.lib`` and ``spc_bank.lef``, ``changes.txt`` (kind, instance, cell before and
after, one a line) and ``figures.txt``.

The project's ECO checks pass on it (``make eco-checks-bank``)::

    2 added and 3 resized of 71172 A0 logic cells, 0.01 % (0 removed), limit 4 %
    0 of 75175 cells moved, largest 0.000 um, limit 2 um
    6.94 % of 9836 um2 in 8580 hold buffers (682.3 um2), against 6.94 % in 8580 at A0, limit 10 %

``signoff run signoff/bank_b0.toml --only sdc,exceptions,constrained`` passed 22, 3 and 19 items on the first
version of this round (12 buffers added, 14 cells resized), with no tighter limit left unbound.

Not run
-------

No whole sign-off of the B0 bank was run, so equivalence, the structure checks, DRC, LVS and the drop are
unchecked, and flat timing with the B0 top was not run. The sdc check was not given a B0 SDC with the A0 hold
uncertainty, so whether it holds the SDC to 10 ps rather than 5 ps was not seen.
