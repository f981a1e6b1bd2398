Top sign-off 9: whole run of route 14
====================================

The whole sign-off of top route 14 (top_route_14), with bank route 7's final views and GDS and bank_signoff_7 as its
levels report, ran in the build of 64dc2cc at 10 threads, alone on the machine, in about 85 minutes, with
``--record`` (``runs/excerpts/top_signoff_9.txt``)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_park_regs_per_cycle=8 bench_resume_regs_per_cycle=8 bench_cycles=2720 synth_cells=16770
      die_area_um2=3.3144e+05 core_area_um2=3.2959e+05 cell_area_um2=6894.8 wire_length_um=1.0888e+06
      power_mw=441.37 period_ns=1.111 setup_slack_ns=0.004943 hold_slack_ns=0.007401 timed_endpoints=36670
      exceptions=12 excepted_endpoints=536 max_delays_ns=3.333
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against top_signoff_8 (route 13): setup +4.9 ps against +9.7 ps, hold +7.4 ps against +8.9 ps. The DRC deck drew
677 of the die's 3,382 windows. The record item wrote the figures rather than compare them.
