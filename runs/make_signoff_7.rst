make_signoff_7: the top signed off after its setup ECO stage, and B0 on the mended layouts
=========================================================================================

The runs below are the targets of ``make signoff`` after the top's setup ECO stage, run one after another in one
worktree inside the project's folder (the lock compared). The build folder held the stages of make_signoff_6, which
make took over by their content, so this is not a run from a clean checkout. The bank's A0 layout and sign-off are
those of make_signoff_6 (bank route 10, SIGNOFF PASS), whose inputs did not change.

==============================================================  ===========  ===============  ======================
Targets                                                         Commit       UTC              Result
==============================================================  ===========  ===============  ======================
``make gds-top`` (the setup ECO stage and the GDS)              cbfb3d6      04:44 to 04:46   setup +19.7 ps by the
                                                                                              flow's extraction
``make signoff-top`` (8 threads)                                cbfb3d6      04:46 to 06:37   FAIL: slack, on the
                                                                                              stale pending row
``make scan-shift``                                             cbfb3d6      04:49 to 04:52   PASS
``make eco-top``                                                cbfb3d6      05:08 to 05:18   B0 round
``make signoff-bank-b0`` (6 threads)                            cbfb3d6      05:16 to 06:11   OPEN: frozen
``make eco-checks-bank flat-timing clock-figures``              9b4e5ba      05:19 to 06:02   PASS
``signoff run signoff/top_b0.toml`` (7 threads)                 9b4e5ba      06:12 to 06:33   killed for memory
``make gds-top`` again, then ``make signoff-top`` (12 threads)  55da571      06:41 to 08:17   SIGNOFF PASS
``make xcheck``                                                 55da571      07:25 to 07:26   PASS
``signoff run signoff/top_b0.toml`` (8 threads)                 55da571      08:17 to 10:11   OPEN: electrical,
                                                                                              levels
==============================================================  ===========  ===============  ======================

The first top sign-off after the stage met setup (+11.4 ps at SS) and failed its slack check only on the pending row
of route 19's setup miss, which nothing failed under any more. Every other check passed, DRC, levels and goals among
them. The row was removed (9b4e5ba), and the top was signed off again. The B0 top's sign-off, started beside the end
of that first run, was killed by the kernel for memory at 06:33, in its grid check, with both runs' processes at
47 GB. The stage's comment was then reworded (55da571); ``make gds-top`` ran the stage again and wrote the same DEF
and database, byte for byte. The top's second sign-off at 12 threads peaked at 44.3 GB alone. The kernel killed the
equivalence proof of its two surviving mutants (Yosys, 15 GB), which the mutant check then notes as not tried. The
B0 top was signed off alone after it, at 8 threads.

Top A0, route 19 after the setup ECO stage
------------------------------------------

SIGNOFF PASS, 29 checks::

    PASS  slack        36 of 36 items passed, 1103 s
    PASS  electrical   13 of 13 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1442 s
            note: survivors were not tried for equivalence: yosys exited with -9
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 5615 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +11.4 ps at SS, from ``u_bank0/l1_req_data[118]`` to the arbiter's first stage.
- Hold +15.2 ps at FF in func and +10.9 ps in shift (``scan_in[1]`` to ``u_bank0/scan_in[1]``).
- Worst slew 102 ps at SS (``load_slew35185/A``), against 110 ps.
- Static drop 1.15 % on VDD and 1.11 % on VSS, against the top's 2 %. Power 440.0 mW.
- Mutants 28 of 30 and 20 of 20.
- The DRC of the merged GDS passes, so the 8 slivers at ``l1_rsp_data[43]`` that the closure stage left to it break
  no judged rule.

Own checks of A0
----------------

- Scan shift: 16 of 16 bank chains and 133 of 133 top chains shift at their traced length. PASS.
- Four-state reset of the RTL and the synthesized netlists of both levels: 0 unknown outputs. PASS.
- Flat timing with sign-off parasitics: 6 of 6 sessions meet. Setup +5.4 ps at SS in func, from ``l1_req_ready`` to
  ``u_l1_arbiter.main_valid_q``. Hold +8.2 ps at FF. PASS.
- Clock figures: worst clock pin 77.1 ps at SS (``clkbuf_12_0_0_clk/A``), 55.9 ps at FF, ``aclk`` 62.8 ps. PASS.
- Targets that the command does not measure: 7 of 7 met. SLVT 0.1 % of all cells (350 of the top's 53,507), hold
  buffers 7.53 % of the cell area, partition utilization 52.3 %, channels 10.1 um, 1,912 free M6 tracks in the band
  (a third is 1,775), static drop 1.49 % on VDD and 1.43 % on VSS with both levels added, and 0 of 700 SRAM input
  nets and 0 of 10,983 port nets over 80 ps or under 10 ps of hold. PASS.

B0
--

The bank's round changed nothing: with the A0 sign-off parasitics it read hold +3.2 ps at FF with 10 ps of
uncertainty and no pin over 80 ps, so it wrote the A0 layout again. The top's round, on the A0 top after its setup
ECO stage, swapped 445 drivers of slow nets and then 46 cells of the setup repair to faster flavours, 491 in all
(0.92 %), added and moved no cell and routed no net again. By the A0 sign-off parasitics it took the pins over
80 ps from 448 to 93.

bank_b0: SIGNOFF OPEN, 28 passed. Only the freeze check is open, on its ``tool:`` row::

    OPEN  frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself
    SIGNOFF OPEN bank_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Hold is +3.1 ps at 10 ps of uncertainty and setup +10.9 ps.

top_b0::

    OPEN  electrical   7 of 13 items passed, 642 s
            fail slew/func/SS: 90 pins over; worst load_slew28857/A 0.1009 ns (at most 0.08), rebuffer12298/A 0.1003 ns (at most 0.08)
            fail slew/func/TT: 2 pins over; worst load_slew35744/A 0.094 ns (at most 0.08)
            fail slew/func/FF: 2 pins over; worst load_slew35744/A 0.0942 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 643 s
    PASS  frozen       6 of 6 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  ir           2 of 2 items passed, 1745 s
    PASS  lvs          7 of 7 items passed, 2062 s
    PASS  drc          3 of 3 items passed, 6818 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN top_b0 (not signed off): 28 passed; open: electrical, levels; not applicable: antenna, rebuilt, faults, record

Setup is +19.5 ps at SS and hold +5.9 ps at FF (shift) with 10 ps of uncertainty. The shift items fail the same
way as func. The kernel killed a Yosys process of the mutant check at 08:35 for memory, with this run alone on the
machine at 46 GB; the mutant check still passed.

Own checks of B0:

- Bank: change budget 0.00 %, no cell moved, hold buffers 7.87 % of the cell area. 3 of 3. PASS.
- Top: change budget 0.92 % (491 resized of 53,507), no cell moved, hold buffers 3.31 %; transition fails, 93 of
  2,185,319 pins over 80 ps at SS or FF, the worst 102.30 ps at ``load_slew28857/A``. 3 of 4. FAIL.
- Flat timing at 10 ps of hold uncertainty: 6 of 6 sessions meet, setup +5.4 ps at SS, hold +3.2 ps at FF. PASS.

Not done in this run: the hand-offs (``make handoff-a0``, ``make handoff-b0``), which still hold the layouts of
make_signoff_5 and make_signoff_6, and release runs.
