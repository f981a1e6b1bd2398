Top route 9: band at 0.40, SRAM clocks from BUFx8, long clock wires at double width
===================================================================================

The bank was routed again with the reserved band at 0.40 of its height and each SRAM's clock pair built from BUFx8
(bank route 5, commit 579d3f5 and 611d206): 0 router markers, setup +25.8 ps and hold +10.0 ps by the flow's own
extraction, against +55.4 ps and +12.0 ps for route 4. Its slow view gave the top later outputs on the interfaces that
cross the row:

=============================================  ===========  ===========
Clock to output at SS, first table entry       route 4      route 5
=============================================  ===========  ===========
``l1_req_data[100]``                           613.3 ps     634.1 ps
``seq_fill_ready``                             534.8 ps     564.3 ps
``cfg_free_granules[0]``                       448.3 ps     434.3 ps
=============================================  ===========  ===========

The top of af59366 (clock nets over 80 um at double width and spacing) was routed on it. The banks' clk pins came
within -4 to +8 ps of their aim, but global route read -254.3 ps of setup, -35.4 ns TNS and 63 slews, with 64,194 cells
against about 59,000 before. The routed repair then made one round and stopped::

    [INFO RCX-0911] Round 1 kept: setup slack -208.164, total -25326.205, hold slack 10.627, pins at or over limits 0.
    [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.

The run was stopped in the last detailed route. The same top flow with route 4 and the abstract opened at the north
pins had closed at +7.0 ps (bank_abstract_1), so 1204454 returns both levels' layout scripts to route 4 and route 5
with that abstract. The band's 22 missing tracks and the SRAM clock pins at 83 ps stay open.
