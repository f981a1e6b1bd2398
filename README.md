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

The picture shows the routed bank partition, drawn by `make picture-bank-routed` from the layout of the run
`bank_signoff_4` (route 4). The routed top is in [doc/images/top_routed.png](doc/images/top_routed.png).

## Status

This is the A0 stepping. The bank partition is signed off, and the top, so the design, is not. The RTL is frozen at
commit 2e37934, the last commit that changed it, while the layouts and their scripts still change. The figures
below come from the runs named in each row, whose commits runs/runs.csv gives.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | routed, GDS, LEF and Liberty views (route 4) | SIGNOFF PASS in `bank_signoff_5`, against the figures that `bank_signoff_4` recorded | none |
| top | routed to M7 with the eight bank abstracts, merged GDS (route 5) | SIGNOFF FAIL in `top_signoff_4`: 21 checks pass, gate simulation, LVS and the drop among them | setup -5.0 ps at one endpoint, four slews over 110 ps, one DRC marker, the routing rules item (timed out), the bank's run for `levels`, and the mutants of that run (83.3 %, 93.3 % in CI since) |

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause. The B0 stepping (the
hold-and-transition ECO) has not been made.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank setup +53.9 ps; top -5.0 ps at 1 of 13,670 endpoints; flat -17.1 ps | bank_signoff_5, top_signoff_4, flat_timing_1 |
| Hold at SS and FF, 5 ps uncertainty | met | bank +10.1 ps (FF); top met; flat +10.0 ps (FF) | bank_signoff_5, top_signoff_4, flat_timing_1 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels | bank_signoff_5, top_signoff_4 |
| Max data transition | 110 ps | bank 83.1 ps; top 135.4 ps at 4 pins | bank_signoff_5, top_signoff_4 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | bank_signoff_5, top_signoff_4 |
| SLVT share of cells | at most 32 % | 0 % | own_checks_1 |
| Hold buffers | under 8 % of cell area | 6.93 % (bank 6.94 %, top 6.80 %) | own_checks_1 |
| Partition utilization | 50 % | 51.9 % | bank_signoff_5, own_checks_1 |
| Channels between partitions | at most 12 um | 10.1 um | own_checks_1 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | bank 0.30 % VDD, 0.28 % VSS; top 0.29 % VDD, 0.46 % VSS | bank_signoff_5, top_signoff_4 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | bank_signoff_5 |
| Bank operations per cycle | at least 1.0 | 1.012 | bank_signoff_5 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | top_signoff_4 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,003 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,236 placed, without taps and fill) | bank_signoff_5, top_signoff_4 |
| SRAM macros | 48 | 48 | top_route_5 |

The project's own checks cover what the sign-off command does not measure. The scan shift simulation flushes a
pattern through all 16 chains of the bank and all 133 of the top, and the four-state reset test finds no control
output unknown after reset on the RTL or the synthesized netlists (own_checks_1). Flat timing of both levels with
the sign-off parasitics meets hold everywhere and misses setup at SS by 17.1 ps on eight endpoints, which the top's
own run meets (flat_timing_1). Of the target script's seven checks, five pass and two could not run on the
sign-off exports (the M6 band's free tracks and the sum of the drops); those two stand in signoff/pending with the
figures that the runs give. The A0 layouts already hold every SRAM input and port net within 80 ps and 10 ps of
hold slack, the B0 figures.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. It took 60 minutes in a clean clone of fe60cd9 while a
sign-off run shared the machine, against an aim of 20, mostly in the mutants of the two levels; that miss stands in
signoff/pending. The top's mutant check alone needs about 32 GB.

| Target | What it does |
|---|---|
| `make ci` | the checks above, with a log per step under `build/ci/` |
| `make place-bank`, `make place-top` | synthesis, floorplan, scan, grid and placement of a level |
| `make route-bank`, `make gds-bank`, `make views-bank` | the bank's clock tree, routing, GDS and its LEF and Liberty views |
| `make route-top`, `make gds-top` | the top's clock trees, routing and merged GDS |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of a level (40 to 60 minutes, up to 45 GB) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make targets` | the project's own checks of what the sign-off command does not measure |
| `make model` | the Murphi protocol models (Debian package rumur), outside CI |

The project needs the `signoff` command (version 1.6), which is its sign-off: only its verdict SIGNOFF PASS counts
as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for about 20 GB before you build.

## Documents

The specification, the interface, the integration notes, the protocol models and the design review are in
[doc/](doc/index.rst). Run records are in [runs/](runs/runs.csv), one row per run and a short record for each run that
decided something. Open items stand in [signoff/pending](signoff/pending).
