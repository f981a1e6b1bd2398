Top route 16: the closure stage holds the outputs for the flat reference, and the port nets at 12 ps
====================================================================================================

Route 15 left three misses that its closure stage could mend on the routed layout:

- Flat timing of the B0 round on route 15 missed hold by 4.4 ps at FF on ten scheduler outputs
  (``sch_error_valid`` -4.36 ps), where sign-off of the top alone met them by 51.5 ps (``sta.tsv`` of the partial
  run of top_eco_b0_6). Flat timing takes the outputs' reference from a gated bank register
  (``u_bank7/u_compress.check_data[304]``) whose clock reaches it about 66 ps after the launching strip register's,
  and which shares only the trunk with it, so flat timing asks about 56 ps more of the outputs' hold than the
  top alone. The closure stage of route 15 gave the outputs a margin for setup (60 ps) and none for hold.
- 25 ``rf_spill_data`` inputs of bank 2 kept 9.6 to 10.0 ps of hold against the port nets' 10 ps. The closure
  stage repaired hold to the flow's 10 ps margin, and its timer read these nets about 0.4 ps higher than sign-off.
- ``l1_req_data[48]`` reached 81.5 ps at SS, against 80 ps for port nets.

Route 16 (``flow/top/closure.tcl``, commit aa3915e) changes the closure stage alone; the floorplan, placement,
trees, routing and clock pin stage are route 15's, and every earlier stage's DEF is the same file:

1. The outputs of the clk domain get a hold margin of 60 ps (``set_output_delay -min -60``) beside the setup
   margin, in the stage's session only.
2. The stage repairs hold to 12 ps, 2 ps over the flow's margin.
3. The outputs' own nets are repaired against 76 ps (``set_max_transition`` on the outputs, in the session only).

Two forms were tried first, each from route 15's clock pin database (flow timer, SS):

=====================================================  ============  ===========  =================================
Closure stage                                          Setup         Hold         Cells
=====================================================  ============  ===========  =================================
route 15                                               +6.1 ps       +9.2 ps      57,426 (5,956 hold buffers)
aim of 72 ps on every data net, output hold 110 ps     -386.1 ps     +11.1 ps     1,598 buffers inserted, 1,559 resized
output hold margin 110 ps, aim on the outputs alone    +5.5 ps       +11.2 ps     60,449 (8,939 hold buffers)
output hold margin 60 ps (route 16)                    +5.9 ps       +11.1 ps     57,586 (6,109 hold buffers)
=====================================================  ============  ===========  =================================

The aim on every data net put a chain of about twenty BUFx2 on a clk-to-aclk path from the banks to the AXI read
registers, which then missed by 386 ps. The margin of 110 ps came from a misread of the flat gap; the sign-off
figures above give about 56 ps, and 110 ps took 2,983 hold buffers for it. The stage of route 16::

    closure: before the stage setup 6.1 ps, hold 7.9 ps, 0 slew violations
    closure: with 60 ps of output margin setup -38.9 ps, with 60 ps of output hold margin hold -15.7 ps
    closure: 6 pins over the aim of 76 ps
    closure: after the repair setup 0.4 ps, hold 12.0 ps, 0 slew violations
    closure: 0 router markers left
    closure: against the budgets setup 5.9 ps, hold 11.1 ps, 0 slew violations

Route 16's final DEF has MD5 ``8c511ad98317...``. Rebuilt from the floorplan at e988d8d (``make eco-top`` in
the build of main, after the top's hook file changed), every stage's DEF came out the same file.

Sign-off (top_signoff_12)
-------------------------

``make signoff-top SIGNOFF_THREADS=10`` at aa3915e, 22:44 to 23:34 UTC (50 min, largest process 17.4 GB):
SIGNOFF PASS, 30 checks (``runs/excerpts/top_signoff_12.txt``).

- Setup +2.3 ps at SS, hold +9.2 ps: the same worst paths as route 15, which the stage did not touch.
- Worst slew 99.2 ps at SS (``load_slew38478/A``), 85.3 ps at TT, 82.7 ps at FF, against 110 ps.
- Cell area 6,911.8 um2 (route 15: 6,895.7), power 441.38 mW.
- Mutants 28 of 30 (93.3 %) and 20 of 20. The kernel stopped one of the two equivalence proofs of the survivors
  for memory while trial ECO sessions ran beside the run, and the check passed with the note "survivors were not
  tried for equivalence".

A first start of this run, on the stage with the 110 ps margin, was stopped by hand after ten minutes.

Own checks (own_checks_6)
-------------------------

``make scan-shift xcheck flat-timing clock-figures targets TOOL_THREADS=8`` on bank route 7 (bank_signoff_8) and
top route 16 (top_signoff_12), 23:43 to 23:48 UTC:

- scan shift: PASS. Four-state reset (xcheck): PASS, 0 unknown outputs at both levels.
- flat timing: PASS in 6 of 6 sessions. Setup +5.5 ps at SS, hold +10.2 ps at FF (route 15: +5.5 ps and +4.1 ps).
- clock figures: PASS. Worst clock pin 76.2 ps at SS, 65.0 ps at TT, 61.0 ps at FF; aclk 53.9 ps.
- targets: 6 of 7.
  - Port nets now meet: 0 of 9,331 top port nets over 80 ps or under 10 ps of hold (route 15: 26).
  - Hold buffers 6.98 % of the cell area (bank 6.94 %, top 7.45 % in 6,109 cells), against 8 %.
  - SLVT 0 %, utilization 51.9 %, channels 10.1 um, drop 1.25 % and 1.18 %: as before.
  - The M6 band still misses: 1,753 free tracks against 1,775.
