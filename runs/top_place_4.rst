Top placement with slew repaired after the setup repair
=======================================================

Run top_place_3 left 134 slew violations at 110 ps. Most sat on the placement's own buffers and on the long
request wires out of the banks (``u_bank2/l1_req_data``), after the setup repair had made cells smaller on
paths that met. The placement stage now runs repair_design again after repair_timing, before legalizing.

The RTL changed between the two runs (9a98926 against de98379), so the slack figures compare two netlists.
The two RTL paths that missed in top_place_3 meet here, the arbiter's half-to-half enable by 73.6 ps and the
stored-register counter by 85.9 ps. The worst path is now the east bank's free-granule count, which crosses
the row into the AXI read mux::

    u_bank7/cfg_free_granules[0] -> u_axi_slave.axi_rdata[0]    slack 9.48 (MET)

===============  ==================  ==================
Figure           top_place_3         top_place_4
===============  ==================  ==================
WNS              -0.054 ns           +0.009 ns
TNS              -0.087 ns           0.000 ns
Slew misses      134                 95
Cells            43,744              42,449
Cell area        5,149 um2           5,005 um2
===============  ==================  ==================

The bank views are those of top_place_3, written from the placed bank, so the figures are estimates. The 95
slew misses that remain are on nets from bank pins and on repeater chains along the strip, which the clock
tree stage's repair must take up. Hold before the tree is -4 ps.
