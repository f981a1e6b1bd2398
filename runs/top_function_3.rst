Top function 3: surviving mutants
=================================

The whole sign-off of top_signoff_4 left 5 of 30 drawn mutants and 3 of 20 control mutants alive. The top testbench
now has a check for each one that a test at the ports can see, and the testbench README lists the four that none can.
Only ``tb/top/spc_top_tb.sv`` changed. The RTL, ``design.json`` and the sign-off configuration are as committed.

The function checks ran from a clean clone of 029f653 with the new testbench, in 2 minutes 15 seconds and 0.7 GB::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 133 s
    figures: bench_park_regs_per_cycle=8 bench_resume_regs_per_cycle=8 bench_cycles=2720

Coverage stays at 100 % of lines and 99.7 % of branches, and the twelve runs took 3.8 s of simulation.

Mutants
-------

Each mutant was replayed on the command's own mutant design of top_signoff_4 (``mutants/mutated.v``, which the
unchanged RTL still matches), built with the new testbench as the command builds it and run through all twelve runs
from a zero and from an all-ones start. The two mutants that 0710cdc had already answered are caught by that check.

========  ===========================================================  =============================================
Mutant    Change                                                       Result
========  ===========================================================  =============================================
3         bit 5 of the arbiter's owner queue write pointer cleared     survives, as the queue never holds 32 beats
          in every cycle without a take
9         room bound of the resume queue lowered from 3 to 1           caught by ``workload``, back-to-back resume 2
10        bit 45 of header writes to SRAM 0 of bank 6 stuck at 1       survives, as bit 45 is unused
17        test enable of the gate of output queue place 3 of bank 2    caught by ``reset_core``, the scan edge
          stuck at 0
23        resume ready low after every resume transfer                 caught by ``workload``, back-to-back resume 1
100       clear of ``count_q[6]`` enabled in every cycle               survives with no change of state
101       reset of ``filled_high_q[6]`` enabled in every cycle         survives with no change of state
106       the arbiter's write flag no longer reset                     caught by ``workload`` from the all-ones start
                                                                       and by ``reset_core`` at the stalled L1 port
========  ===========================================================  =============================================

For 17, one ``clk`` edge with ``scan_en`` high comes while every fill link is held and each bank holds seven
registers of a resume. Bank 2 then returns a register from the queue place whose gate stayed shut, unlike the other
five::

    ERROR cycle 1579: bank 2 register 4 from the queue differs from the first after the scan edge

Mutant 106 changes ``l1_req_write`` only while the core is in reset, because the flag reloads in every cycle in which
the port register is free. The bench now requires it low from the edge after the logic takes ``rst_n``, and
``reset_core`` resets the core while write beats of two overflowing waves wait at a stalled L1 port::

    ERROR cycle 1472: l1_req_write high during rst_n

All 50 drawn mutants were replayed the same way, with no mutant on as the control, which passes every run.

=============================  ==============  ===============
Figure                         top_signoff_4   this run
=============================  ==============  ===============
drawn mutants caught           25 of 30        28 of 30
control mutants caught         17 of 20        18 of 20
cycles of ``reset_core``       1,416           1,816
cycles of all twelve runs      38,894          39,294
=============================  ==============  ===============

Not checked
-----------

The whole check with mutants was queued from a clean clone of 18820eb and did not start before the run of
continuous integration on 5335442, which has this testbench (c9242a8). There the command's own mutant check caught
28 of 30 drawn mutants and 20 of 20 control mutants (93.3 % and 100 %, ci_2), against 18 of 20 control mutants in the
replay above: the command's draw of that run differs from top_signoff_4's, and its own proofs set two others aside as
equivalent.

The gate simulation check was not run either. The routed and synthesized top netlists of top_signoff_4 were built in
scratch folders the way that check builds them, with the banks as RTL. Every run passed on both from a random start,
and ``reset_core`` also from all ones, and on the routed netlist from two more random starts. On the routed netlist
the scan edge also shifts the top's own chains, which resets bank 0, so 7 of 8 banks are checked there.
