Top route 10: the A0 top rebuilt from the committed scripts
===========================================================

The top that closed with the abstract opened at the north pins (bank_abstract_1) was made in a scratch checkout of
0145bc5 with the new abstract script. Route 10 checks that the committed scripts make the same layout. A clean clone
with an empty build folder rebuilt the bank's route 4 and its views and abstract, and then the top from synthesis,
at the pinned 4 threads.

The first attempt, at d983e35's constraints, found the scan chains of the top by query. Before the chains are
stitched the aclk chain's ports meet no flop, so they took the clk bound of 1111 ps in place of 2222 ps during
placement, and the placement came out different: global route read -207.1 ps of setup and -15.8 ns TNS against
-132.2 ps and -13.0 ns. ef82595 returns the constraints to the fixed chain numbers, and the second attempt gave the
same files as the scratch run at every stage:

====================================  ================  ================
File (first 12 hex digits of MD5)     scratch run       route 10
====================================  ================  ================
build/top/synth/spc_top.v             a23daf5d06f0      a23daf5d06f0
build/top/floorplan/spc_top.def       04d94c64b36d      04d94c64b36d
build/top/place/spc_top.def           49c510d9910a      49c510d9910a
build/top/cts/spc_top.def             e1548b7f257c      e1548b7f257c
build/top/groute/spc_top.def          922f4d6dbe2a      922f4d6dbe2a
====================================  ================  ================

The routed repair started from the same figures (``Routed: setup slack -77.110``). A placement that moves this much
for a change in one bound on five ports shows how close the row-crossing paths are to the period: the finding of the
chains by query stays open until those paths have margin.
