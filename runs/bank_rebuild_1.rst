Bank rebuild 1: route 4 made again from a clean checkout
========================================================

The B0 stepping starts from the A0 databases, so they must rebuild exactly. A fresh clone of 0145bc5 with an
empty build folder ran ``make route-bank gds-bank`` at the pinned 4 threads, from synthesis to GDS, in about
six minutes. Its stamps differ from route 4's, because tools/layout_hooks.tcl gained a procedure that the bank
never calls (b5a8987), so every stage was redone.

=================================  ==========================  ==========================
File                               route 4 (708016f)           rebuild (0145bc5)
=================================  ==========================  ==========================
build/bank/route/spc_bank.def      1f33095c5efc2cc8            1f33095c5efc2cc8
build/bank/final/spc_bank.def      7964d6917e076588            7964d6917e076588
build/bank/final/spc_bank.v        b91ee9ea88ad416e            b91ee9ea88ad416e
build/bank/final/spc_bank.gds      4825bcb05fb2ad72            de1db09ba4214301
=================================  ==========================  ==========================

The figures are the first 16 hex digits of each file's SHA-256. The layout and netlist are the same byte for
byte, and so are the flow's own figures (setup +55.4 ps, hold +12.0 ps). The GDS files had the same size and
differed only because the writer stamps the time into the library and cell headers. 18820eb writes both GDS
merges without timestamps, and two merges of the same DEF then gave the same file
(``e5510441749178cb``). That new GDS is not the one that bank_signoff_5 judged, so the bank's whole sign-off
was run again on it (bank_signoff_6).

The bank's abstract, written again from the rebuilt layout by the committed script, equals the default
abstract of route 4 (``6713df6404086c490ec9c1dee065c4f7`` by MD5), and not the abstract grown by one spacing
that an experiment had left in the build folder.
