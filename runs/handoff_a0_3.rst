Hand-off A0 3: the A0 views of bank route 10 and top route 19 after its setup ECO stage
=========================================================================================

``make handoff-a0`` ran at 14:44 UTC in the worktree of make_signoff_7, at 1b4a675 with edits to two documents
only, after the runs of make_signoff_6 and make_signoff_7 that made the layouts, the GDS and the sign-off netlists
and SPEF that the target copies. It wrote the 24 views of ``build/handoff/a0`` in 2 min 23 s at 4 threads. This is
not a run from a clean checkout. Its own checks:

- SDC read-back at SS, written against read back, every pair equal: bank func setup 11.38 ps, hold 24.43 ps,
  transition 35.32 ps; top func setup 19.87 ps, hold 33.88 ps, transition 2.71 ps; the shift files the same way
  for hold and transition, with setup 7,430.55 ps (bank) and 7,052.23 ps (top) at the shift clock.
- Each of the top's three Liberty views reads in a fresh session, as cell ``spc_top`` with 9,331 pins.
- The top's abstract has 9,333 pins, as the routed top does.
- ``make handoff-check-cases`` ran after it (5 s): the file with one port delay changed
  (``tests/cases/handoff/late_spill_valid.sed``) read back at -130.04 ps of setup against 11.38 ps written, and
  the check refused it.

The SDC check's timer is the layout tool's, on its own extraction. Its top setup figure (19.87 ps) is the one the
setup ECO stage aimed at, not sign-off's (+11.4 ps at SS, make_signoff_7). Its transition slack is against the
A0 limit of 110 ps. The reference pin of the written SDC was not compared with sign-off's choice at TT and FF on
these layouts.
