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

The picture shows the routed bank partition of route 10, drawn by `make picture-bank-routed`. The routed top of
route 19 is in [doc/images/top_routed.png](doc/images/top_routed.png), drawn by `make picture-top-routed`.

## Status

This is the A0 stepping and the B0 stepping made from it by ECO. The RTL is frozen at commit 52ebef0. The layouts
are the bank's route 10 and the top's route 19 with its setup ECO stage. The figures come from make_signoff_6 for
the A0 bank and from make_signoff_7 for the rest: the targets of `make signoff` run one after another in one worktree
inside the project's folder (the lock compared), at commits cbfb3d6 to 55da571, which differ only in a comment and in
signoff/pending, on a build folder whose earlier stages of the
same inputs make took over by their content. Neither run is one of a clean checkout. Both A0 levels are signed off,
and the B0 stepping is not.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | route 10 | SIGNOFF PASS, 28 checks: setup +10.9 ps, hold +8.1 ps, worst slew 73.8 ps | none |
| top | route 19, then the setup ECO stage: 428 cells swapped to a faster threshold flavour, no cell moved and no net routed again | SIGNOFF PASS, 29 checks: setup +11.4 ps, hold +15.2 ps at FF, worst slew 102 ps, DRC of the merged GDS included | none |
| bank B0 | ECO round on route 10: nothing to mend, the A0 layout unchanged | SIGNOFF OPEN, 28 passed: hold +3.1 ps at 10 ps of uncertainty, setup +10.9 ps; the freeze check stops on a layout that the round left as it was (a `tool:` row) | the freeze check |
| top B0 | ECO round on the top after its setup ECO: 491 cells swapped to a faster threshold flavour (0.92 %), no cell added or moved, no net routed again | SIGNOFF OPEN, 28 passed: 90 pins over 80 ps at SS, worst 100.9 ps; setup +19.5 ps, hold +5.9 ps at FF with 10 ps of uncertainty, the freeze, LVS and IR and DRC pass; levels is open because the B0 bank is | transition of 90 pins, and the bank's freeze check below it |

- The bank's hold repairs pad the `rf_` inputs 15 ps past their budget, so that the top's 4.32 um north gap keeps
  few hold buffers. The six SRAM pin clock buffers of the bank are BUFx6f, and its outline is the one of RTL freeze,
  98.766 x 340.74 um.
- Inside the reserved band the partition keeps only every second M6 strap pair, and every net of the bank is held
  under 76 ps on the routed wires.
- The top's setup ECO stage swaps cells on late paths to faster threshold flavours on the routed database, aiming
  20 ps past zero by the flow's own extraction, which reads the paths from the banks' L1 request ports about 9 ps
  better than sign-off. It takes the top from -9.2 ps to +11.4 ps at SS by sign-off, with 0.65 % of its cells in
  SLVT (top_setup_eco_1).
- The top's router leaves one sliver under 18 nm at `l1_rsp_data[43]` of each bank, between its M3 wire and the
  bank abstract's grown metal. The clock pin and closure stages list such slivers and leave them to the DRC of the
  merged GDS, which passes.
- Own checks of A0 (make_signoff_7): scan shift (16 of 16 and 133 of 133 chains), the four-state reset, flat timing (setup +5.4 ps at SS,
  hold +8.2 ps at FF), the clock figures (worst clock pin 77.1 ps at SS) and the targets that the command does not measure (7 of 7) pass.
- Own checks of B0 (make_signoff_7): the bank's change budget, moves and hold buffers (3 of 3) and flat timing at 10 ps of hold uncertainty (setup +5.4 ps at SS, hold +3.2 ps at FF) pass. The top's transition check fails, with 93 of 2,185,319 pins over 80 ps and the worst at 102.3 ps, while its change budget (0.92 %), moves (none) and hold buffers (3.31 %) are met.
- The top's nets from the bank's `l1_req_`, `seq_`, `cfg_` and `scan_out` outputs carry up to 13.5 fF of wire on
  route 19, against the 5 fF that the bank's constraints give each output. A B0 bank round that sized those drivers
  for 15 fF left the B0 top with 38 pins over 80 ps, but its new wires by the south pins shorted with the top's wires
  onto them, so it was taken back (bank_eco_b0_3, top_eco_b0_17). The B0 layouts are those of make_signoff_7.

No release has been named. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank +10.9 ps; top +11.4 ps; flat +5.4 ps | make_signoff_6, make_signoff_7 |
| Hold at SS and FF, 5 ps uncertainty (A0) | met | bank +8.1 ps; top +10.9 ps (shift, FF) and +15.2 ps (func, FF); flat +8.2 ps at FF | make_signoff_6, make_signoff_7 |
| Hold and setup of B0 (10 ps hold uncertainty) | met at both levels and flat | met: bank hold +3.1 ps, setup +10.9 ps; top hold +5.9 ps, setup +19.5 ps; flat hold +3.2 ps, setup +5.4 ps | make_signoff_7 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels | make_signoff_6, make_signoff_7 |
| Max data transition (A0) | 110 ps | bank 73.8 ps; top 102 ps | make_signoff_6, make_signoff_7 |
| Max data transition (B0) | 80 ps | bank met; top 90 pins over at SS, worst 100.9 ps (missed); flat 93 pins over, worst 102.3 ps | make_signoff_7 |
| B0 change budget, moves, hold buffers | 4 % of cells, 2 um, 10 % of area | bank 0.00 %, top 0.92 %; no cell moved; hold buffers bank 7.87 %, top 3.31 % | make_signoff_7 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | make_signoff_6 |
| SLVT share of cells | at most 32 % | 0.1 % (bank 0, top 350 of 53,507 after its setup ECO stage) | make_signoff_7 |
| Hold buffers (A0) | under 8 % of cell area | 7.53 % (bank 7.87 %, top 3.31 %) | make_signoff_7 |
| Partition utilization | 50 % | 52.3 % of a 32,709 um2 core, within the 3 points that the targets check allows | make_signoff_7 |
| Channels between partitions | at most 12 um | 10.1 um | make_signoff_7 |
| Free M6 tracks in the reserved band | a third, 1,775 of 5,324 | 1,912 | make_signoff_7 |
| SRAM inputs and port nets | 80 ps, 10 ps of hold | met: 0 of 700 SRAM input nets and 0 of 10,983 port nets over 80 ps or under 10 ps of hold | make_signoff_7 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | VDD 1.49 % (bank 0.34, top 1.15), VSS 1.43 % (bank 0.32, top 1.11) | make_signoff_6, make_signoff_7 |
| Clock pins (B0 holds every net to 80 ps) | 80 ps | met: worst 77.1 ps at SS, 55.9 at FF; aclk 62.8 ps | make_signoff_7 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | make_signoff_6 |
| Bank operations per cycle | at least 1.0 | 1.015 | make_signoff_6 |
| On-chip fills behind eight waiting L1 fills | one a cycle | 8 taken on 8 edges | bank_fill_ready_1 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | make_signoff_6 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | bank 30 and 20; top 28 and 20 | make_signoff_6, make_signoff_7 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,564 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,410 placed, without taps and fill, on route 4 and route 12) | make_signoff_6, top_route_12 |
| SRAM macros | 48 | 48 | make_signoff_6 |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. The top's function checks, which take about half an hour
and 32 GB, run beside the rest. Clean clones of 5d2c17d and 4fce4f4 ran it in 25.5 and 29.3 minutes on an otherwise idle machine (ci_9, ci_10), the top's function checks taking all but a few seconds of it, against the aim of 20 minutes. The last landing took 25.3 minutes, so signoff/pending keeps the item open with the earlier times.

| Target | What it does |
|---|---|
| `make ci` | the checks above, with a log per step under `build/ci/` |
| `make place-bank`, `make place-top` | synthesis, floorplan, scan, grid and placement of a level |
| `make route-bank`, `make gds-bank`, `make views-bank` | the bank's clock tree, routing, GDS, and its LEF and Liberty views with the mean register clock arrival of each corner |
| `make route-top`, `make gds-top` | the top's clock trees and routing, then its clock pin, closure and setup ECO stages on the routed database, and the merged GDS |
| `make signoff-bank`, `make signoff-top` | a whole A0 sign-off run of a level (24 and 59 minutes at 8 threads in make_signoff_2; a top run can fill the machine's 47 GB, so run one at a time: alone, the A0 top peaked at 44 GB at 12 threads and the B0 top at 46 GB at 8, and two side by side ran out of memory, see make_signoff_7) |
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
