Top route 5: the bank's route 4 views, repair path by path on global routes
===========================================================================

The top was built again from the views of the bank's route 4, whose abstract leaves M6 open over the north
pins, and with each bank's reset taken from a register of its own. Placement met setup with 54.0 ps to spare
and the clock trees with 22.5 ps (SS), 8.8 ps of hold at FF.

The first global route (top_groute_4, flow of 10c62ab) stopped with GRT-0116. On the global routes setup was
-479 ps before repair, mostly on the L1 response broadcast to the ends of the row and on the bank outputs that
cross it. The setup repair then sized 64,747 instances at once, for slack and area, and left 2,121 hold
misses, whose 5,138 hold buffers overfilled the gcells at the north pins of banks 6 and 7 (up to 140 %)::

    [INFO RSZ-0051] Resized 64747 instances: 39871 up, 0 up match, 19385 down, 5491 VT
    [INFO RSZ-0032] Inserted 5138 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

The setup repair on global routes now changes failing paths alone (top_groute_5). The global route then
closes with no overflow at -191.5 ps, and the repairs on extracted wires during detailed routing took setup to
+0.6 ps and hold to +10.0 ps in the router's own extraction (top_route_5). The router leaves 176 faults, all at
the banks' north pins: 168 shorts on M6 and 8 spacing faults on M5 where a via onto an rf_ pin meets the
abstract's M5 obstruction, which the default growth of ten spacings has merged into one strip over every pin.

An abstract with shapes grown by one spacing (top_route_6, in a scratch checkout of 20cde0b with that one
change) routed to 5 end-of-line faults on M3, but there the repair on extracted wires left setup at -139.7 ps,
and the abstract is 51 MB instead of 1.7 MB. It was not taken.

=============================  ===============  ===============  ===============
Figure                         top_route_3      top_route_5      top_route_6
=============================  ===============  ===============  ===============
Setup after the tree, SS       +4.1 ps          +22.5 ps         +11.9 ps
Setup on global routes, SS     -157.4 ps        -191.5 ps        -218.9 ps
Setup after routed repair      -24.1 ps         +0.6 ps          -139.7 ps
Hold after routed repair       +10.7 ps         +10.0 ps         +10.0 ps
Router faults                  336              176              5
Cells after global route       59,015           57,036           59,618
=============================  ===============  ===============  ===============

The routed figures are the router's own extraction; the sign-off figures of route 5 are in top_signoff_4.
