Own checks 1: scan shift, four-state reset and targets on the routed levels
===========================================================================

The project's own checks ran on the final layouts of the bank (route 4) and the top (route 5).

``make scan-shift`` wrote the netlists of both final layouts, traced every chain from its ``scan_in`` port and
shifted a pattern through it in the simulator with the cells' own models::

    scan shift: traced 16 of 16 chains, 768 to 772 flops
    scan shift: 16 of 16 chains shift their pattern at the traced length, 0 trace problems, 46 s
    scan shift: traced 133 of 133 chains, 85 to 876 flops
    scan shift: 133 of 133 chains shift their pattern at the traced length, 0 trace problems, 108 s
    scan shift: PASS

All 12,348 scan flops of the bank and all 3,589 of the top's own logic are on chains, and no chain holds more than
1,000 flops. ``make xcheck`` ran the four-state reset test on the RTL and on the synthesized netlists of both levels:
no control output is unknown after reset in any of the four (``PASS with 0 unknown outputs``). ``make own-check-cases``
gave each check its known bad inputs under ``tests/cases/``, and each was refused: a broken chain, a lost reset, a
clock that no path can meet, and for the targets a drop sum over 3 %, a short M6 band, SLVT everywhere and a wide
channel.

``make targets`` read the sign-off exports of bank_signoff_4 (the same layout as bank_signoff_5) and top_signoff_4,
with their parasitics, in 54 s. Five of its seven targets were met; two could not run and stand in signoff/pending::

    slvt_share              0.0 % of all cells SLVT (bank 0 of 71172, top 0 of 57236), limit 32 %
    hold_buffer_area        6.93 % of the cell area (bank 6.94 %, top 6.80 %), limit 8 %
    partition_utilization   51.9 % of a 32709 um2 core, target 50 % within 3 points
    partition_channel       channels of 10.10 um, limit 12 um
    r12_nets                bank SRAM inputs 0 of 700, bank ports 0 of 1652, top ports 0 of 9331
    m6_band_tracks          could not run: the export has no M6 blockage along the south edge
    ir_drop_sum             could not run: an ir item of the top's report that the script does not read

No SRAM input or port net of either level is over 80 ps of transition or under 10 ps of hold slack, so the A0
layouts already meet the later stepping's figures on those nets. The band check needs the flow's own layout,
which keeps the blockage, and the drop sum a top report without the note on a stale pending row.
