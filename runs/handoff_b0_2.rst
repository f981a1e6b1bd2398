Hand-off B0 2: the B0 views of the rounds on bank route 10 and top route 19
=============================================================================

``make handoff-b0`` ran at 14:55 UTC in the worktree of make_signoff_7, at 3dedce2, after the whole runs of
bank_b0 and top_b0 in make_signoff_7 had exported the netlists and SPEF that the target copies. It wrote the 24
views of ``build/handoff/b0`` in 3 min 8 s at 4 threads. This is not a run from a clean checkout. Its own checks:

- SDC read-back at SS, written against read back, every pair equal: bank func setup 11.38 ps, hold 19.43 ps,
  transition 5.32 ps; top func setup 19.87 ps, hold 28.88 ps, transition -24.82 ps; the shift files the same way
  for hold and transition.
- Each of the top's three Liberty views reads in a fresh session, as cell ``spc_top`` with 9,331 pins.
- The top's abstract has 9,333 pins, as the routed top does.

The B0 bank's round changed nothing, so its GDS and layout are those of A0. The SDC check's timer is the layout
tool's, on its own extraction, against the B0 limits (80 ps of transition, 10 ps of hold uncertainty). Its
transition slack of -24.82 ps at the top is the B0 top's open transition item as that timer reads it (sign-off:
90 pins over 80 ps, worst 100.9 ps, make_signoff_7). These views are of a B0 that is not signed off: they serve
integration trials, and are not final.
