Bank placement with the first L1 budget
=======================================

The first full bank was synthesized, floorplanned, swapped to scan flops, stitched into 16 chains and placed
with timing-driven global placement and legalization. Timing was read at SS with ideal clocks, the derates and
uncertainty of the functional SDC, and wires estimated from the placement. At that point every south pin
(``seq_``, ``l1_``, ``cfg_``) had a 600 ps budget for the top in both directions, which left the bank 476 ps.

The placement missed by 159 ps, with 20 paths shown failing. They fell into three groups::

    u_compress.pack_one -> access_columns[2]          slack -158.7 (VIOLATED)
    u_compress.check_data[0] -> u_compress.pack_four   slack -120.6 (VIOLATED)
    u_l1_queue.beat -> l1_req_data[*] (output)         slack -107.0 (VIOLATED)

The first two lay inside the compressor and the allocator and were shortened in the RTL in the next revision.
The third was a budget fault: ``l1_req_data`` leaves through the beat mux of the L1 queue, and 476 ps did not
cover the clock-to-output time, the 2:1 mux on 256 bits and the wire to the south edge. The L1 pins feed the
arbiter's first 4:1 level, which is registered under each half of the row at most two bank widths away, so
the top needs far less than 600 ps there. The L1 outputs now carry 450 ps of output delay, and the bank keeps
626 ps. Inputs and the sequencer and configuration outputs keep 600 ps, because they cross up to half the row.

==================  =================  =================
Figure              before (place 1)   after (place 2)
==================  =================  =================
Worst setup slack   -0.159 ns          +0.031 ns
TNS                 -16.723 ns         0.000 ns
Hold (ideal clock)  -0.004 ns          -0.004 ns
Utilization         53.8 %             54.1 %
==================  =================  =================

Place 2 also took the RTL's shorter compressor and allocator paths, so the table mixes both changes. Hold,
the clock tree and routing were not run, and the SRAMs are timed by their typical-only view with a 10 %
derate, so these slacks are estimates.
