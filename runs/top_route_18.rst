Top route 18: the closure stage repairs hold to 15 ps
=====================================================

make_signoff_3 found eight ``rf_spill_data`` input nets of top route 17 with 9.7 to 10.0 ps of hold against the
10 ps that the specification asks of port nets (own targets, sign-off parasitics), where the closure stage had
repaired hold to 12 ps and read at least 11.9 ps against the budgets. The sign-off run of the top alone found the
worst of them at +9.83 ps at FF (``rf_spill_data[23]`` to ``u_bank0/rf_spill_data[23]``).

Route 18 (commit 206329f) is route 17 with ``closure_hold_margin`` at 15 ps, on the final views of bank route 9. The
placement, trees and routing are route 17's, since the planning views did not change. The closure stage alone,
tried from route 17's clock pin database with the views of bank route 9 (flow timer)::

    closure: before the stage setup 4.3 ps, hold 10.8 ps, 0 slew violations
    closure: with 60 ps of output margin setup -15.1 ps, with 60 ps of output hold margin hold -11.7 ps
    closure: 3 pins over the aim of 76 ps
    closure: after the repair setup 0.1 ps, hold 15.0 ps, 0 slew violations
    closure: 0 router markers left
    closure: against the budgets setup 4.3 ps, hold 14.0 ps, 0 slew violations

The repair inserted 568 hold buffers, where the 12 ps margin of route 17 inserted 493. The sign-off run of route 18
is in make_signoff_4.
