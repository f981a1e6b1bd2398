Hand-off B0 1: the B0 views of the bank round on route 7 and the top round on route 16
======================================================================================

``make handoff-b0 TOOL_THREADS=4`` ran at 03:10 UTC in the clean worktree of 33b0e56 after make_signoff_2, whose
whole runs of bank_b0 and top_b0 had exported the netlists and SPEF that the target copies. It wrote the 24 views
of ``build/handoff/b0`` in 1 min 25 s. Its own checks:

- SDC read-back at SS, written against read back, every pair equal: bank func setup 55.70 ps, hold 27.97 ps,
  transition 3.05 ps; top func setup -0.93 ps, hold 34.60 ps, transition -46.47 ps; the shift files the same way.
- Each of the top's three Liberty views reads in a fresh session, as cell ``spc_top`` with 9,331 pins.
- The top's abstract has 9,333 pins, as the routed top does.

The SDC check's timer is the layout tool's, on its own extraction. Its top figures are those of the round's own
report (setup -0.9 ps), not sign-off's (+6.3 ps), and its transition slack of -46.47 ps is the B0 top's open slew
item as that timer reads it. These views are of a B0 top that is not signed off (make_signoff_2): they serve
integration trials, and are not final.
