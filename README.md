# Clarkia-SPC

Clarkia-SPC is the compressed register spill path of a mobile GPU shader core. When the wave scheduler parks a wave,
its 64 vector registers of 512 bits leave the register file over eight bank links. Each bank partition compresses a
register into zero, one, two or four 128-bit granules (uniform, 8-bit or 16-bit lane deltas from a 32-bit base, or
raw), stores them in its granule SRAMs and keeps a header per register. On resume the registers come back in eight
cycles plus a fixed seven-cycle latency. Registers that find no slot are written to the L1 through a shared arbiter.
The design is built in ASAP7 for a 900 MHz core clock at the SS corner: eight hardened bank partitions (`spc_bank`,
six SRAM macros each) in one row and a shared top (`spc_top`) with the resume sequencer, the L1 arbiter and the
AXI4-Lite registers, 48 SRAM macros in all.

![The routed bank partition](doc/images/bank_routed.png)

The picture shows the routed bank partition of route 7, drawn by `make picture-bank-routed`. The routed top of
route 16 is in [doc/images/top_routed.png](doc/images/top_routed.png), drawn by `make picture-top-routed`.

## Status

This is the A0 stepping and the B0 stepping by ECO. A0 is signed off at both levels; B0 is signed off for the
bank and not for the top. The RTL is frozen at commit 2e37934. The layouts are the bank's route 7 and the top's
route 16, which is route 15 with a closure stage that also holds the outputs' hold for the flat reference and the
port nets at 12 ps (top_route_16).

One `make signoff` from a clean checkout of 33b0e56 with an empty build folder judged all four configurations in
3 h 02 min (make_signoff_2). Every figure in this section and the tables below comes from that run unless a row
names another. Each level rebuilt file for file.

- bank, top and bank_b0: SIGNOFF PASS.
- top_b0: SIGNOFF OPEN, so the B0 top is not signed off. Its electrical check fails only on the pending slews: 99
  pins over 80 ps at SS, worst 118.0 ps. These nets are long for their drivers because the A0 route takes them two
  to four times round their pins' box in the crowded strip. Five measures within B0's limits have missed
  (top_eco_b0_2 to _10), and the cause needs an A0 route with fewer detours. The hand-off of B0 goes on from this
  round.
- Own checks of A0: scan shift, four-state reset, flat timing (+5.5 ps setup, +10.2 ps hold) and the clock
  figures pass; the targets meet 6 of 7, the M6 band missing by 22 tracks.
- Own checks of B0: the bank's pass; the top meets budget, moves and hold buffers, and fails transition on the
  same nets as its sign-off; flat timing at 10 ps of hold uncertainty passes.
- The lock item was not applicable in these four runs, because the clean worktree lay outside the project's
  folder; the lock check passed in top_signoff_12. No release has been made, since top_b0 and the M6 band are
  open.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | route 7: route 4 with its six SRAM clock buffers resized on the routed layout (BUFx4f to BUFx6f) | SIGNOFF PASS (make_signoff_2, and bank_signoff_8), setup +53.9 ps, hold +10.1 ps, worst slew 80.6 ps | none of its own |
| top | route 16: route 15's placement, trees, routing and clock pin stage, and a closure stage with output margins for flat timing; 0 router faults | SIGNOFF PASS (make_signoff_2, and top_signoff_12), setup +2.3 ps, hold +9.2 ps, worst slew 99.2 ps | M6 band 22 tracks short |
| bank B0 | ECO round on route 7: 2 cells added, 3 resized, none moved | SIGNOFF PASS (make_signoff_2, and bank_b0_signoff_2), setup +53.3 ps, hold +5.1 ps at 10 ps, worst slew 75.5 ps, frozen met | none |
| top B0 | ECO round on route 16: 768 cells resized (1.33 %), 438 of them SLVT, largest move 1.948 um, rerouted nets bounded in length | SIGNOFF OPEN (make_signoff_2): setup +6.3 ps, hold +4.2 ps at 10 ps, frozen met | 99 pins over 80 ps at SS, worst 118.0 ps |

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank +53.9 ps; top +2.3 ps; flat +5.5 ps | make_signoff_2 |
| Hold at SS and FF, 5 ps uncertainty (A0) | met | bank +10.1 ps; top +9.2 ps; flat +10.2 ps | make_signoff_2 |
| Hold at SS and FF, 10 ps uncertainty (B0) | met | bank B0 +5.1 ps; top B0 +4.2 ps; flat +5.2 ps | make_signoff_2 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels | make_signoff_2 |
| Max data transition (A0) | 110 ps | bank 80.6 ps; top 99.2 ps | make_signoff_2 |
| Max data transition (B0) | 80 ps | bank B0 75.5 ps; top B0: 99 pins over at SS (8 at TT, 6 at FF), worst 118.0 ps (missed) | make_signoff_2 |
| B0 change budget, moves, hold buffers | 4 % of cells, 2 um, 10 % of area | bank 0.01 %, 0 um, 6.94 %; top 1.33 %, 1.948 um, 7.45 % | make_signoff_2 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | make_signoff_2 |
| SLVT share of cells | at most 32 % | A0 0 %; B0 top 438 of 57,578 cells (0.76 %), the bank none | make_signoff_2, top_eco_b0_10 |
| Hold buffers (A0) | under 8 % of cell area | 6.98 % (bank 6.94 %, top 7.45 %) | make_signoff_2 |
| Partition utilization | 50 % | 51.9 % | make_signoff_2 |
| Channels between partitions | at most 12 um | 10.1 um | make_signoff_2 |
| Free M6 tracks in the reserved band | a third, 1,775 of 5,324 | 1,753 (missed) | make_signoff_2 |
| SRAM inputs and port nets | 80 ps, 10 ps of hold | met: 0 of 9,331 top port nets and 0 of 2,352 bank SRAM and port nets miss | make_signoff_2 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | 1.25 % VDD, 1.18 % VSS (bank 0.30 and 0.28 %, top 0.95 and 0.90 %) | make_signoff_2 |
| Clock pins (B0 holds every net to 80 ps) | 80 ps | met: worst 76.2 ps at SS, 65.0 at TT, 61.0 at FF; aclk 53.9 ps | make_signoff_2 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | make_signoff_2 |
| Bank operations per cycle | at least 1.0 | 1.012 | make_signoff_2 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | make_signoff_2 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | bank 30 and 20; top 28 and 20 (in both top runs one equivalence proof of the top's survivors was stopped for memory) | make_signoff_2 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,003 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,410 placed, without taps and fill, on route 4 and route 12) | bank_signoff_6, top_route_12 |
| SRAM macros | 48 | 48 | make_signoff_2 |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. The top's function checks, which take about half an hour
and 32 GB, run beside the rest. A clean clone of b7a3b07 ran it in 18.9 minutes (ci_6) against the aim of 20 minutes; the last landing took 20.5 minutes and earlier ones 25.9 and 26.3, so signoff/pending keeps the item open.

| Target | What it does |
|---|---|
| `make ci` | the checks above, with a log per step under `build/ci/` |
| `make place-bank`, `make place-top` | synthesis, floorplan, scan, grid and placement of a level |
| `make route-bank`, `make gds-bank`, `make views-bank` | the bank's clock tree, routing, GDS, and its LEF and Liberty views with the mean register clock arrival of each corner |
| `make route-top`, `make gds-top` | the top's clock trees, routing and merged GDS |
| `make signoff-bank`, `make signoff-top` | a whole A0 sign-off run of a level (24 and 59 minutes at 8 threads in make_signoff_2; a top run can fill the machine's 47 GB, see top_b0_signoff_1 and make_signoff_2) |
| `make dry-run-b0` | the B0 constraints on the A0 layouts and their sign-off parasitics: hold ends, slews and room for each fix |
| `make eco-bank`, `make eco-top` | the B0 ECO round on each routed A0 level, with GDS, and for the bank its views and abstract |
| `make signoff-bank-b0`, `make signoff-top-b0` | a whole B0 sign-off run of a level (22 and 55 minutes at 8 threads in make_signoff_2) |
| `make handoff-a0`, `make handoff-b0`, `make handoff` | the hand-off views of a stepping in `build/handoff/a0` or `build/handoff/b0`, or of both: GDS, LEF, Liberty at SS, TT and FF, the netlists and SPEF that sign-off exported, and a plain SDC of each mode for each level (see the integration notes, section Views) |
| `make signoff` | every level from a clean checkout to GDS, both steppings included, the sign-off command on the four configurations, then the own checks (3 h 02 min in make_signoff_2); `SIGNOFF_THREADS` pins the runs' threads, and `SIGNOFF_RECORD` names configurations whose run writes its figures to `runs/signoff.csv`, for one that has no row yet |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make clock-figures`, `make targets` | the project's own checks of A0 that the sign-off command does not make |
| `make eco-checks-bank`, `make eco-checks-top`, `make flat-timing-b0` | the own checks of B0: change budget, moves, hold buffers, transition of every net, flat timing |
| `make own-check-cases`, `make eco-check-cases`, `make handoff-check-cases` | the known bad inputs that each own check, and the hand-off SDC check, must refuse |
| `make unit-cells-bank` | a synthesis that keeps every module, for the cells of each bank unit |
| `make model` | the Murphi protocol models (Debian package rumur), outside CI |

The project needs the `signoff` command (version 1.6), which is its sign-off: only its verdict SIGNOFF PASS counts
as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for about 20 GB before you build.

## Documents

The specification, the interface, the integration notes, the protocol models and the design review are in
[doc/](doc/index.rst). Run records are in [runs/](runs/runs.csv), one row per run and a short record for each run that
decided something. Open items stand in [signoff/pending](signoff/pending).
