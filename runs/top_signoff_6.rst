Top sign-off 6: the checks of route 10 beside slack and electrical
==================================================================

More checks of the sign-off command were run on route 10, in groups, from fresh checkouts of 5c3ba9c and later, at
4 threads. DRC, the clock checks, antenna, power, sdc, constrained, exceptions, goals and record were not run on
route 10, so this is no whole run. The testbench, coverage and mutants ran in continuous integration (ci_2).

=========  ======  =========================================================================================
Check      Result  Figure or first item
=========  ======  =========================================================================================
routing    FAIL    0 shorts, 0 opens of 64,857 signal nets, nothing above M7; 2,656 markers of the M5
                   end-of-line keep-out rule, 332 at each bank, between its abstract and the top's ``rf_``
                   wires at the north pins (``inst:u_bank0 and net1010 at 27.312 370.890 um``); 902 s
ir         PASS    drop 0.95 % on VDD (6.66 mV at ``u_bank4``) and 0.90 % on VSS, against 2 %; 870 s
levels     PASS    the bank's whole run bank_signoff_6 judged this GDS and this RTL; 43 s
gatesim    PASS    24 of 24 runs on the synthesized and the final netlist; 195 s
size,      PASS    size 2, structure 7, equiv 6, rtl 6 and crossings 4 items; 204 s
logic
placement  PASS    4 items; 101 s
macros     PASS    7 items; 344 s
grid       PASS    7 items; 313 s
lvs        PASS    7 items; 1,146 s
=========  ======  =========================================================================================

The rules item finished within its time-out at ``patience = 6``, where route 5's had run out on one tile after 30
minutes. Its markers stand where the abstract now carries the bank's own M3 and M5 shapes, grown by one spacing, inside
the north pin strip (bank_abstract_1). The router itself counted no violation there. The shapes are larger than the
bank's metal by that spacing, so some markers may not be faults of the merged GDS, but DRC of the merged GDS was not run
and none of them is set aside here.

With the top's drop, the drop sum of the target script meets: 1.25 % on VDD (bank 0.30 %, top 0.95 %) and 1.18 % on
VSS (0.28 %, 0.90 %) against 3 %. The top's drop is higher than route 5's (0.29 % and 0.46 %); the worst point lies
inside bank 4, and the cause was not looked into.
