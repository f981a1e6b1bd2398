Bank route 7: the SRAM clock buffers resized on the routed layout
================================================================

B0 holds every net to 80 ps and keeps the A0 clock trees. On route 4 the bank's six SRAM clock pins saw 82.1 to
83.1 ps at SS (bank_eco_b0_1), each driven by a BUFx4f of the tree. Built with BUFx6f in the tree stage (bank route
6), the whole bank was legalized and repaired again and its ports' arcs moved by up to 200 ps.

Route 7 keeps route 4's flow up to the routed layout and adds a clock pin stage (``flow/bank/clock_pins.tcl``,
procedure in ``flow/clock_pins.tcl``) before fill. On the extracted wires at SS it finds the clock nets with any
pin over 72 ps, the driver's own output included, gives each driver the smallest larger buffer of the list that
brings its output net and its input net under 72 ps, legalizes with every other cell locked (at most 2 um), takes
out the wires of the touched nets, and routes them again. The driver's own pin counts because the SRAM's clock pin
measures slew between other thresholds: the driver's output reads about 20 ps more than the SRAM's pin.

The make flow of f37e28e, at 4 threads, built the bank from synthesis to GDS and views in a clean build folder::

    clock pins: 6 clock nets with a pin over 72 ps at SS
    clock pins: sram_clock_pin_0 from BUFx4f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, sram_clock_pin_0/Y from 82.0 to 57.2 ps
    ...
    clock pins: sram_clock_pin_5 from BUFx4f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, sram_clock_pin_5/Y from 82.9 to 57.7 ps
    clock pins: 6 cells resized, wires of 12 nets taken out
    clock pins: 0 router markers left

The flow's own figures after fill are those of route 4: setup +55.4 ps, hold +12.0 ps, cell area 9,836.2 um2.

Planning views. The stage changes the bank's views a little, and the top's timing-driven placement starts from a
different placement for any change of the views it reads (seen on every top trial with new bank views). The flow
therefore also keeps the routed layout with fill only in ``build/bank/plan``, with its slow and fast views and
abstract, for the top's floorplan, placement, clock trees and routing. That layout equals route 4's final DEF
(MD5 ``f2af9721aa736d5652e654d6c8252c25``). The final views were compared with the planning views arc by arc
(largest table entry of each of 3,302 arcs of the slow view): the ports' arcs change by at most 1.37 ps
(``rf_spill_wave[3]`` setup), mean 0.02 ps; the clock pin's min and max clock tree paths by -10.5 and -9.6 ps, as
the SRAM sinks are reached earlier; the mean register clock arrival is 319.44 ps against 319.45 ps.

The whole sign-off of this layout is bank_signoff_7.
