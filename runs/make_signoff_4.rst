make_signoff_4: bank route 9 and top route 18, both steppings, from a clean worktree
====================================================================================

``make signoff SIGNOFF_THREADS=8 TOOL_THREADS=8 SIGNOFF_RECORD="bank top bank_b0 top_b0"`` ran in a clean worktree
of 206329f inside the project's folder, so that the lock was compared, with an empty build folder, from 06:21 UTC.
Every configuration had new layouts, so each run wrote its figures to ``runs/signoff.csv`` (``--record``); those
rows are committed with this record.

=====================  =============  ===========================================================================
Part                   Time (UTC)     Verdict
=====================  =============  ===========================================================================
bank build             06:21 - 06:23  synthesis to GDS and views
bank sign-off          06:23 - 06:47  SIGNOFF PASS, 28 checks, lock compared
top build              06:47 - 06:56  floorplan to GDS, the bank's planning and final views
top sign-off           06:56 - 07:52  SIGNOFF PASS, 29 checks, levels from the bank's run
A0 own checks          07:52 - 07:57  scan shift, four-state reset, flat timing, clock figures, targets 7 of 7
bank B0 round          07:57 - 07:57  nothing to mend: 0 cells added or resized
bank B0 sign-off       07:57 - 08:17  SIGNOFF FAIL, 28 checks passed, frozen stopped (see below)
top B0 round           08:17 - 08:21  3 cells added, 622 resized, 325 nets routed again
top B0 sign-off        08:21 - 08:35  stopped by hand after the disk filled at about 08:28
B0 own checks          08:35 - 08:37  bank 3 of 3; top 3 of 4; flat timing of B0 5 of 6
=====================  =============  ===========================================================================

Each level rebuilt its trial build file for file: the route stages' DEFs equal route 8's and route 17's, and the
bank's planning views are the same files, so the top's placement, trees and routing are route 17's.

A0 sign-off
-----------

=================================  =====================  =====================  ======================
Figure                             Bank route 9           Top route 18           route 8 / route 17
=================================  =====================  =====================  ======================
setup WNS, SS                      +53.6 ps               +2.4 ps                +53.6 / +2.4 ps
hold WNS                           +8.8 ps (FF)           +8.2 ps (shift, FF)    +8.8 / +8.2 ps
port nets under 10 ps of hold      0 of 1,652             0 of 9,331             0 / 8 of 9,331
worst slew, SS                     75.8 ps, a clock pin   103.0 ps               81.2 / 103.0 ps
static drop, VDD / VSS             0.34 / 0.32 %          1.15 / 1.11 %          the same
power                              53.38 mW               440.82 mW              53.38 / 440.80 mW
placed cells                       71,208                 54,627                 71,200 / 54,551
router faults, DRC                 0, 0                   0, 0                   0, 0
=================================  =====================  =====================  ======================

In the top run the kernel again stopped the equivalence proof of the mutant survivors for memory, at 07:05 ("survivors
were not tried for equivalence"); the mutants check passed at 28 of 30 and 20 of 20. The bank's worst drop lies at the
header SRAMs inside the band (``u_header.g_sram[0]``, 2.4 mV of the 6.3 mV share).

A0 own checks
-------------

- Scan shift: 16 of 16 bank chains (768 to 772 flops) and 133 of 133 top chains (85 to 876 flops) shift their
  pattern. Four-state reset: no unknown output at either level.
- Flat timing: 6 of 6 sessions meet setup and hold; setup +5.8 ps at SS, hold +8.9 ps at FF, both in func.
- Clock figures: no clock pin over 80 ps; worst 75.8 ps at SS, 63.6 ps at TT, 58.7 ps at FF
  (``u_bank0/clkbuf_leaf_4__12996_/A``), aclk 71.8 ps; register clock pins at TT at most 35.9 ps.
- Targets, 7 of 7::

      slvt_share        0.0 % of all cells SLVT (bank 0 of 71208, top 0 of 54627), limit 32 %
      hold_buffer_area  6.79 % of the cell area in hold buffers (bank 6.96 % in 8636, top 4.67 % in 3730), limit 8 %
      partition_utilization  51.9 % of a 32709 um2 core, target 50 % within 3 points
      partition_channel channels of 10.10 to 10.10 um (widest between u_bank6 and u_bank7), limit 12 um
      m6_band_tracks    1912 free M6 tracks in the 133.38 um band (settings 133.38 um), 1912 on the top's grid
                        under its blockage at 133.38 um (u_bank0), against a third of 5324 (1775); 0 signal wires
                        or vias in the band
      ir_drop_sum       VDD 1.50 % (bank 0.34, top 1.15); VSS 1.44 % (bank 0.32, top 1.11), limit 3 % per rail
      sram_port_nets    0 nets: bank sram 0 of 700; bank port 0 of 1652; top port 0 of 9331

Clock insertion and skew by domain at SS, from the clk and aclk pins (clock figures)::

    SS  clk   top       3506 registers  595.2  600.1  615.2 ps (min, mean, max), skew 20.0 ps
    SS  clk   u_bank0  12348 registers  580.6  603.9  626.0 ps, skew 45.3 ps (each bank 45.3 ps)
    SS  clk   all     102290 registers  571.8  600.4  627.6 ps, skew 55.8 ps
    SS  aclk  top         87 registers  572.5  578.8  585.6 ps, skew 13.1 ps

B0 stepping
-----------

Bank. Route 9 already meets B0: the round found no hold endpoint under 10 ps of uncertainty by its own timer and no
pin over 80 ps, changed nothing, and wrote the A0 layout again, the same file content. The sign-off of bank_b0 passed
28 checks (setup +53.6 ps, hold +3.8 ps at FF with 10 ps of uncertainty, worst slew 75.8 ps at a clock pin) and
stopped in frozen::

    error run: frozen.start is the final layout itself

The check cannot judge an ECO that changed nothing. signoff/pending now lists the item as a ``tool:`` row, and the
own ECO checks stand in: 0 of 71,208 cells added or resized, 0 of 75,211 moved, hold buffers 6.96 % as at A0. A run
of the frozen item alone with the row in place reads it as open.

Top. The round on route 18 (own figures)::

    eco: A0 layout, SS setup 2.4 ps hold 31.1 ps, FF setup 236.1 ps hold 7.0 ps, 474 pins over their slew limits
    eco: after upsizing, SS setup 2.4 ps hold 31.1 ps, FF setup 236.1 ps hold 7.0 ps, 74 pins over their slew limits
    eco: after the setup repair, SS setup 19.6 ps hold 31.1 ps, FF setup 236.1 ps hold 7.0 ps, 72 pins over their slew limits
    eco: wires of 325 nets taken out, 319 of them bounded in length
    eco: after the round, SS setup -25.1 ps hold 32.4 ps, FF setup 234.0 ps hold 9.0 ps, 405 pins over their slew limits

On route 16 the same round ended at -0.9 ps and 315 pins by its own timer, and sign-off then read +6.3 ps and 99 pins.
Budget 3 added and 622 resized of 54,627 cells (1.14 %), largest move 1.998 um, hold buffers 4.67 %.

The top's B0 sign-off began at 08:21. Its slack, electrical and frozen checks finished in the first six minutes:

    FAIL  slack        setup/func/SS: -0.009977 ns, u_l1_arbiter.rsp_data_q[28]$_DFF_P_/QN to u_bank0/l1_rsp_data[28];
                       2 of 13670 endpoints miss
    OPEN  electrical   slew/func/SS: 170 pins over; worst load_slew40905/A 0.1908 ns, u_bank2/l1_rsp_data[28] 0.1832 ns
                       slew/func/TT: 16 pins over; slew/func/FF: 6 pins over
    PASS  frozen       6 of 6 items passed

Hold met. At about 08:28 the disk filled, since the build folders of earlier runs were still on the machine: the
drc, sdc, exceptions, clocks and constrained checks stopped on write errors, and the run was stopped by hand at
08:35. The build folders of make_signoff_2 and of the trials were removed, and the B0 own checks ran on. No whole
top_b0 run has been made on route 18, so ``runs/signoff.csv`` keeps the top_b0 rows of route 16.

B0 own checks:

- Bank: 3 of 3 (budget 0.00 %, largest move 0 um, hold buffers 6.96 %).
- Top: budget 1.14 %, moves 1.998 um and hold buffers 4.67 % pass; transition fails, 163 of 2,150,595 pins over
  80 ps at SS or FF, worst 189.49 ps at ``load_slew40905/A``.
- Flat timing at 10 ps of hold uncertainty: 5 of 6 sessions; func at SS misses setup by 4.4 ps
  (``u_l1_arbiter.rsp_data_q[28]`` to ``u_bank0/u_l1_queue.g_return[0].half[28]``), hold +3.9 ps at FF.

So the B0 top is worse than on route 16. ``load_slew40905/A`` and ``u_bank2/l1_rsp_data[28]`` lie on one net,
``net30219``, which the broadcast bit 28 reaches bank 2 by: the round took its wires out and routed it again, and by
the DEFs of route 18 and of the round it grew from 79.9 um to 143.2 um. It is a signal net, so the round set it a bound
of 100.9 um (1.2 times its length plus 5 um, the settings in ``flow/top/eco_b0.tcl``), which the router did not
hold. The setup misses of the
top and of flat timing lie on the same bit. signoff/pending carries the items with their figures.

Hand-off. ``make handoff-a0`` built the 24 A0 views of route 9 and route 18 (handoff_a0_2). The B0 hand-off was not
built, since no whole top_b0 run exported its netlist and SPEF on route 18.
