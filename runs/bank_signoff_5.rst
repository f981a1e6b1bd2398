Bank sign-off 5: SIGNOFF PASS
=============================

The layout of bank_signoff_4 (route 4) was signed off again from a fresh checkout of 4351682, which holds the
record of that run in ``runs/signoff.csv`` and the bank test that kills the last surviving mutant. The run took
6 threads beside a top run, in 60 minutes, with its own output folder (``runs/excerpts/bank_signoff_5.txt``)::

    PASS  mutants      2 of 2 items passed, 3589 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, and the record check found all 16 main figures within 2 % of the committed ones. The bank
partition is signed off at the A0 figures. The mutant check caught 30 of 30 drawn mutants and 20 of 20 control
mutants; 9 draws that change only idle SRAM pins, unused reads, the order of words or scan mode were set aside
and redrawn by the command's rule, one mutant was proved equivalent and one set aside. DRC markers in the 10 rule
classes that stock blocks break too (31,449) are not judged by the command, and were not read one by one here.

The figures are those of bank_signoff_4: setup +53.9 ps at SS, hold +10.1 ps at FF, drop 0.30 % on VDD and
0.28 % on VSS, 53.4 mW at TT in the workload, 9,836 um2 of cells at 51.9 % utilization.
