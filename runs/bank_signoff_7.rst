Bank sign-off 7: whole run of route 7
====================================

The whole sign-off of bank route 7, the layout with its SRAM clock buffers resized, ran in the build of f37e28e
at 6 threads, alone on the machine but for the top's layout runs at 4 threads, in 28 minutes, with ``--record``
(``runs/excerpts/bank_signoff_7.txt``)::

    PASS  mutants      2 of 2 items passed, 1694 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_fill_latency_cycles=7 bench_ops_per_cycle=1.012 synth_cells=43003 die_area_um2=33654
      core_area_um2=32709 cell_area_um2=9836.2 wire_length_um=6.0988e+05 power_mw=53.374 period_ns=1.111
      setup_slack_ns=0.053867 hold_slack_ns=0.010117 timed_endpoints=52504 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against bank_signoff_6 (route 4): setup +53.9 ps as before, hold +10.1 ps as before, power 53.374 against
53.368 mW, cell area 9,836.2 against 9,836.0 um2. The DRC deck drew 70 of the die's 350 windows. The record item
wrote the figures rather than compare them, so this run passed 28 items against 29.
