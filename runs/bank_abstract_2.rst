Bank abstract 2: the metal of the north pin strip as drawn
==========================================================

Sign-off's routing check of top route 10 (top_signoff_6) found 2,656 markers of the M5 end-of-line keep-out
rule, 332 at each bank, all of the form::

    Lef58EolKeepOut/M5: inst:u_bank0 and net1010 at 27.312 370.890 um

Cause
-----

``net1010`` feeds ``u_bank0/rf_spill_data[161]``, whose pin is one M5 shape at the bank's edge, from
y = 340.656 to 340.740 um in the bank's frame. The abstract of bank_abstract_1 took the strip's M3 and M5 from
the abstract grown by one spacing, in which the bank's own via and wire under that pin became an obstruction
from 340.645 to 340.740 um on the pin's track. The top's wire ends inside the pin at 340.720 um, and the
rule's keep-out reaches 48 nm beyond a wire's end, so the check counts the bank's own metal of the same net as
another object, one marker at each side of the wire. Every north pin (523 on M5, 523 on M3) had such an
obstruction over it. The router raised none.

Fix
---

flow/bank/abstract.tcl now writes the strip's M3 and M5 from the bank's database, shape by shape and as drawn:
wires, vias and the supply's special wires of every net, with no growth. The metal of a pin's own net on the
pin's track is left out for 0.1 um below the pin, where the top's wire onto the pin may end; below that it
stays an obstruction. The pins keep their one shape at the edge. Outside the strip the default abstract stays.

A first version handed the pins' own metal in the strip to the pins as more shapes. The top's floorplan then
could not set a pin with shapes on two tracks on the track grid (MPL-0005). Kept to the pin's own track, it
placed, but the top's placement read -1087.2 ps, and global routing overflowed at bank 0's north edge
(GRT-0116, 916 % of capacity at (106.0, 368.2) um): the global router reached the longer pins in the gcells
below the strip, inside the bank's coarse obstructions. The pins were then kept to their edge shape.

=================================================  =========================  ==========================
Inside the strip, per layer                        bank_abstract_1            this abstract
=================================================  =========================  ==========================
M3 metal of the abstract (obstructions and pins)   59.2 um2                   28.7 um2
M5 metal of the abstract (obstructions and pins)   41.5 um2                   23.9 um2
Metal in this abstract that the old one lacked     none                       none
=================================================  =========================  ==========================

The old abstract's extra area is the growth and the gaps it closed between wires.

Check on route 10
-----------------

The routing check of the command was run alone on route 10's unchanged DEF with this abstract, from a scratch
checkout at 3 threads (801 s)::

    FAIL  routing      5 of 6 items passed, 801 s
            fail pending/rules/*: nothing fails under the pending row top:routing:rules/*: remove the row

No rules item fails: the only failure is the stale pending row, which goes. The same run with the first version
of the fix (pins with their own metal) also gave no marker. The layouts that the top's flow makes with this
abstract are recorded in top_route_12.
