CI 2: the top's function checks beside the rest
===============================================

Continuous integration took 60 minutes in a clean clone of fe60cd9 (ci_1), its steps one after another, and the
top's mutants took 33 minutes of that. ``scripts/ci.sh`` now starts the top's function checks first and runs the
bank's function checks, both flows and the floorplan cases beside them, which together take about as long.

``.ci/run`` ran in a clean clone of 5335442 with an empty home folder, with a sign-off run of the bank's DRC ending on
the machine in its first minute and nothing else heavy::

    == function-bank passed in 849 s
    == flow-bank passed in 310 s
    == flow-top passed in 241 s
    == floorplan-check-cases passed in 35 s
    == function-top passed in 1549 s
    7 passed, 0 failed
    real    25m51.057s

=============================  ===========================  ==============================
Figure                         ci_1 (fe60cd9)               ci_2 (5335442)
=============================  ===========================  ==============================
Wall time                      60 minutes                   25.9 minutes
Top mutants caught             28 of 30, 19 of 20 control   28 of 30, 20 of 20 control
Bank mutants caught            30 of 30, 20 of 20 control   30 of 30, 20 of 20 control
Peak memory of the machine     not measured                 39.4 GB of 47
=============================  ===========================  ==============================

The aim is 20 minutes. The top's mutant check alone takes 26 minutes at 4 threads, so the aim cannot be met while it
runs in CI at that width, and the miss stays in signoff/pending. The testbench was not cut.
