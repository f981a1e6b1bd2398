Top ECO B0 17: the B0 round on top route 19 with the bank sized for the top's loads
====================================================================================

``make eco-top`` at ecfb189, 4 threads, 15:53 to 15:55 UTC, in the worktree of make_signoff_7 (not a clean checkout),
on the B0 bank of bank_eco_b0_3, whose drivers of the south-bound outputs the bank's round had sized for 15 fF. The
round is the one of make_signoff_7: threshold flavours alone, then a setup repair by flavour. Flow's timer, by its
reading of the A0 sign-off parasitics, then its own extraction after the round::

    eco: A0 layout, SS setup -15.3 ps hold 29.0 ps, FF setup 211.0 ps hold 10.2 ps, 396 pins over their slew limits
    eco: after the flavour swaps, SS setup -15.3 ps hold 29.0 ps, FF setup 211.0 ps hold 10.2 ps, 37 pins over their slew limits
    eco: 447 drivers swapped to a faster flavour, then 0 upsized
    eco: after the setup repair, SS setup 19.4 ps hold 29.0 ps, FF setup 211.0 ps hold 10.2 ps, 37 pins over their slew limits
    eco: after the round, SS setup 10.4 ps hold 28.9 ps, FF setup 212.3 ps hold 10.1 ps, 215 pins over their slew limits

With the bank views of make_signoff_7 the same round read 448 pins on the A0 layout and 93 after its swaps. The new
views put the A0 top at -15.3 ps of setup (from +11.2 ps); the path behind that was not read, and the setup repair
swapped 68 cells to recover it. In all, 515 cells were swapped (0.96 %), none moved, no net routed again.

Whole B0 sign-off of the top (``make signoff-top-b0 SIGNOFF_THREADS=8``, ecfb189, from 16:38 UTC,
``runs/excerpts/top_eco_b0_17.txt``):

- electrical: 38 pins over 80 ps at SS (90 in make_signoff_7), worst 100.3 ps at ``rebuffer12298/A``; 2 at TT and
  2 at FF, as before. None of the 21 bank output pins of make_signoff_7 is over; the 38 are pins of the top's own
  cells in the strip.
- slack passes (36 of 36), and so do frozen, IR, power, the mutants, the function checks and levels (the bank's
  B0 signed off). The DRC of the merged GDS passes (3 of 3).
- Verdict: SIGNOFF FAIL top_b0, 28 passed; failed routing and LVS; open electrical (16:38 to 18:34 UTC).
- routing fails with 345 markers, 304 of them M5 shorts, and LVS fails with 14 shorts. Every marker lies between
  30.288 and 30.648 um, within 0.41 um of the south edge of a bank (at 30.24 um), between a wire of the top and the
  bank. The bank's round routed 615 nets again, the port nets among them, and its new wires near the south pins
  changed the bank's abstract there: within 0.5 um of the edge, 26 M3, 47 M4 and 6 M5 obstruction shapes are new
  against the A0 abstract. The top's wires onto the pins were routed against the A0 abstract and are not routed again
  by the top's round, so they now cross the bank's metal.

The bank's change was therefore taken back (constraints as at make_signoff_7), and build/bank_b0 and build/top_b0
were restored to the outputs of make_signoff_7. A bank round that sizes the output drivers must keep its new wires
out of the south pin region, as the A0 flow keeps M6 out of the north pin strip, or the top's round must route the
affected pin nets again; neither was tried.
