Top route 11: long clock wires widened at the tree, on route 4's bank
=====================================================================

Widening the 10 long clock nets after routing cost 21 ps of setup (top_eco_a0_1), so a scratch copy of 7c67824's top
flow gave them double width and spacing at the end of the tree stage instead, where the repairs that follow see them.
Floorplan and placement were those of route 10. The tree stage ended at +4.8 ps of setup, but global route overflowed
near the north pins of bank 4 and stopped (GRT-0116), with 2,122,518 um of wire against about 1,283,000::

    [INFO GRT-9011] Tightest area (445.7, 365.9) (448.0, 368.2) um: 294% of what detailed routing can fill; 4.8% of the die is above 100%.

This is the pattern of top route 8: a change in the tree's delays moves the banks' clk pins by a few ps, the ``rf_``
inputs, which meet hold by about the repair's 10 ps margin, then take hold buffers by the thousand, and the north gap
cannot hold them. The change was not taken. Until the ``rf_`` inputs have hold margin to spare, any change to the
top's tree risks this.
