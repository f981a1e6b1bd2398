Top placement with views of the placed bank
===========================================

The bank flow has placed the bank but writes no abstract or timing views yet. For this run the abstract and the
slow, typical and fast timing views were written from the placed bank database, one session a corner, with
ideal clocks and the bank's functional SDC less its driving cells. They were named on make's command line
(``BANK_LEF`` and ``BANK_LIB``). Every figure below rests on those views and is an estimate until the routed
bank's own views replace them.

The placed bank measures 97.2 x 334.8 um, against the planned 81 x 284 um, so the die grew to 872.1 x 358.6 um
with the same 10 um channels and the 20 um strip. With the bank's pins timed, the paths into and out of the
banks are judged too, and 134 slew violations remain against 981 in the run before, where bank pins had no
drive. The worst paths now belong to the RTL::

    u_l1_arbiter.g_half[0].u_half.main_valid_q -> u_l1_arbiter.g_half[1].u_half.main_q[155]  slack -53.73
    u_registers.stored_count_q[0] -> u_registers.stored_count_q[31]                             slack -27.90
    u_registers.stored_count_q[0] -> u_registers.stored_count_q[30]                             slack  -4.66

The first runs from the west half of the arbiter through the centre's pick to the east half's 269-bit
enables, about 435 um in one cycle. The second is the 32-bit counter's carry. Both, with the proposed fixes,
are given to the RTL in the list of paths that the top flow keeps beside its build.

==============  =====================  ==========================
Figure          place_2 (outline LEF)  place_3 (placed bank views)
==============  =====================  ==========================
Die             739.0 x 306.7 um       872.1 x 358.6 um
WNS             +0.006 ns              -0.054 ns
TNS             0.000 ns               -0.087 ns
Slew misses     981                    134
Cells           36,517                 43,744
Cell area       4,209 um2              5,149 um2
==============  =====================  ==========================

The worst slack is within 5 % of the period (-0.056 ns). The early sign-off run on this DEF, with a copy of
the top configuration that names the same views, ended ``SIGNOFF PARTIAL`` with lock, placement (taps), sdc,
constrained and exceptions passed in both modes. Not checked here: the clock tree, hold after the tree, the
grid's drop, and routing over the banks' reserved M6 band.
