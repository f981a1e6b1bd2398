Bank fill ready 1: on-chip fills held back by waiting L1 fills
==============================================================

A resume at the top of a wave held on chip, right behind a wave whose registers had all overflowed, returned one
register every other cycle in each bank instead of one a cycle. The data was right.

Cause
-----

``seq_fill_ready`` is a register. In each cycle the bank predicts whether the request in its fill port register in
the next cycle will issue or move to the L1 wait queue then, and raises the ready only if it will. The prediction
asked for a free place in the wait queue (fewer than seven fills waiting) for every request, whatever its entry. A
fill of an entry held on chip never enters the queue. The return buffer takes one L1 fill per L1 round trip, so
after eight fills of overflowed entries the queue stays at seven for a long time, and every on-chip fill behind
them got one cycle with the ready low.

Fix
---

The wait queue now counts only when the entry in the port register in the next cycle may be overflowed: its
overflow bit is set, its overflow settles in this cycle, or a spill of it is at P3 in this cycle, whose overflow
settles in the next. The prediction stays conservative and the ready stays a register, so the fill latency of
seven cycles is unchanged.

The lookup of the overflow bit of the request on the ``seq_fill`` pins is a 512-to-1 selection behind those pins.
It is the bank's new worst path, ``seq_fill_wave[1]`` to ``u_issue.fill_ready_q``: the layout flow's own timer
gave +3.0 ps at SS after the final stage, where the worst path of the layout before had kept +47.8 ps. The
partition's slow view asks the top for ``seq_fill_wave`` 42 ps earlier than before (setup arc 86.0 ps against
44.2 ps at the smallest slew and load).

Test
----

The bank testbench's ``overflow_latency`` run sends eight fills of overflowed entries, with the L1 answering after
12 cycles, and right behind them eight fills of entries held on chip. The eight on-chip fills must be taken on
eight edges in a row.

Sign-off design and bench runs (signoff 1.6d) with the final testbench, before and after the fix::

    before: FAIL  bench        13 of 14 items passed
            fail run/test=overflow_latency,seed=3: BENCH FAIL 1 errors in test overflow_latency, after: [edge 1251]
            ERROR eight on-chip fills behind eight L1 fills took 14 edges, expected 8
    after:  PASS  bench        14 of 14 items passed
            PASS  coverage     3 of 3 items passed
            overflow latency: the eight on-chip fills were taken over 8 edges

====================================  ==============  ==============
Figure                                before the fix  after the fix
====================================  ==============  ==============
on-chip fills behind 8 L1 fills       14 edges        8 edges
``bench_fill_latency_cycles``         7               7
``bench_ops_per_cycle`` (workload)    1.012           1.015
top bench resume rate                 not run         8 registers a cycle
====================================  ==============  ==============

The top bench (16 of 16) and the bank's mutants (2 of 2, run with the first form of the check) passed with the fix.

The check as first written called the register generator twice more. The coverage build then failed to assemble
("symbol ... is already defined") for lambdas of the one coroutine that holds every test: that function had
47,775 of them before and 52,251 after. The check now spills registers of raw random bits and reads the accept edges
that the scoreboard keeps, which leaves 47,787, and the coverage build passes. A bench that grows much further will
meet the same limit of the compiler.
