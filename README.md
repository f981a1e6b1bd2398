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

This is the A0 stepping, laid out again after a mend of the bank's fill ready prediction, and the B0 stepping by
ECO. The RTL is frozen at commit 52ebef0, which holds that mend. The bank is signed off on its new layout. The top
is not: its new layout misses setup at SS by 9.2 ps on 18 endpoints. B0 is not signed off on the new layouts,
whose ECO rounds ran without sign-off. The layouts are the bank's route 10 and the top's route 19:

- The fill ready of the bank asks the L1 wait queue for a free place only when the entry in its port register may
  be overflowed in the next cycle, so L1 fills that wait no longer hold back fills of entries held on chip
  (bank_fill_ready_1). The look-up of that entry's overflow bit is now the bank's worst path, from the `seq_fill`
  pins.
- The bank's hold repairs pad the `rf_` inputs 15 ps past their budget, so that the top's 4.32 um north gap keeps
  few hold buffers (bank route 10). Without it the top's second global route overflowed that gap.
- The bank builds its six SRAM pin clock buffers as BUFx6f, and its floorplan keeps the outline at RTL freeze, 98.766
  x 340.74 um (bank route 10).
- Inside the reserved band the partition keeps only every second M6 strap pair (bank route 8), and every net of the
  bank is held under 76 ps on the routed wires (bank route 9).
- The top's clock pin and closure stages leave to sign-off DRC one kind of router marker: a sliver under 18 nm
  between one top net and a partition's grown abstract metal. Route 19 has 8 of them, one at `l1_rsp_data[43]` of
  each bank (top route 19).

The figures below come from the runs of make_signoff_6: the targets of `make signoff`, run one after another in
one worktree inside the project's folder (the lock compared), from 00:25 to 03:47 UTC. The bank's layout and
sign-off are those of bff6c1d, and the top's layout and sign-off those of f884d61, whose inputs to the bank's layout
and sign-off are the same. The build folder held earlier stages of the same inputs, which make took over by their
content, so the run is not one of a clean checkout.

- bank: SIGNOFF PASS, 28 checks, the lock compared. Setup +10.9 ps on the new path from `seq_fill_wave[4]` to
  `u_issue.fill_ready_q`, hold +8.1 ps, worst slew 73.8 ps, 53.24 mW, static drop 0.34 % and 0.32 %.
- top: not signed off. Its sign-off failed slack: setup -9.2 ps at SS on 18 of 13,670 endpoints, the worst from
  `u_bank0/l1_req_data[52]` to the L1 arbiter's first stage. Every other check that ended passed, hold, transition,
  LVS, routing, power and IR drop among them. The run was stopped in its DRC check at 281 of 677 windows, about
  75 minutes short of its end; DRC, levels and goals were not judged, and the 8 slivers left to sign-off DRC were not
  judged either.
- Own checks of A0: scan shift (16 of 16 and 133 of 133 chains), four-state reset and the clock figures (worst clock
  pin 77.1 ps at SS) pass. Flat timing fails setup at SS (-12.3 ps) and meets hold (+8.2 ps at FF). The targets
  check was not run, since it reads the top's sign-off report.
- B0: the rounds ran on the new layouts (`make eco-bank eco-top`, after the top's sign-off was stopped), but no B0
  sign-off and no own B0 check did. The bank's round changed nothing (hold +5.1 ps at FF with 10 ps of uncertainty,
  by the flow's timer). The top's changed 747 cells (1.40 %), 737 of them by threshold flavour, and moved none. By
  the flow's timer it ends at setup +7.9 ps at SS and hold +8.8 ps at FF, with 284 pins over 80 ps and the 8
  slivers. No release has been named.

| Level | Layout | Sign-off | Open |
|---|---|---|---|
| bank | route 10: the mended RTL, `rf_` inputs padded for hold, BUFx6f at the SRAM clock pins, the outline at RTL freeze | SIGNOFF PASS, 28 checks: setup +10.9 ps, hold +8.1 ps, worst slew 73.8 ps | none |
| top | route 19: placed and routed again on bank route 10's views, closure repairing hold to 15 ps, 8 slivers left to sign-off DRC | SIGNOFF FAIL: setup -9.2 ps at SS on 18 endpoints; hold and transition pass; run stopped in DRC | setup; DRC, levels and goals not judged |
| bank B0 | ECO round on route 10: nothing to mend, the A0 layout unchanged | not run | the stepping |
| top B0 | ECO round on route 19: 10 cells added and 737 resized (1.40 %), no move; flow timer setup +7.9 ps, 284 pins over 80 ps | not run | the stepping |

The B0 records of route 9 and route 18 (make_signoff_5, top_eco_b0_11 to _16) describe the B0 round and its open
items on the layouts before the mend. Every open item stands in [signoff/pending](signoff/pending) with its figure
and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV | 1.111 ns | bank +10.9 ps; top -9.2 ps on 18 of 13,670 endpoints (missed); flat -12.3 ps (missed) | make_signoff_6 |
| Hold at SS and FF, 5 ps uncertainty (A0) | met | bank +8.1 ps; top met (every hold item of its slack check passes); flat +8.2 ps at FF | make_signoff_6 |
| Hold and setup of B0 (10 ps hold uncertainty) | met at both levels and flat | not measured on routes 10 and 19; on routes 9 and 18, hold +3.8 and +3.2 ps, setup +53.6 and +19.4 ps | make_signoff_5 |
| AXI4-Lite clock, scan shift clock | 450 MHz divided, 100 MHz | met in the func and shift modes at both levels (the top's miss is on clk) | make_signoff_6 |
| Max data transition (A0) | 110 ps | bank 73.8 ps; top within 110 ps (electrical 13 of 13) | make_signoff_6 |
| Max data transition (B0) | 80 ps | not measured on routes 10 and 19; on route 18, 118 pins over at SS, worst 99.9 ps (missed) | make_signoff_5 |
| B0 change budget, moves, hold buffers | 4 % of cells, 2 um, 10 % of area | by the rounds' own figures on routes 10 and 19 (the own check not run): bank 0.00 %, top 1.40 %, no cell moved; hold buffer share not measured | make_signoff_6 |
| Port budgets | 445, 500, 610 and 1,100 ps | in the constraints of both levels, checked by `constrained` | make_signoff_6 |
| SLVT share of cells | at most 32 % | not measured on routes 10 and 19; A0 0 % on routes 9 and 18 | make_signoff_4 |
| Hold buffers (A0) | under 8 % of cell area | not measured on routes 10 and 19; 6.79 % on routes 9 and 18 | make_signoff_4 |
| Partition utilization | 50 % | not measured on route 10 (same outline, 136 um2 more cell area than route 9); 51.9 % on route 9 | make_signoff_4 |
| Channels between partitions | at most 12 um | 10.1 um (pitch 108.864 um, partition 98.766 um, from the top's floorplan) | make_signoff_6 |
| Free M6 tracks in the reserved band | a third, 1,775 of 5,324 | not measured on routes 10 and 19; 1,912 on routes 9 and 18 | make_signoff_4 |
| SRAM inputs and port nets | 80 ps, 10 ps of hold | not measured on routes 10 and 19; met on routes 9 and 18 | make_signoff_4 |
| Static drop per rail, both levels added | at most 3 % (1 % bank, 2 % top) | bank 0.34 % VDD and 0.32 % VSS; the top's ir check passed (2 of 2) | make_signoff_6 |
| Clock pins (B0 holds every net to 80 ps) | 80 ps | met: worst 77.1 ps at SS, 62.4 at TT, 55.9 at FF; aclk 62.8 ps | make_signoff_6 |
| Fill latency of a register held on chip | at most 8 cycles | 7 | make_signoff_6 |
| Bank operations per cycle | at least 1.0 | 1.015 | make_signoff_6 |
| On-chip fills behind eight waiting L1 fills | one a cycle | 8 taken on 8 edges (14 before the mend) | bank_fill_ready_1 |
| Registers per cycle on resume and park | at least 8.0 | 8.0 and 8.0 | make_signoff_6 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | bank 30 and 20; top 28 and 20 | make_signoff_6 |
| Cells at 256 granule rows | 25,000 a bank, 15,000 top (planned) | 43,564 synthesized standard cells a bank and 16,770 in the top's logic (71,172 and 57,410 placed, without taps and fill, on route 4 and route 12) | make_signoff_6, top_route_12 |
| SRAM macros | 48 | 48 | make_signoff_6 |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. It checks the locked limits, runs the sign-off command's
design, testbench, mutant and coverage checks on both levels, the reference model's self-test, the bank flow through
global placement with its equivalence check, early sign-off and floorplan check, the top's synthesis with its early
sign-off, and the floorplan check on its known bad inputs. The top's function checks, which take about half an hour
and 32 GB, run beside the rest. A clean clone of 1a4eb27 ran it in 25.1 minutes beside a layout run (ci_8), and one of e3afa86 in 18.5 minutes alone (ci_7), against the aim of 20 minutes; the last landing took 17.9 minutes and earlier ones 20.5, 25.9 and 26.3, so signoff/pending keeps the item open.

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
