Top route 8: clock wires buffered after the tree
================================================

Route 8 took the top's flow of 579d3f5 (the bank's band at 0.40, SRAM clocks from BUFx8 pairs, long nets back on
every layer) with the bank's route 5 and its abstract of 662d404. After the tree, ``repair_clock_nets`` put buffers
on the 10 clock wires over 80 um, before the banks' clk pins were delayed to their aim::

    cts: u_bank0 clk at 302.7 ps after 0 delay buffers, aim 288.1 ps
    cts: u_bank4 clk at 327.3 ps after 0 delay buffers, aim 288.1 ps
    cts: u_bank7 clk at 335.9 ps after 0 delay buffers, aim 288.1 ps

The new buffers on the trunks to the far banks made their clk pins 15 to 48 ps late, and the delay buffers can only
make a pin later. The ``rf_`` inputs of the late banks then missed hold against the strip's mean, and their hold
buffers filled the north gap and were placed in the strip, 340 um south of their nets::

    net1003: input1003/Y@346.245,373.005 hold58009/A@336.618,29.025

Global route doubled its wire length to 2,459,515 um and stopped with overflow on 740 gcell edges (GRT-0116). A
stage run of the tree with the tree evened out after the buffering still left the far banks 12 ps late and the near
ones 9 ps early. af59366 gives the 13 clock nets over 80 um double width and spacing instead, which keeps the tree's
balance (banks within -4 to +8 ps of their aim in a stage run on route 8's placement).
