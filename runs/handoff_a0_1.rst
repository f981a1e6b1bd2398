Hand-off A0 1: the A0 views of bank route 7 and top route 15
============================================================

``make handoff-a0`` ran in the build of 1d1c02e's files after top_signoff_11 and bank_signoff_8, and wrote the 24
views of ``build/handoff/a0`` in about two minutes. Its own checks:

- SDC read-back at SS, written against read back: bank func setup 55.52 ps, hold 32.97 ps, transition 27.71 ps;
  top func setup 6.12 ps, hold 39.51 ps, transition 4.05 ps; the shift files the same way. Every pair agrees.
- The top's abstract has 9,333 pins, as the routed top does.
- Each of the top's three Liberty views reads in a fresh session, as cell ``spc_top`` with 9,331 pins.
- ``make handoff-check-cases``: the SDC with one input delay raised was refused.

The SDC check's timer is the layout tool's, so its top setup (6.12 ps) is that of the flow, not sign-off's +2.3 ps.
The B0 hand-off was not made: the top's B0 sign-off exports are missing until a whole top_b0 run has been made.
