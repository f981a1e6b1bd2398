Flat timing 1: both routed levels with sign-off parasitics
==========================================================

``make flat-timing`` read the netlists written from the final layouts of the bank (route 4) and the top (route 5),
with the SPEF that the sign-off runs bank_signoff_4 and top_signoff_4 extracted, and timed the top with its eight
banks flat, each mode and corner in a session of its own, in 284 s::

    mode corner setup_ns hold_ns setup_tns_ns
    func SS -0.0171 0.0339 -0.0314
    func TT 0.1247 0.0204 0.0000
    func FF 0.1997 0.0100 0.0000
    shift SS 7.0820 0.0339 0.0000
    shift TT 7.3474 0.0204 0.0000
    shift FF 7.4855 0.0100 0.0000
    flat timing: FAIL

Hold meets in both modes at every corner, with 10.0 ps at FF, the margin that the flows repair to. Setup at SS in
func misses on eight endpoints:

=========  ======================================================================
Slack      Path
=========  ======================================================================
-17.1 ps   ``l1_req_ready`` to ``u_l1_arbiter.skid_q[208]``
-9.4 ps    ``sch_resume_valid`` to ``u_sequencer.resume_ready_q``
-1.5 ps    ``l1_req_ready`` to ``u_l1_arbiter.skid_q[239]``, and four more skid bits
-0.9 ps    ``u_l1_arbiter.rsp_data_q[167]`` to ``u_bank7/u_l1_queue.g_return[0].half[167]``
=========  ======================================================================

The sign-off run of the top, with the banks as timing views, meets the two input paths and misses the last one by
5.0 ps. Both analyses take the port budgets from the mean clock arrival; why the input paths come out up to 17 ps
worse flat has not been traced yet. The misses stand in signoff/pending under flat_timing.
