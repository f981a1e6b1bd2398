# Clarkia-SPC

Clarkia-SPC is the compressed register spill path of a mobile GPU shader core. When the wave scheduler parks a wave,
its 64 vector registers of 512 bits leave the register file over eight bank links. Each bank partition compresses a
register into zero, one, two or four 128-bit granules (uniform, 8-bit or 16-bit lane deltas from a 32-bit base, or
raw), stores them in its granule SRAMs and keeps a header per register. On resume the registers come back in eight
cycles plus a fixed seven-cycle latency, counted from each bank's fill request. Registers that find no slot are
written to the L1 through a shared arbiter. The design is built in ASAP7 for a 900 MHz core clock at the SS corner:
eight hardened bank partitions (`spc_bank`, six SRAM macros each) in one row and a shared top (`spc_top`) with the
resume sequencer, the L1 arbiter and the AXI4-Lite registers, 48 SRAM macros in all.

![The routed bank partition](doc/images/bank_routed.png)

The picture shows the routed bank partition of route 9, drawn by `make picture-bank-routed`. The routed top of
route 18 is in [doc/images/top_routed.png](doc/images/top_routed.png), drawn by `make picture-top-routed`.

## Status

This is the A0 stepping and the B0 stepping by ECO. A0 is signed off at both levels and every own check of A0
passes. B0 is not signed off: the bank needs no change and passes every B0 check that sign-off could judge, but
its freeze check cannot judge an unchanged layout (a `tool:` row), and the top meets setup, hold and the freeze but
leaves 118 pins over the 80 ps transition limit. The RTL is frozen at commit 2e37934. The layouts are the bank's
route 9 and the top's route 18:

- Inside the reserved band the partition keeps only every second M6 strap pair, so that the band keeps a third of
  its M6 tracks free for the top's buses (bank route 8).
- Every net of the bank is held under 76 ps on the routed wires (bank route 9).
- The top's M6 blockage starts where the partition's band ends, and the strip's M6 straps stand 8.64 um apart (top
  route 17). Its closure stage repairs hold to 15 ps (top route 18).
- The top's B0 round changes threshold flavours alone, so that no wire but those of three hold buffers is routed
  again (top_eco_b0_11 to _16).

The figures in this section and the tables below come from make_signoff_5 unless a row names another: `make
signoff` in a clean worktree of 548d44d inside the project's folder (the lock compared), with an empty build folder,
from 10:36 UTC. At 12:27, as it reached the B0 top's sign-off, it was stopped and the worktree moved to 90feffa,
which changes only the top's B0 round script, `signoff/pending` and records; the remaining B0 targets then ran in
the same build and ended at 13:21. The A0 levels and bank_b0 are therefore 548d44d's (their inputs equal 90feffa's),
and top_b0 is 90feffa's. A whole run from one commit was not made this time; make_signoff_4 (206329f) took 2 h 16 min
to the end of the own checks.

- bank and top: SIGNOFF PASS, the lock compared, with the figures of make_signoff_4.
- bank_b0: route 9 already meets B0, so the round changed nothing. Its sign-off passed 28 checks and is open only in
  frozen, which cannot judge an unchanged layout (tried again with signoff 1.6d). signoff/pending lists the item as
  a `tool:` row, and the own ECO checks stand in.
- top_b0: SIGNOFF OPEN. Setup +19.4 ps at SS, hold +3.2 ps at 10 ps of uncertainty, frozen, DRC and LVS pass; 118
  pins over 80 ps at SS (7 at TT, 5 at FF), worst 99.9 ps, and levels is open because bank_b0 is. Six measures for
  the slow nets have missed (top_eco_b0_2 to _16): they are long nets of the A0 route in the crowded strip, and any
  larger cell routes its nets again, which the router pays for by moving other nets.
- Own checks of A0, all pass: scan shift, four-state reset, flat timing (+5.8 ps setup at SS, +8.9 ps hold at FF),
  the clock figures (worst clock pin 75.8 ps at SS), and the targets, 7 of 7. The band keeps 1,912 free M6 tracks
  against 1,775.
- Own checks of B0: the bank's pass (3 of 3, nothing changed); the top meets budget (1.25 %), moves (none) and hold
  buffers (4.67 %) and fails transition (121 pins, worst 101.48 ps); flat timing at 10 ps of hold uncertainty passes
  (setup +17.4 ps at SS, hold +3.9 ps at FF).
- `signoff run --release` passed on the bank (bank_release_2). The top's and the B0 levels' release runs have not
  been made, and the B0 hand-off has not been rebuilt on route 18; bank_b0 and top_b0 cannot pass a release while
  items are open. No release has been named.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | route 9: route 7's flow, with every second M6 strap pair taken out of the band, and every net held under 76 ps on the routed wires | SIGNOFF PASS, setup +53.6 ps, hold +8.8 ps, worst slew 75.8 ps, at a clock pin | none |
| top | route 18: placed and routed again on the partition's new views, strip M6 straps 8.64 um apart, closure repairing hold to 15 ps; 0 router faults | SIGNOFF PASS, setup +2.4 ps, hold +8.2 ps, worst slew 103.0 ps | none |
| bank B0 | ECO round on route 9: nothing to mend, the A0 layout unchanged | SIGNOFF OPEN, 28 checks pass: setup +53.6 ps, hold +3.8 ps at 10 ps, worst slew 75.8 ps; frozen cannot judge an unchanged layout (`tool:` row) | frozen (tool) |
| top B0 | ECO round on route 18 of threshold flavours: 3 hold buffers added and 681 cells resized (1.25 %), no cell moved | SIGNOFF OPEN, 28 checks pass: setup +19.4 ps, hold +3.2 ps at 10 ps, frozen, DRC, LVS | 118 pins over 80 ps at SS, worst 99.9 ps; levels (bank B0 open) |

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank +53.6 ps; top +2.4 ps; flat +5.8 ps | make_signoff_4 |
| Hold at SS and FF, 5 ps uncertainty (A0) | met | bank +8.8 ps; top +8.2 ps; flat +8.9 ps | make_signoff_4 |
| Hold at SS and FF, 10 ps uncertainty (B0) | met | bank B0 +3.8 ps; top B0 +3.2 ps; flat +3.9 ps | make_signoff_5 |
| Setup at SS with 35 ps uncertainty (B0) | met at both levels and flat | bank B0 +53.6 ps; top B0 +19.4 ps; flat +17.4 ps | make_signoff_5 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels | make_signoff_4 |
| Max data transition (A0) | 110 ps | bank 75.8 ps; top 103.0 ps | make_signoff_4 |
| Max data transition (B0) | 80 ps | bank B0 75.8 ps; top B0: 118 pins over at SS (7 at TT, 5 at FF), worst 99.9 ps (missed) | make_signoff_5 |
| B0 change budget, moves, hold buffers | 4 % of cells, 2 um, 10 % of area | bank 0.00 %, 0 um, 6.96 %; top 1.25 %, 0 um, 4.67 % | make_signoff_5 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | make_signoff_4 |
| SLVT share of cells | at most 32 % | A0 0 %; B0 top: SLVT cells counted only in make_signoff_4 (336 of 54,627, 0.62 %, on the earlier round); the bank none | make_signoff_4 |
| Hold buffers (A0) | under 8 % of cell area | 6.79 % (bank 6.96 %, top 4.67 %) | make_signoff_4 |
| Partition utilization | 50 % | 51.9 % | make_signoff_4 |
| Channels between partitions | at most 12 um | 10.1 um | make_signoff_4 |
| Free M6 tracks in the reserved band | a third, 1,775 of 5,324 | 1,912 on the partition's grid and on the top's | make_signoff_4 |
| SRAM inputs and port nets | 80 ps, 10 ps of hold | met: 0 of 700 bank SRAM nets, 0 of 1,652 bank port nets and 0 of 9,331 top port nets miss | make_signoff_4 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | 1.50 % VDD, 1.44 % VSS (bank 0.34 and 0.32 %, top 1.15 and 1.11 %) | make_signoff_4 |
| Clock pins (B0 holds every net to 80 ps) | 80 ps | met: worst 75.8 ps at SS, 63.6 at TT, 58.7 at FF; aclk 71.8 ps | make_signoff_4 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | make_signoff_4 |
| Bank operations per cycle | at least 1.0 | 1.012 | make_signoff_4 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | make_signoff_4 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | bank 30 and 20; top 28 and 20 (in the top run the kernel stopped the equivalence proof of the top's survivors for memory) | make_signoff_4 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,003 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,410 placed, without taps and fill, on route 4 and route 12) | bank_signoff_6, top_route_12 |
| SRAM macros | 48 | 48 | make_signoff_4 |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. The top's function checks, which take about half an hour
and 32 GB, run beside the rest. A clean clone of e3afa86 ran it in 18.5 minutes (ci_7), and one of b7a3b07 in 18.9 (ci_6), against the aim of 20 minutes; the last landing took 20.5 minutes and earlier ones 25.9 and 26.3, so signoff/pending keeps the item open.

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
`build/` a link to a folder with room for about 35 GB before you build: one `make signoff` left about 30 GB there (make_signoff_4).

## Documents

The specification, the interface, the integration notes, the protocol models and the design review are in
[doc/](doc/index.rst). Run records are in [runs/](runs/runs.csv), one row per run and a short record for each run that
decided something. Open items stand in [signoff/pending](signoff/pending).
