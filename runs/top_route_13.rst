Top route 13: route 12 with the bank's cuts in its abstract
===========================================================

top_signoff_7 failed DRC on five V4.S.1-2-3 markers, where the top's router had dropped a VIA45 onto an M5 pin 48 nm
from the bank's own VIA45 under it. 8505a61 keeps the bank's V2 to V5 cuts inside the north pin strip in the abstract
as obstructions (10,456 shapes in the strip against 6,361 before). The make flow of 8505a61 rebuilt the top in the
shared build at 4 threads in 14.7 minutes.

The cuts change nothing before detailed routing. The floorplan, placement, tree and global route are those of route
12, file for file:

======================================  ================================
File                                    MD5, route 12 and route 13
======================================  ================================
build/top/floorplan/spc_top.def         04d94c64b36d14971ef6d0828749a9e1
build/top/place/spc_top.def             c327ce6f8e39170380d420c01bcbc77d
build/top/cts/spc_top.def               6df8e06122de36c4983aa5796f004648
build/top/groute/spc_top.def            e37c5c5c296048e7a9a0c33d9b7cd0b0
======================================  ================================

The routed DEF differs (route 13: ``3feeda1bdd23b2c91c7808e402b4bb4e``). The routed repair took another way::

    [INFO RCX-0910] Routed: setup slack -148.681, total -12675.685, hold slack 10.994, pins at or over limits 2.
    [INFO RCX-0911] Round 1 kept: setup slack -16.556, total -397.339, hold slack 11.037, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 13.620, total 0.000, hold slack 11.060, pins at or over limits 0.

The final detailed route left 0 violations. The whole sign-off run of this layout is top_signoff_8. A second build of
route 13 from a clone was started beside that run and stopped at detailed routing, when the machine's memory ran out;
so route 13's routed DEF has been made once, and its rebuild rests on route 12's, whose stages up to global route it
shares and whose routed DEF two builds made alike.
