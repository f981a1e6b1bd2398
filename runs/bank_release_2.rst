bank_release_2: the release bars on bank route 9
================================================

``signoff run signoff/bank.toml --release --out build/release/bank -j 3`` ran in the worktree of make_signoff_4,
on its bank build, from 07:11 to 07:57 UTC, beside the top's sign-off and the A0 own checks. It compares the run's
figures with the rows that make_signoff_4 had written for the bank (a release refuses ``--record``, so it needs a
run of its own first). The verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The configuration lists no fault, so no fault marked for releases was planted. bank_release_1 passed on route 8
in the same way (make_signoff_3). The top, bank_b0 and top_b0 have no release run on these layouts: top_b0
cannot pass one while its slews are open, since a release allows nothing open.
