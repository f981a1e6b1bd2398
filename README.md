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
route 15 is in [doc/images/top_routed.png](doc/images/top_routed.png), drawn by `make picture-top-routed`.

## Status

This is the A0 stepping and the B0 stepping by ECO. The B0 bank signs off (bank_b0_signoff_2); the B0 top does not. The layouts are the bank's route 7 and the
top's route 15. Route 15 is route 14 with two stages on the routed layout: the clock pin stage now routes the resized
driver's net again on M6 and M7 and checks it on the new wires, and a closure stage repairs the top's outputs
against a margin for flat timing (top_route_15). Both levels sign off on their whole runs: the bank in
bank_signoff_8 and the top in top_signoff_11 (SIGNOFF PASS, setup +2.3 ps, hold +9.2 ps). On these layouts the own
checks pass for scan shift, four-state reset, flat timing (+5.5 ps and +4.1 ps) and the clock figures (worst clock
pin 76.2 ps); two targets miss (own_checks_5): the M6 band is 22 tracks short, and 26 top port nets miss 80 ps or
10 ps of hold by up to 1.5 ps and 0.4 ps. So A0 closure is not complete. The RTL is frozen at commit 2e37934.

One `make signoff` from a clean checkout ran at 25dc932 (make_signoff_1): it built both levels and signed off A0 in
1 h 27 min, on route 14, whose clock pin and flat timing the own checks failed. It was stopped at the B0 sign-off
runs, so no make signoff has yet judged all four configurations. The figures below come from the runs named in each
row, whose commits runs/runs.csv gives.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | route 7: route 4 with its six SRAM clock buffers resized on the routed layout (BUFx4f to BUFx6f) | SIGNOFF PASS in `bank_signoff_8` (and `bank_signoff_7`), 29 checks: setup +53.9 ps, hold +10.1 ps | none of its own |
| top | route 15: route 14's placement, trees and routing, `clkbuf_11_0_0_clk` resized to BUFx10 with its net on M6 and M7, and a routed closure stage; 0 router faults | SIGNOFF PASS in `top_signoff_11`, 30 checks: setup +2.3 ps, hold +9.2 ps | M6 band 22 tracks short; 26 port nets (own_checks_5) |
| bank B0 | ECO round on route 7: 2 cells added, 3 resized, none moved | SIGNOFF PASS in `bank_b0_signoff_2`, 29 checks: setup +53.3 ps, hold +5.1 ps at 10 ps, worst slew 75.5 ps, frozen met | none |
| top B0 | ECO round on route 15: 770 cells resized (1.34 %), largest move 1.94 um, SLVT swaps, rerouted nets bounded in length | slack, electrical and frozen only (top_eco_b0_6): setup +4.1 ps, hold +4.1 ps at 10 ps, frozen met | 101 pins over 80 ps at SS, worst 105.3 ps; its whole run (top_b0_signoff_1) ran out of memory after 20 checks passed |

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank +53.9 ps; top +2.3 ps; flat +5.5 ps | bank_signoff_8, top_signoff_11, own_checks_5 |
| Hold at SS and FF, 5 ps uncertainty (A0) | met | bank +10.1 ps; top +9.2 ps; flat +4.1 ps | bank_signoff_8, top_signoff_11, own_checks_5 |
| Hold at SS and FF, 10 ps uncertainty (B0) | met | bank B0 +5.1 ps; top B0 +4.1 ps; flat timing of B0 not run on these rounds | bank_b0_signoff_2, top_eco_b0_6 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels | bank_signoff_8, top_signoff_11 |
| Max data transition (A0) | 110 ps | bank 80.6 ps; top 99.2 ps | bank_signoff_8, top_signoff_11 |
| Max data transition (B0) | 80 ps | bank B0 75.5 ps; top B0: 101 pins over at SS (9 at TT, 7 at FF), worst 105.3 ps | bank_b0_signoff_2, top_eco_b0_6 |
| B0 change budget, moves, hold buffers | 4 % of cells, 2 um, 10 % of area | bank 0.01 %, 0 um, 6.94 % (own check); top 1.34 %, 1.94 um by the round's own count, its own checks not run | bank_b0_signoff_2, top_eco_b0_6 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | bank_signoff_8, top_signoff_11 |
| SLVT share of cells | at most 32 % | A0 0 %; B0 top 437 of 57,418 cells (0.76 %), the bank none | own_checks_5, top_eco_b0_6 |
| Hold buffers (A0) | under 8 % of cell area | 6.96 % (bank 6.94 %, top 7.29 %) | own_checks_5 |
| Partition utilization | 50 % | 51.9 % | own_checks_5 |
| Channels between partitions | at most 12 um | 10.1 um | own_checks_5 |
| Free M6 tracks in the reserved band | a third, 1,775 of 5,324 | 1,753 (missed) | own_checks_5 |
| SRAM inputs and port nets | 80 ps, 10 ps of hold | missed on 26 of 9,331 top port nets: `l1_req_data[48]` at 81.5 ps, 25 inputs with 9.6 to 10.0 ps of hold; the bank's all met | own_checks_5 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | 1.25 % VDD, 1.18 % VSS (bank 0.30 and 0.28 %, top 0.95 and 0.90 %) | own_checks_5 |
| Clock pins (B0 holds every net to 80 ps) | 80 ps | met: worst 76.2 ps at SS, 65.0 at TT, 60.9 at FF; aclk 53.9 ps | own_checks_5 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | bank_signoff_8 |
| Bank operations per cycle | at least 1.0 | 1.012 | bank_signoff_8 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | top_signoff_11 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | bank 30 and 20; top 28 and 20 (one equivalence proof of the top's survivors was stopped for memory) | bank_signoff_8, top_signoff_11 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,003 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,410 placed, without taps and fill, on route 4 and route 12) | bank_signoff_6, top_route_12 |
| SRAM macros | 48 | 48 | top_signoff_11 |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. The top's function checks, which take about half an hour
and 32 GB, run beside the rest. The landing of 0919d30 and a clean clone of 97985bb ran it in 19.3 minutes (ci_4, ci_5) against the aim of 20 minutes; earlier landings took 25.9 and 26.3 minutes, so signoff/pending keeps the item open.

| Target | What it does |
|---|---|
| `make ci` | the checks above, with a log per step under `build/ci/` |
| `make place-bank`, `make place-top` | synthesis, floorplan, scan, grid and placement of a level |
| `make route-bank`, `make gds-bank`, `make views-bank` | the bank's clock tree, routing, GDS, and its LEF and Liberty views with the mean register clock arrival of each corner |
| `make route-top`, `make gds-top` | the top's clock trees, routing and merged GDS |
| `make signoff-bank`, `make signoff-top` | a whole A0 sign-off run of a level (23 and 47 minutes at 10 threads in make_signoff_1; a top run can fill the machine's 47 GB, see top_b0_signoff_1) |
| `make dry-run-b0` | the B0 constraints on the A0 layouts and their sign-off parasitics: hold ends, slews and room for each fix |
| `make eco-bank`, `make eco-top` | the B0 ECO round on each routed A0 level, with GDS, and for the bank its views and abstract |
| `make signoff-bank-b0`, `make signoff-top-b0` | a whole B0 sign-off run of a level |
| `make handoff-a0`, `make handoff-b0`, `make handoff` | the hand-off views of a stepping in `build/handoff/a0` or `build/handoff/b0`, or of both: GDS, LEF, Liberty at SS, TT and FF, the netlists and SPEF that sign-off exported, and a plain SDC of each mode for each level (see the integration notes, section Views) |
| `make signoff` | every level from a clean checkout to GDS, both steppings included, the sign-off command on the four configurations, then the own checks |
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
