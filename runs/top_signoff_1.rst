Top timing and electrical sign-off of the first routed layout
=============================================================

The sign-off command's slack, electrical and clocks checks were run on the DEF of top_route_1, through a copy
of the top configuration that names the bank views the layout was built with (the bank flow rewrote its own
views during the run). The excerpt is in ``runs/excerpts/top_route_1.txt``.

Port buffers
------------

The electrical check asks for a buffer or pad at each port that switches. A bank pin is neither, so every rf_
port of the top has a buffer of its own in the north band, as the bank's budget of 25 ps for the top's buffer
and stub assumes. All 8,368 rf_ ports and every sch_, l1_ and axi_ port passed. Three scan inputs failed::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[129], scan_in[130], scan_in[132]

The scan stitch had given each top chain's input a buffer, and the later repairs took three of them out
again. The stitch now marks its port buffers so that the repairs keep them.

Hold in the shift mode
----------------------

The functional SDC bounds the scan ports without a hold check, and the flow repaired hold only there, so the
first flop of three top chains missed hold in the shift mode::

    fail hold/shift/SS: -0.077888 ns (at least 0), scan_in[132] to u_axi_slave.write_address[7]$_DFFE_PP_/SI

A second session after the clock trees now reads the shift SDC with the trees built and repairs hold at SS
and FF, which left 11.0 ps at its end.

Clocks
------

The clocks check passed all 16 items (clock-pin slew at TT, and the registers on port paths near the mean
arrival at every corner), after 36 minutes. The banks' pins were set so that the middle of each bank's
insertion delay meets the strip's mean arrival, and the aclk tree was delayed to clk's mean.

Setup and slew
--------------

==========================  ===================  =====================
Check                       top_route_1          cause
==========================  ===================  =====================
setup func SS               -115.6 ps, 224 ends  long paths across the row
hold func, every corner     met                  -
hold shift SS, TT, FF       -77.9, -59.2, -49.2  scan inputs, no repair
slew SS (110 ps)            20 pins, worst 143   no repair after routing
port buffers                3 ports              buffers taken out
clocks                      16 of 16 passed      -
==========================  ===================  =====================

The worst setup path runs from ``u_bank4/l1_req_data[141]`` into the east half of the arbiter: 751 ps of it
are inside the bank (clock insertion and its output path), and the top's 4:1 mux and wires take 690 ps of the
450 ps that the budget gives the top. The other misses are the enables, broadcast and response paths across
the row of top_groute_1. The slew misses came from cells that the last setup repair made smaller. The detailed
route stage now repairs timing and limits on extracted wires and routes again, and the global route stage
repairs slew once more after setup.
