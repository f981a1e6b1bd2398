make_signoff_3: bank route 8 and top route 17 from a clean worktree, stopped after the A0 own checks
=====================================================================================================

``make signoff SIGNOFF_THREADS=8 TOOL_THREADS=8 SIGNOFF_RECORD="bank top bank_b0 top_b0"`` ran in a clean worktree
of 55af6a3 inside the project's folder, with an empty build folder, from 04:22 UTC. Every configuration had new
layouts, so each run was to write its figures to ``runs/signoff.csv`` (``--record``). The run was stopped at
06:20, twelve minutes into the bank's B0 sign-off, once the A0 own checks had shown a miss that the A0 flow could
mend (make_signoff_4 runs the mended flow). Its rows in ``runs/signoff.csv`` were not kept.

=====================  =============  ===========================================================================
Part                   Time           Verdict
=====================  =============  ===========================================================================
bank build, sign-off   04:22 - 04:50  SIGNOFF PASS, 28 checks, lock compared
top build, sign-off    04:50 - 05:55  SIGNOFF PASS, 29 checks, levels from the bank's run
A0 own checks          05:55 - 06:05  scan shift, four-state reset, flat timing and clock figures pass; targets
                                      6 of 7
bank B0 round          06:05 - 06:07  1 driver upsized, 4 nets routed again
bank B0 sign-off       06:07 - 06:20  stopped
=====================  =============  ===========================================================================

Each level rebuilt the trial builds of bank route 8 and top route 17 file for file (final DEF MD5
``17e139e76112...`` and ``6c0d7328b91e...``).

Sign-off figures
----------------

=================================  =====================  =====================  ======================
Figure                             Bank route 8           Top route 17           route 7 / route 16
=================================  =====================  =====================  ======================
setup WNS, SS                      +53.6 ps               +2.4 ps                +53.9 / +2.3 ps
hold WNS, FF                       +8.8 ps                +8.2 ps                +10.1 / +9.2 ps
worst slew, SS                     81.2 ps                103.0 ps               80.6 / 99.2 ps
static drop, VDD / VSS             0.34 / 0.32 %          1.15 / 1.11 %          0.30 / 0.95 % (VDD)
power                              53.38 mW               440.80 mW              53.4 / 441.38 mW
router faults, DRC                 0, 0                   0, 0                   0, 0
=================================  =====================  =====================  ======================

The bank's worst drop lies at the header SRAMs in the band (``u_header.g_sram[0]``, 2.4 mV). In the top run the
kernel again stopped the equivalence proof of the mutant survivors for memory ("survivors were not tried for
equivalence"); the mutants check passed at 28 of 30 and 20 of 20.

A0 own checks
-------------

- Scan shift and four-state reset pass at both levels.
- Flat timing passes in 6 of 6 sessions: setup +5.8 ps at SS, hold +7.0 ps at FF.
- Clock figures pass: worst clock pin 75.8 ps at SS (``u_bank0/clkbuf_leaf_4__12996_/A``), aclk 71.8 ps.
- Targets, 6 of 7::

      m6_band_tracks  1912 free M6 tracks in the 133.38 um band (settings 133.38 um), 1912 on the top's grid under
                      its blockage at 133.38 um (u_bank0), against a third of 5324 (1775); 0 signal wires or vias in
                      the band; the layout that build/bank/signoff/report.json judged
      ir_drop_sum     VDD 1.50 % (bank 0.34, top 1.15); VSS 1.44 % (bank 0.32, top 1.11), limit 3 % per rail
      hold_buffer_area  6.78 % of the cell area in hold buffers (bank 6.96 % in 8636, top 4.57 % in 3654), limit 8 %
      sram_port_nets  9 nets: bank sram 1 of 700 (1 over 80 ps, 0 under 10 ps hold); bank port 0 of 1652;
                      top port 8 of 9331 (0 over 80 ps, 8 under 10 ps hold)

The band meets its target for the first time. The miss is new on these layouts:

- ``net16729``, the address net of a data SRAM that also feeds ``rebuffer16727``, read 81.1 ps at
  ``rebuffer16727/A``. The flow's own extraction read 82.1 ps there: the bank flow aims at 80 ps only by its wire
  estimate at global route, and its routed repair reads the SDC's 110 ps. 29 pins of the bank stood over 76 ps.
- Eight ``rf_spill_data`` inputs of the top kept 9.7 to 10.0 ps of hold, where the closure stage, repairing to
  12 ps, read at least 11.9 ps against the budgets.

Commit 206329f mends both in the A0 flow (see make_signoff_4).

Release run of the bank
-----------------------

While the top's sign-off ran, ``signoff run signoff/bank.toml --release`` ran on the same bank in the same worktree,
at 3 threads, from 05:23 to 06:17, against the figures that this run had written: SIGNOFF PASS with 29 checks, the
record compared on 16 figures. It judged route 8 as built here, which make_signoff_4 replaces.
