Bank sign-off 4: whole run of route 4 with the record
=====================================================

Route 4 of the bank is route 3 with the router kept off M6 in a 2.16 um strip along the north pins, so that the
abstract leaves those pins open to the top's wires from M6. A fresh checkout of 10c62ab ran the whole sign-off on it
with ``--record``, 8 threads, under the heavy-run lock, in 44 minutes of checks (``runs/excerpts/bank_signoff_4.txt``)::

    PASS  slack        36 of 36 items passed, 796 s
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bank:record: remove the row
    SIGNOFF FAIL bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the bank passed in one run. The record check wrote the run's figures to ``runs/signoff.csv``
and failed only because the pending list still held the row for the missing record; that row is removed with
this record. The bank is signed off once a whole run gives SIGNOFF PASS against the committed figures.

==============================  ===============  ===============
Figure                          bank_signoff_2   bank_signoff_4
==============================  ===============  ===============
Worst setup slack, SS           +65.0 ps         +53.9 ps
Worst hold slack, FF            +8.4 ps          +10.1 ps
Clock latency, SS               331 ps           333 ps
Clock skew, port skew           44.0, 22.6 ps    45.7, 23.8 ps
Clock slew, TT                  35.5 ps          35.2 ps
Drop, VDD and VSS               not measured     0.300 %, 0.281 % (2.1 mV)
Power at TT, workload           not measured     53.4 mW, 36.6 mW of it in the SRAMs
Cell area, utilization          9,841 um2        9,836 um2, 51.9 %
Mutants, all and control        passed           29/30, 20/20
Coverage, lines and branches    passed           100 %, 99.5 %
DRC, stock markers not judged   0                0, 31,449
==============================  ===============  ===============

The one surviving mutant inverts bit 1 of a waiting L1 fill's entry in the spill hold-off match of
``spc_issue`` (line 159). The only branch not covered is the ``else`` at line 172 of ``spc_alloc``. The drop
is the command's static analysis with its own SRAM powers, so it is an estimate, as the command notes. The
deck ran on 70 of the die's 350 windows, drawn by the command.
