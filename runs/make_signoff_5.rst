make_signoff_5: every level and both steppings, with the B0 top's round of threshold flavours
==============================================================================================

- Command: ``make signoff SIGNOFF_THREADS=8 TOOL_THREADS=8 SIGNOFF_RECORD="bank top bank_b0 top_b0"`` in a clean
  worktree of 548d44d inside the project's folder (the lock compared), with an empty build folder, from 10:36 UTC.
- At 12:27 UTC, when the run had reached the B0 top's sign-off (its round made with 548d44d's script), the run was
  stopped and the worktree moved to 90feffa, which changes only ``flow/top/eco_b0.tcl`` (the round keeps a faster
  flavour short of the aim, top_eco_b0_16), ``signoff/pending`` and records. The remaining targets
  (``signoff-top-b0``, ``eco-checks-bank``, ``eco-checks-top``, ``flat-timing-b0``) then ran in that build with the same
  settings; make rebuilt the B0 top's round, since its script had changed, and nothing before it. They ended at
  13:21 UTC. So the A0 levels, their own checks and bank_b0 are 548d44d's, whose inputs to them equal 90feffa's, and
  top_b0 is 90feffa's.

Verdicts:

- bank (route 9): SIGNOFF PASS, 28 checks; setup +53.6 ps, hold +8.8 ps.
- top (route 18): SIGNOFF PASS, 29 checks; setup +2.4 ps, hold +8.2 ps, 440.8 mW.
- A0 own checks: scan shift 16 of 16 and 133 of 133 chains, four-state reset, flat timing 6 of 6, clock figures
  (worst clock pin 75.8 ps at SS), targets 7 of 7: all pass, with the figures of make_signoff_4.
- bank_b0: SIGNOFF OPEN, 28 passed; open: frozen (``tool:`` row, the round changed nothing); hold +3.8 ps at 10 ps.
- top_b0: SIGNOFF OPEN, 28 passed; open: electrical (118 pins over 80 ps at SS, 7 at TT, 5 at FF, worst 99.9 ps at
  load_slew36264/A) and levels (bank_b0 is open); setup +19.4 ps at SS, hold +3.2 ps, frozen passed, DRC and LVS
  passed.
- B0 own checks: bank 3 of 3; top 3 of 4: budget 1.25 % (3 added, 681 resized of 54,627), no cell moved, hold
  buffers 4.67 % (3,733); transition fails, 121 of 2,150,595 pins over 80 ps, worst 101.48 ps. Flat timing of the B0
  levels passes: setup +17.4 ps at SS, hold +3.9 ps at FF.

Excerpt of the top_b0 log::

    PASS  frozen       6 of 6 items passed, 269 s
    OPEN  electrical   7 of 13 items passed, 311 s
            fail slew/func/SS: 118 pins over; worst load_slew36264/A 0.09994 ns (at most 0.08), rebuffer14397/A 0.09945 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 311 s
    PASS  lvs          7 of 7 items passed, 811 s
    PASS  drc          3 of 3 items passed, 2984 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN top_b0 (not signed off): 28 passed; open: electrical, levels; not applicable: antenna, rebuilt, faults, record

Not done in this run: the B0 hand-off (``make handoff-b0``) and release runs of top, bank_b0 and top_b0.
