Bank equivalence with x in the reference
========================================

The placed netlist of place 3, with its scan chains and without the scan outputs, was compared with the RTL
with ``scan_en`` held at 0 and registers free. The check gave no answer after 13 minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: suspect: u_l1_queue.present_beat$_DFF_P_ ... may have to be the complement of the golden's l1_req_addr[0]
    diagnosis: no trace: runs made paired registers differ, but no port showed it

Naming the reset (``rst_n`` at 0 for 3 cycles) also ran out of its 900 s budget, and pairing the registers by
name left 22,734 registers without a partner. The synthesized netlist, without any layout change, failed in
the same way, which put the cause before the layout. The reference run had warned of it::

    Warning: [SV-276] rtl/bank/spc_l1_queue.sv:133: this read of pair_entry can pass the end of [0:2]
    Warning: [UTIL-014] the reference drops start values, or leaves values open ... x Index in spc_bank

The L1 queue's three-entry and the fill queue's six-entry arrays are read with indexes that can pass their end.
The reference writes those reads as x, and with ``golden_x: free`` the netlist had to agree with every value of
that x, which no netlist can. The job now takes ``golden_x: dont_care``, as the reference's findings ask.

=============================  ===================  ===================
Run                            before               after
=============================  ===================  ===================
Synthesized netlist            no answer, 6 min     equivalent, 15 s
Placed netlist (place 3)       no answer, 13 min    equivalent, 15 s
Placed netlist (place 5)       not run              equivalent, 16 s
=============================  ===================  ===================

With x as don't care, the proof says nothing of what an out-of-range read returns, so whether one can reach
an output is left unchecked here. Queues of four and eight entries, or indexes that wrap at the depth, would
take the x out of the reference.
