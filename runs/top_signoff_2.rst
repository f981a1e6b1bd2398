Top sign-off of the third route, without the function checks and DRC
=====================================================================

The layout of top_route_3 was given to every check of the sign-off command but the function group (bench,
coverage, mutants and gate simulation, which do not read the layout) and drc, which the kit's deck takes
longest over at a top and which waits until the rest passes. The run read a copy of the top configuration
that names the bank views the layout was built with, since the bank flow rewrote its own views during the
day. The excerpt is in ``runs/excerpts/top_route_3.txt``.

=============  ==========  ==================================================================
Check          result      figure or first item
=============  ==========  ==================================================================
lock           PASS
design         PASS
size           PASS
equiv          PASS        compared with scan_en = 0
rtl            PASS        compared with scan_en = 0
structure      PASS        7 constant outputs and 10 unread inputs, as listed
crossings      PASS
placement      PASS
macros         PASS
grid           PASS
parasitics     PASS
electrical     PASS        13 of 13, port buffers on every switching port
power          PASS
corners        PASS
slack          FAIL        setup func SS -25.8 ps, 74 endpoints, TNS -0.51 ns; hold met
ir             FAIL        VDD 2.25 %, VSS 2.34 % (at most 2 %), at rf_ port buffers
routing        FAIL        331 faults at the banks' north pins, 1 M7 short at bank 2
lvs            FAIL        47 shorts, the same nets
clocks         PASS        16 of 16, after 35 minutes
sdc            PASS
constrained    PASS
exceptions     PASS
levels         FAIL        no whole run of the bank has judged its GDS
goals          ERROR       the bench figures come from the bench, which was not run
record         ERROR       runs/signoff.csv has no row for the top yet
=============  ==========  ==================================================================

Setup misses by 25.8 ps on ``u_registers.compress_enable`` to ``u_bank7/cfg_compress_enable``, the CTRL
enable that crosses the whole row. Every hold check passes in both modes at every corner, the shift mode's
scan inputs included.

The drop peaks at the rf_ port buffers of the north band (15.8 mV at ``output5707``). The grid stage had
cleared the M5 straps over the banks' north pins, so that band was fed only through the channels, once every
109 um. Clearing them had not changed the router's count at those pins, so the straps are back. The next
layout, built the same way from the RTL of the time with the straps back, passed ir at 0.62 % (4.3 mV)
and had no M7 short. Its setup missed by 186 ps on a reset path of the newer RTL, and two leaf clock
buffers' inputs reached 123 ps of slew at SS, so it did not replace this layout. Note that the banks draw no
current here, since their views carry no power, so both drops are estimates until the bank's own power is
given.

The routing and lvs faults are those of top_route_1: the banks' north pins in the west 9 um of each bank lie
under the bank's own M6 obstruction and inside an M5 obstruction along its whole north edge, so they cannot
be reached. The bank's abstract must change before the top can pass routing and lvs. One M7 short between
``_04241_`` and ``net30214`` at (259.0, 30.4) um sits on a pin at bank 2's south edge.
