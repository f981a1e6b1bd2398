Top clock trees on the bank's placed and routed views
=====================================================

The first clock tree of the top was built on the views that the bank flow writes after placement. Its clk
tree came out 800 to 940 ps deep, 39 levels at most, with 1,436 ps of slew at some registers::

    [INFO CTS-0901]  Latency 799.8 - 939.6 ps, skew 139.8 ps, largest slew at a register 1436.0 ps

The placed bank has no tree, so its timing view gives the clk pin the capacitance of every flop's clock pin,
and the eight nets into the banks could not be driven. The views of a bank with its tree (clk pin 2.3 fF,
insertion delay 288 to 370 ps at SS) gave a tree of 4 to 17 levels with 80 ps of slew at the worst register.
From then on the top was built only on views written after the bank's clock tree, with both corners loaded.

The builder counts a bank's insertion delay from its view, but it balanced the strip's flops against the
latest flop inside a bank, and it builds the aclk tree apart from clk's. Two steps now follow the builder.
Each bank's clk pin gets 20 ps buffers until its pin arrival plus the middle of its insertion delay meets the
mean arrival of the strip's flops at SS, and the aclk tree gets them at its root until its mean meets clk's,
because the AXI slave and the registers exchange data on aligned edges.

==========================  ==================  ======================
Figure at SS                placed bank views   views after the tree
==========================  ==================  ======================
clk tree depth              5 to 39 levels      4 to 17 levels
clk register slew, worst    1,436 ps            80 ps
clk mean arrival            911 ps              585 ps
Banks' flops from the mean  about -300 ps       -7 to +17 ps
aclk mean arrival           231 ps              566 to 588 ps
==========================  ==================  ======================

The delay buffers set the banks' pins within 17 ps of their aim and aclk within 19 ps of clk. These figures
rest on views that the bank flow wrote while it was still changing, so they are estimates until the top is
built on the bank's released views.
