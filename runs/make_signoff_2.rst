make signoff 2: both steppings of both levels from a clean checkout
===================================================================

``make signoff SIGNOFF_THREADS=8 TOOL_THREADS=8 SIGNOFF_RECORD=top_b0`` ran in a clean worktree of 33b0e56 with an
empty build folder, from 23:59 to 03:01 UTC (3 h 02 min, largest process 17.5 GB), alone on the machine apart from
the light work named below. ``SIGNOFF_RECORD=top_b0`` had the top's B0 run write its figures, since
``runs/signoff.csv`` had no row for it; the other three runs compared theirs. Excerpt:
``runs/excerpts/make_signoff_2.txt``.

=====================  ==================  =====================================================================
Step                   Time, UTC           Result
=====================  ==================  =====================================================================
bank build             23:59 to 00:01      route 7, final DEF the same file as in the build of main
bank sign-off          00:01 to 00:26      SIGNOFF PASS, 28 checks: setup +53.9 ps, hold +10.1 ps
top build              00:26 to 00:34      route 16, final DEF the same file (MD5 8c511ad98317...)
top sign-off           00:34 to 01:33      SIGNOFF PASS, 29 checks: setup +2.3 ps, hold +9.2 ps, slew 99.2 ps
A0 own checks          01:33 to 01:39      scan shift, xcheck, flat timing, clock figures pass; targets 6 of 7
bank B0 round          01:39               2 added, 3 resized, none moved; final DEF the same file
bank B0 sign-off       01:39 to 02:02      SIGNOFF PASS, 29 checks
top B0 round           02:02 to 02:04      768 resized (1.33 %), largest move 1.948 um; the same DEF as top_eco_b0_10
top B0 sign-off        02:04 to 02:59      SIGNOFF OPEN, 28 checks passed, electrical open on the pending slews
B0 own checks          02:59 to 03:01      bank 3 of 3; top 3 of 4 (transition); flat timing at 10 ps passes
=====================  ==================  =====================================================================

Verdicts:

- bank: SIGNOFF PASS, top: SIGNOFF PASS, bank_b0: SIGNOFF PASS.
- top_b0: SIGNOFF OPEN (not signed off). Electrical fails only under the pending row ``top_b0:electrical:slew/*``:
  99 pins over 80 ps at SS (worst 118.0 ps at ``rebuffer14918/A``), 8 at TT, 6 at FF. Setup +6.3 ps, hold +4.2 ps
  at 10 ps of uncertainty, frozen 6 of 6. Its record item wrote 16 figures.
- The lock item was not applicable in all four runs: the worktree lay outside the project's folder, where the
  command finds no locked limits to compare. The lock check passed in top_signoff_12, run in the project's
  folder on the same limits.
- In both top runs the kernel stopped one of the mutant check's two equivalence proofs for memory, and the check
  passed at 28 of 30 and 20 of 20 with the note "survivors were not tried for equivalence". Nothing heavy ran
  beside them. A watchdog outside the project, on this machine, marked the proofs as the kernel's first choice
  when memory runs out, so that the run's main process was not the one stopped, as it was in top_b0_signoff_1.
  The mutant figures of both top runs therefore stand without the proof of the two survivors.

Own checks, A0 (bank route 7, top route 16):

- scan shift PASS (16 and 133 chains), four-state reset PASS.
- flat timing PASS: setup +5.5 ps at SS, hold +10.2 ps at FF.
- clock figures PASS: worst clock pin 76.2 ps at SS, 65.0 ps at TT, 61.0 ps at FF; aclk 53.9 ps. Mean clk arrival
  at SS 608.5 ps at the strip's 3,506 registers and 613.8 ps at the 98,784 of the partitions; skew 58.8 ps over
  all registers.
- targets 6 of 7: the M6 band misses (1,753 free tracks against 1,775); the port nets now meet (0 of 9,331).

Own checks, B0:

- bank: budget 0.01 %, moves 0 um, hold buffers 6.94 %: 3 of 3.
- top: budget 1.33 % (768 resized of 57,578), largest move 1.948 um (``rebuffer24287``), hold buffers 7.45 %; the
  transition check fails with 100 of 2,155,884 pins over 80 ps at SS or FF, worst 116.97 ps (pending row
  ``b0_transition_top``).
- flat timing at 10 ps of hold uncertainty: PASS in 6 of 6 sessions, setup +6.8 ps at SS, hold +5.2 ps at FF. On
  route 15 this check missed hold by 4.4 ps; the output hold margin of route 16's closure stage mends it.

While the run went on, one bank layout of the M6 band trial ran in a separate worktree (00:00 to 00:02, 4 threads),
and records were written. make ended with status 2, since the targets and the top's B0 own checks failed.
