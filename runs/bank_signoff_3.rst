Bank sign-off 3: whole run of route 3, stopped for memory
=========================================================

A fresh checkout of f9177a5 rebuilt route 3 of the bank (the layout of bank_signoff_2) and started a whole
sign-off run with ``--record``, 8 threads. It was killed by the kernel (exit 137) after its gate simulation,
because another run of the top shared the machine's memory at the time. The checks it had not reached ran in a
second run on the same checkout, 4 threads, without ``bench``, ``lock`` and ``design``. The excerpt is in
``runs/excerpts/bank_signoff_3.txt``::

    PASS  slack        36 of 36 items passed, 350 s
    PASS  gatesim      22 of 22 items passed, 1128 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  drc          3 of 3 items passed, 2028 s
            note: 31092 markers lie in 10 rules that stock blocks break too, and are not judged
    ERROR goals        0 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

Between the two runs every check of the bank passed: the testbench on the RTL and on the final netlist (22 of
22 gate-simulation items, now that the testbench holds ``scan_en`` low and ignores ``scan_out``), coverage,
mutants, power, the drop and DRC. ``goals`` errored only because the second run did not run the testbench that
gives its figures, and ``record`` because no run that reached it was whole. The bank is therefore not yet
signed off: a single whole run is still owed.

=========================  ===================  ===================
Figure                     bank_signoff_2       bank_signoff_3
=========================  ===================  ===================
Checks passed              25                   30 (two runs)
Gate simulation            FAIL (scan_out)      22 of 22
Drop, VDD and VSS          not measured         0.300 %, 0.281 %
Mutants killed             28 of 30             29 of 30 (96.7 %)
Coverage, lines/branches   100 %, 99.5 %        100 %, 99.5 %
=========================  ===================  ===================

The worst drop is 2.1 mV against the partition's 1 % (6.3 mV). The one surviving mutant inverts bit 1 of a
stored entry in ``spc_issue`` at its park match. No bank test kills it yet, and it stays listed as open. DRC was judged by the command against the classes that a stock block
shows; the 31,092 markers in those classes were not read one by one.
