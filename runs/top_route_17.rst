Top route 17: on bank route 8, with the band's edge where the partition puts it and the strip's M6 straps at 8.64 um
=====================================================================================================================

Bank route 8 thins the partition's M6 straps inside the reserved band. Its views and abstract differ from route 7's,
so the top is built again from its floorplan. Commit 55af6a3 also changes two things of the top:

- The top's M6 blockage over each partition started at 0.39 of the partition's height unrounded (132.89 um), while
  the partition rounds its band up to a pair of rows (133.38 um). It now starts where the band ends.
- The strip's M6 straps stand 8.64 um apart, where they stood 4.32 um apart. The strip is the crowded part of the
  die: on route 16, global route found its tightest window in the strip at 118 % of what detailed routing can fill,
  and the B0 round's slow nets are long detours there (top_eco_b0_8 to _10). Each VDD and VSS pair keeps about
  13 M6 tracks from the strip's horizontal wires. The top's drop was 0.95 % of its 2 % share (make_signoff_2).

Both builds below ran the make flow in a separate worktree with a clean top build folder, on the bank of route 8.

A trial with the band's edge alone
----------------------------------

The first build kept the strip's straps at 4.32 um. Its timing-driven placement went astray::

    [INFO RSZ-9984] Moved 272 buffers of ports to their pins.        (route 16: 377)
    [INFO RSZ-0034] Found 5479 slew violations.                      (route 16: 177)
    [INFO RSZ-0038] Inserted 9397 buffers in 7690 nets.              (route 16: 562 in 510)
    worst_setup_slack_ps -1097.4                                     (route 16: +86.8)
    cells 53839                                                      (route 16: 46150)

The worst path ran from ``u_bank1/rf_fill_data[363]`` through a buffer that drove 67 fF, so the ``rf_`` port
buffers stood far from their partition pins. Global route then overflowed by 176,118 tracks and stopped
(GRT-0116), with 812 % of what detailed routing can fill north of bank 0. The first, wirelength-driven placement
already differed from route 16's at its 120th iteration: the placer's routability model reads the partitions'
abstracts and the blockages, which the band changed. Why the second, timing-driven placement left 105 more port
buffers away from their pins was not found.

Route 17
--------

With the strip's straps at 8.64 um as well, the same flow placed and routed. Figures of the flow's own timer:

==========================================  =====================  =====================
Stage                                       Route 16               Route 17
==========================================  =====================  =====================
port buffers moved to their pins            377                    270
placement: setup / cells                    +86.8 ps / 46,150      +78.5 ps / 46,517
global route: tightest window               118 % at (384, 16)     121 % at (298, 31)
global route: die over 100 %                3.4 %                  3.8 %
global route: wirelength                    1,268,915 um           1,653,756 um
global route: M7 demand                     213,852                811,372
detailed route, setup / hold                not kept               +4.3 / +10.8 ps
clock pins over 78 ps at SS                 1, resized (route 15)  0
closure, against the budgets                +5.9 / +11.1 ps        +4.3 / +11.9 ps
==========================================  =====================  =====================

The strip gained M6 tracks, but global route did not show less crowding: the die's share over 100 % rose from
3.4 to 3.8 %, and the wire grew by 30 %, most of it on M7, since the placement is a different one. What the B0
round makes of it is in make_signoff_3.

The routed DEF of route 17 at 4 threads and at 8 threads is the same file (MD5 ``4af6c958ba9e...``).

The clock pin stage found no clock net over 78 ps and stopped on opening the router report that no route had
written. Commit 804ad50 writes an empty report in that case.

The band, by ``scripts/targets.py --only m6_band_tracks`` on the flow's final layouts of bank route 8 and route 17:
1,912 free M6 tracks on the partition's grid and 1,912 on the top's, against 1,775.

The sign-off runs of route 17 are in make_signoff_3.
