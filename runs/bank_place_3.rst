Bank outline after placement growth
===================================

The floorplan stage sizes the core from the synthesized netlist: the cell area, counted at the size of the
scan twins, and the six SRAMs (7,022 um2), at 50 % utilization and a height of 3.5 times the width. Place 2
came out at 54.1 % because timing-driven placement grew the cell area by 19.4 % (place 1, in
``tools/logs/bank_place.txt``). The floorplan stage had printed::

    floorplan: cells 7009.8 um2, macros 7022.4 um2, core 90.50 x 316.98 um, die 92.66 x 319.14 um

The floorplan now counts the cells at 1.2 times their synthesized area. The bank synthesizes to 39,649 cells
(11,682 flops), against the 25,000 planned, so the outline grows with it.

==================  =================  =================
Figure              before (place 2)   after (place 3)
==================  =================  =================
Die                 92.66 x 319.14 um  97.04 x 334.26 um
Core area           28,688 um2         31,509 um2
Utilization         54.1 %             49.4 %
Worst setup slack   +0.031 ns          +0.013 ns
Reserved M6 band    124.74 um          130.68 um
Free M6 tracks      not counted        1,777 of 5,222
==================  =================  =================

The band is 0.39 of the height, which leaves 34.0 % of the M6 tracks free for the top's buses after the
supply straps. The top's abstracts of the bank still use the planned 81 x 284 um outline and must take this
one. The clock tree, hold repair and routing will add cells that this sizing does not count.
