Hand-off A0 2: the A0 views of bank route 9 and top route 18
============================================================

``make handoff-a0`` ran in the worktree of make_signoff_4 after its runs, and wrote the 24 views of
``build/handoff/a0``. A first start during the top's B0 sign-off stopped when the disk filled; the second, at
08:38 UTC, took 32 seconds with the views already made. Its own checks:

- SDC read-back, written against read back, by the layout tool's timer: bank func setup 47.80 ps, hold 34.65 ps,
  transition 35.63 ps; top func setup 4.33 ps, hold 37.35 ps, transition 2.09 ps; the shift files the same way.
  Every pair agrees.
- The top's abstract has 9,333 pins, as the routed top does.
- Each of the top's three Liberty views reads in a fresh session, as cell ``spc_top`` with 9,331 pins.

The hand-off check's bad case (``make handoff-check-cases``) was not run again in this session; handoff_a0_1 saw
it refused. The B0 hand-off was not made on these layouts.
