Top global route without the arbiter's fences
=============================================

The first global route of the top, with the strip 20 um tall and the arbiter's three stages fenced (60 um
wide under each half and at the centre), did not close. It left 125,857 tracks of overflow, nearly all on the
horizontal layers, and 80 % of it between x = 450 and 500 um, at the east edge of the centre fence::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 474% near (462.8, 1.1) um.
    [ERROR GRT-0116] Global routing finished with congestion.

A fence keeps every other cell out as well as its own in. The sequencer's and the registers' logic, which
talks to the arbiter's centre stage, was pushed to both edges of the fence and wired across it, so the cells
piled up along its sides and their nets ran 60 to 120 um through it. Widening the fences to 120 um made it
worse: 5,075 slew misses after placement and a worst setup slack of -2.4 ns, on nets that a full adder at
one edge drove to the other.

The fences are gone. The placer puts each half's 4:1 stage near its banks and the centre stage near the L1
pins by connectivity, and the placement stage prints where each stage landed (west half median x = 313 um,
east half 542 um, centre 472 um, against the die's centre at 436 um). The strip was raised to 30 um at the
same time, for more horizontal tracks under the buses.

==========================  ======================  ========================
Figure                      20 um strip, fenced     30 um strip, no fences
==========================  ======================  ========================
Global route overflow       125,857 tracks          0
Wire length                 1,838 mm                1,232 mm
Setup after the tree, SS    -48 ps                  +7.7 ps
Setup after repair on GR    not reached             -135.8 ps
Hold after repair on GR, FF not reached             +5.5 ps
Cells                       60,849                  57,130
==========================  ======================  ========================

The setup misses left after the repair on global routes are long paths across the row that the RTL sets:
the CTRL register's enables from ``u_registers`` to the east banks (``u_bank7/cfg_store_enable``, -136 ps),
the resume broadcast's all-taken decision, and the L1 response data from the centre to the end banks.
