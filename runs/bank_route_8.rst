Bank route 8: the M6 straps thinned inside the reserved band
============================================================

The band along the south of the partition must leave a third of the partition's M6 tracks free for the top's
buses, 1,775 of 5,324. Route 7 kept 1,753 on its own grid and 1,745 on the top's (own_checks_6). Each VDD and VSS
pair of 0.288 um straps, 0.096 um apart, keeps a span of 0.848 um from the top's wires once the 72 nm spacing
beside wide wires is counted, which is 13 or 14 tracks of 64 nm. Two earlier attempts, both recorded in the
specification's pending list, made the band taller:

- a band of 0.40 with BUFx8 SRAM clocks: the bank's outputs came 20 to 30 ps later and the top missed setup
  (top_route_9);
- a band of 0.40 alone (b3e323b, bank only): the bank routed with 0 markers, but its clock pin stage stopped, since
  one tree buffer would have moved over 2 um.

A third form, straps 0.072 um apart at a pitch of 5.376 um (84 tracks), was reckoned at about 1,780 free tracks.
Counted again before it was tried, it does not reach the bar at the top: the partitions stand at y = 30.24 um in
the top, half a track off the top's M6 grid, so a pair that keeps 12 tracks on the partition's grid keeps 13 on the
top's, and the top's count stays near 1,760. It was not built.

What route 8 changes (commit 55af6a3)
-------------------------------------

``flow/bank/grid.tcl`` builds the grid as before and then takes out every second M6 strap pair that lies wholly
inside the band, with the M5 to M6 vias on them, and draws the M6 supply pins again from the straps that stay. The
straps still cross the band, at 10.8 um in place of 5.4 um, as the design review's fault on the band's supply asks.
Nothing else of the bank's flow changed. The floorplan log::

    grid: 24 of 126 M6 straps taken out of the band with 432 vias; 102 supply pin shapes
    grid: reserved M6 band 133.38 um tall

The placement is route 7's: the placed DEFs' component sections are equal. The tree stage moves cells off the rails
that sag most, by the flow's own drop estimate, and with fewer straps it moved 8 cells where route 7 moved 20, so
the trees and everything after them differ a little.

=========================================  ===================  ===================
Flow figure                                Route 7              Route 8
=========================================  ===================  ===================
tree stage, setup / hold                   +24.3 / +9.9 ps      +26.1 / +9.9 ps
global route, setup / hold                 +38.1 / +10.1 ps     +37.6 / +10.0 ps
global route, die over 100 %               1.2 %                1.1 %
detailed route markers                     0                    0
clock pin stage                            6 BUFx4f to BUFx6f   6 BUFx4f to BUFx6f, pins 57.2 to 58.3 ps
final, setup / hold (flow timer, SS/FF)    +55.4 / +12.0 ps     +47.8 / +11.4 ps
cell area                                  9,836.2 um2          9,838.4 um2
=========================================  ===================  ===================

The band, counted by ``scripts/targets.py --only m6_band_tracks`` on the flow's final layouts of the trial build
(``m6_band_tracks`` with the top's route 17)::

    1912 free M6 tracks in the 133.38 um band (settings 133.38 um), 1912 on the top's grid under its blockage at
    133.38 um (u_bank0), against a third of 5324 (1775); 0 signal wires or vias in the band

The floorplan check of the placed bank (``make check-floorplan-bank``) reads 1,942 free tracks by its own count,
26 straps across the band, and still refuses its four bad cases.

Views. The flow writes each timing view in a session with one corner loaded, and leaves the clock port without a
driving cell. The fast view of route 8 was written once more from the same layout with no driving cell on any
port: the file equals the flow's fast view byte for byte, so the data ports' driving cell changes no arc at FF
either (bank_views_1 showed it at SS).

The sign-off run of route 8, with its drop, is in make_signoff_3.
