Top B0 sign-off 1: the whole B0 run of the top, stopped by the kernel for memory
================================================================================

``make signoff-top-b0 SIGNOFF_THREADS=10`` judged the round of top_eco_b0_6 with the B0 bank of bank_b0_signoff_2,
alone on the machine, from 21:29 UTC. At 21:36 the kernel's out-of-memory killer stopped the run's own main process
and make ended with status 137. At that moment the run held the machine's 47 GB in its own processes: the main
process 14.3 GB, two equivalence proofs of the mutant check 14.0 GB each, and three layout sessions of 2.0 to 2.7 GB.
In top_signoff_10 and top_signoff_11 the killer had taken one of the proofs instead, and those runs went on.

Checks that had ended (``runs/excerpts/top_b0_signoff_1.txt``)::

    PASS  frozen       6 of 6 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 366 s
    OPEN  electrical   7 of 13 items passed, 368 s
            fail slew/func/SS: 101 pins over; worst load_slew43730/A 0.1053 ns (at most 0.08)
    PASS  slack        36 of 36 items passed, 368 s
    PASS  corners      11 of 11 items passed, 372 s

Twenty checks passed and electrical stayed open on the pending slews; mutants, ir, lvs, routing, clocks,
exceptions, constrained, sdc, drc, levels, goals and record had not ended, so the run gives no verdict. A whole
top run needs either fewer threads or no other run beside its mutant proofs; the next try should pin a lower
thread count and record its peak.
