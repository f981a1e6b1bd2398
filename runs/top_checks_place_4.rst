Top layout and structure checks on the placed design
====================================================

The placed DEF of top_place_4 was given to the sign-off command's placement, macros, grid, structure and
crossings checks, through a copy of the top configuration that names the bank views written from the placed
bank and this DEF as the layout.

Placement (taps and legality), macros (every bank's supply pins reach the grid) and grid passed as they stand.
The other two needed entries that only the configuration can give::

    fail constant_output: 7 constant outputs not listed under [[allow]]: axi_bresp[0], axi_rresp[0], l1_req_addr[0] ...
    fail unread_input: 10 unread inputs not listed under [[allow]]: axi_araddr[0], axi_araddr[1], axi_arprot[0] ...
    fail unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[127] (asynchronous) to u_bank7.scan_in[15] (clk)

The constant outputs and unread inputs follow from the interface (32-byte L1 beats, word registers, OKAY or
SLVERR only, no use of the protection type). The bank chains' scan inputs are bounded by a maximum delay in
func, so they count as asynchronous there, and the bank's flops take D while scan_en is low. With an
[[allow]] entry for each of the first two, a static [[crossing]] in func for the third, a reset crossing for
rst_n and aresetn, and clk and aclk declared related, both checks passed.

==============  ==========================  ==========================
Check           without the entries         with the entries
==============  ==========================  ==========================
placement       PASS 4 of 4                 PASS
macros          PASS 7 of 7                 PASS
grid            PASS 7 of 7                 PASS
structure       FAIL 4 of 6                 PASS 7 of 7
crossings       FAIL 2 of 3                 PASS 4 of 4
==============  ==========================  ==========================

The structure check reads the placed netlist, before the tree and routing, so its figures must be repeated
on the final one. The shift mode was not searched for crossings.
