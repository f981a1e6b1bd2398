Top early sign-off on the synthesized netlist
=============================================

The early sign-off run reads the synthesized top, with every bank a black box, and holds both SDC files to the
locked limits. Its first runs failed on the scan ports in the functional mode.

With a 500 ps input delay on the scan ports in func, the sdc check refused the delay, because the locked limits
give scan ports a budget only in the shift mode::

    fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 125 more: no [[timing.port]] gives input_ns

With no delay at all, the constrained check refused the bank chains' inputs::

    fail input_delay/func: 128 inputs have no set_input_delay: scan_in[0], scan_in[100], ...

The scan ports are now bounded in func by a maximum delay of one period of their chain's clock, with hold
left out, as the reset pins are. With scan_en held low they carry nothing, so the bound only keeps their wires
short.

=================  ==========================  =====================================
Run                sdc                         constrained
=================  ==========================  =====================================
delay 500 ps       FAIL (input and output)     PASS
no delay           PASS                        FAIL (128 inputs)
maximum delay      PASS                        PASS
=================  ==========================  =====================================

The last run ended ``SIGNOFF PARTIAL`` with no failure (``make early-top-synth``). It could not judge the
paths into and out of the banks, which have no timing view yet, nor the top's own scan outputs, which are
stitched only after placement. It also notes that the design's flow SDC list names the shift SDC, which the
main mode does not list.
