Bank equivalence with x in the reference
========================================

The placed netlist of place 3, with its scan chains and without the scan outputs, was compared with the RTL
with ``scan_en`` held at 0 and registers free to pair by behaviour. The check found no relation between the
registers and gave no answer after 13 minutes. Naming the reset (``rst_n`` low for 3 cycles) also ran out of
its 15 minute budget, and pairing the registers by name left 22,734 of them without a partner. The
synthesized netlist, before any layout change, failed in the same way, which put the cause ahead of the
layout.

The cause was in the reference. The L1 queue's three-entry arrays (``pair_write``, ``pair_entry``,
``pair_data``) and the fill queue's six-entry arrays (``queue_data``, ``queue_entry``) are read with indexes
that can pass their end. The reference writes those reads as unknown, and the job asked the netlist to agree
with every value that they might take, which no netlist can. The job now lets such an unknown match any
value, as the reference's findings file asks. The messages are kept in ``tools/logs/bank_equivalence_1.txt``.

=============================  ===================  ===================
Run                            before               after
=============================  ===================  ===================
Synthesized netlist            no answer, 6 min     equivalent, 15 s
Placed netlist (place 3)       no answer, 13 min    equivalent, 15 s
Placed netlist (place 5)       not run              equivalent, 16 s
=============================  ===================  ===================

The proof now says nothing of what an out-of-range read returns, so whether one can reach an output is left
unchecked here. Queues of four and eight entries, or indexes that wrap at the depth, would take the unknown
out of the reference.
