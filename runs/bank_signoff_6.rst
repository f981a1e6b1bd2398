Bank sign-off 6: whole run of route 4 on the GDS without timestamps
==================================================================

Route 4 was rebuilt file for file from a clean checkout (bank_rebuild_1), and its GDS is now written without
timestamps (18820eb), so the file differs from the one that bank_signoff_5 judged. The whole sign-off was run again on
it from a fresh checkout of 1204454, at 4 threads, in 94 minutes::

    PASS  mutants      2 of 2 items passed, 4632 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_fill_latency_cycles=7 bench_ops_per_cycle=1.012 synth_cells=43003 die_area_um2=33654
      core_area_um2=32709 cell_area_um2=9836 wire_length_um=6.0988e+05 power_mw=53.368 period_ns=1.111
      setup_slack_ns=0.05387 hold_slack_ns=0.010119 timed_endpoints=52504 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lies within the record of bank_signoff_4, as the layout is the same. The goals now include the outline
at RTL freeze (33,654 um2), which the die meets exactly.
