Top testbench on the RTL
========================

The sign-off command ran its function checks on the top RTL, ``signoff run signoff/top.toml --only
lock,design,bench``, with 4 threads. Run 1 took the RTL of 570751e; run 2 the same RTL with the core reset to each
bank taken from a register of its own (a copy of the second delay register), which keeps every reset edge where
it was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 68 s
    figures: bench_park_regs_per_cycle=8 bench_resume_regs_per_cycle=8 bench_cycles=2720

All twelve runs of the testbench print ``BENCH PASS`` in both runs:

==============  ============  ==========================================================
Run             cycles        covers
==============  ============  ==========================================================
workload        2,720         park and resume figures (8.0 and 8.0 registers a cycle)
overflow        5,532         every bank overflowing under L1 backpressure (R2)
fill_stall      994           one fill link held not ready in mid-resume (R3, S3)
resume_sweep    894           a resume offered in every cycle of a park (R8)
repark          1,078         a parked wave parked twice, a park during a resume (R9, S5)
reset_core      1,416         rst_n alone in mid-traffic, first edges (R10, S2)
reset_axi       418           aresetn alone in mid-traffic, first edges (R10, S2)
axi             1,520         every register, byte strobes, W1C bits, unmapped addresses
store_full      3,904         the granule store filled exactly, then overflow
bounds          13,616        L1 bound at several queue phases, slot search, resumes behind a park (S1)
random 1 and 2  3,298, 3,504  random mixed traffic over many waves
==============  ============  ==========================================================

Mutants and coverage were not part of these runs; continuous integration runs them.
