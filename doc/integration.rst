Clarkia-SPC integration notes
=============================

Clarkia-SPC is delivered as one hardened top (``spc_top``) that contains eight copies of the bank partition
(``spc_bank``) in one row. You place it in the shader core with its register-file links facing the register file, and
you connect its clocks, resets, scan ports and supplies as described here. The ports and their transfer rules are
specified in "Clarkia-SPC interface". The layouts described here are the bank's route 10 and the top's route 19, on
which the top's setup ECO stage has changed the threshold flavour of 428 cells (top_setup_eco_1). Both A0 levels are
signed off (make_signoff_6 for the bank, make_signoff_7 for the top), and the B0 stepping is not (section Open
items).

Outline and pins
----------------

The outline is 881.856 um by 375.84 um, derived in "Clarkia-SPC specification", section Channels and top outline. It
holds eight partitions of 98.766 um by 340.74 um in one row, bank 0 at the west, with channels of 10.1 um between them
and a strip of about 30 um along the south edge for the shared logic. The top routes its signals on M2 to M7 and keeps
M8 for its supply straps and pins.

.. csv-table:: Pins of spc_top
   :header: Side, Pins, Layer
   :widths: 10, 72, 18

   north, "``rf_spill_*`` and ``rf_fill_*``, 1,046 for each bank, bank 0 at the west, each pin right above the partition pin that it feeds", "M5 and M3, alternating in port order"
   south, "``rst_n``, ``clk`` and ``scan_en`` at the centre, the ``l1_`` request pins west of them and the response pins east of them, ``sch_*`` west of the requests", M5
   south, "the 16 ``scan_in`` and ``scan_out`` pairs of each bank below that bank, ``scan_in[131:128]`` and ``scan_out[131:128]`` east of the L1 responses, and ``scan_in[132]`` and ``scan_out[132]`` at the west end", M5
   west, "``aresetn``, ``aclk`` and ``axi_*``, upwards from 2 um above the south-west corner", M4
   all, "``VDD`` and ``VSS``, on the straps over the whole die", M8

The ``rf_`` pins of a bank are spread evenly over its width less 1 um at each end, about 92.5 nm apart, which puts a pin
on each of the two layers at a pitch of 185 nm. The exact pin positions are in the DEF of the top
(``build/top/final/spc_top.def``).

Over the south 0.39 of the height of each partition (133.38 um) the top runs its east-west buses on M6, and the
partitions keep that band free of their signals on M6. Inside the band each partition keeps only every second pair of
its M6 supply straps, 10.8 um apart, and the band keeps 1,912 free M6 tracks against the 1,775 that the specification
asks for (make_signoff_7). A strip of 2.16 um along the north edge of each partition
is also free of partition signals on M6, where the wires of the top drop onto the ``rf_`` pins of the partition.

Clocks
------

``clk`` is the core clock, 1.111 ns (900 MHz) in func. It enters at the centre of the south edge and reaches the ``clk``
pin in the middle of the south edge of each partition through a balanced tree in the strip. The ``clk`` pin of each
partition is delayed until the registers inside it take their edge together with the registers of the strip. The mean
arrival at the registers, given below, is the reference for the port delays in section Port timing.

.. csv-table:: Mean clk arrival at the registers, from the clk pin (make_signoff_7)
   :header: Corner, Strip registers, Bank registers
   :widths: 20, 40, 40

   SS, 614.9 ps, 627.0 ps
   TT, 459.3 ps, 469.3 ps
   FF, 371.0 ps, 379.3 ps

The tree has at most about 95 um of wire between a tree cell and each of its loads. No clock pin of either level sees
more than 77.1 ps at SS (make_signoff_7), within the 80 ps that the B0 stepping holds every net to.

``aclk`` clocks the AXI4-Lite slave only and enters at the west edge. Your clock controller makes it by dividing ``clk``
by two, with the rising edges of ``aclk`` aligned with rising edges of ``clk``. The ``aclk`` tree is delayed at its root
until its registers take their edge with the ``clk`` registers. In func the constraints declare ``aclk`` on its port as
a clock generated from ``clk`` with a division by two. Paths between the two domains are therefore timed as synchronous
paths, and no synchronizer stands behind them.

The ``clk`` and ``aclk`` pins must stay within 25 ps of each other at the edge of the block. The constraints add these
25 ps to the uncertainty of the crossings in both directions, which gives 60 ps for setup and 30 ps for hold in A0, and
35 ps for hold in B0. A larger skew at the pins breaks the timing of the crossings.

While ``scan_en`` is 1 the clock controller must bypass its divider, so that ``clk`` and ``aclk`` are each a 10 ns clock
with aligned edges during shift. The shift-mode constraints declare ``aclk`` as a separate clock on its port for that
reason.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI slave. Both are active low. What each reset does, and the first clock
edge at which each port can transfer after it, are specified in "Clarkia-SPC interface", section Resets. Your reset
controller must do the following:

- Hold each reset low for at least four cycles of its clock.
- Keep ``clk`` and ``aclk`` running while a reset is low. Each pin passes through a two-stage synchronizer in its own
  domain on assertion as well as on release, and no flop in the block has an asynchronous reset. A reset therefore takes
  effect only on clock edges.
- Reset the register file, the scheduler and the L1 sides of the links together with ``rst_n``. A ``rst_n`` reset drops
  all outstanding L1 requests, and the block expects no response for them.
- Keep both resets high during scan shift.

The interface gives the outcome of each reset alone and of both together. When both are released, each port can
transfer from the later of its two first edges. The reset pins need no timing relation to their clocks. The constraints only
bound the wire from each pin to its synchronizer to one period of its clock (1,111 ps for ``rst_n`` and 2,222 ps for
``aresetn``).

Port timing
-----------

The constraints give each data port an input and an output delay, counted from the mean clock arrival at the registers
of the block. Your logic has that delay for its part of each path to or from a pin. Because the minimum delay is 0 ps,
your inputs must hold their data until the registers of the block have taken the clock edge.

.. csv-table:: Port delays
   :header: Ports, Clock, Delay in func, Delay in shift
   :widths: 40, 14, 23, 23

   ``rf_*``, ``clk``, 445 ps, 2.0 ns
   ``sch_*``, ``clk``, 500 ps, 2.0 ns
   ``l1_*``, ``clk``, 610 ps, 2.0 ns
   ``axi_*``, ``aclk``, "1,100 ps", 2.0 ns
   "``scan_in[131:0]``, ``scan_out[131:0]``", ``clk``, none, 2.0 ns
   "``scan_in[132]``, ``scan_out[132]``", ``aclk``, none, 2.0 ns

The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output drives 5 fF. A weaker driver
or a larger load slows paths inside the block beyond what was timed. Buffer your side of each link to these figures.
Transitions in the block are limited to 110 ps in A0, and to 80 ps on data paths in B0. In func the scan ports carry
nothing, because ``scan_en`` is 0, and their wires are only bounded to one period of the clock of their chain.

L1 address map
--------------

The block uses a 256 KiB window of the L1, aligned to 256 KiB, whose base is L1_BASE[31:18]. Each request beat covers 32
bytes at this address.

.. csv-table:: L1 address
   :header: Bits, Field
   :widths: 20, 80

   31:18, L1_BASE[31:18]
   17:15, bank
   14:6, "entry, ``{wave[5:0], index[2:0]}``"
   5, "beat, 0 for register bits 255:0 and 1 for bits 511:256"
   4:0, zero

You must keep the window for the block while it can hold overflowed registers. L1_BASE may be changed only while no
register is in the L1.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with its pins on the M8 straps of the top. The grid of the
top adds M7 and M8 straps over the partitions and drops onto their M6 supply pins. Static drop is limited to 3 % on each
rail for the whole block. Because the drops of the two levels add, the share is 1 % in a partition and 2 % in the top.

.. csv-table:: Static drop on each rail
   :header: Level, Share, VDD, VSS, Run
   :widths: 16, 12, 14, 14, 44

   bank, 1 %, 0.34 %, 0.32 %, make_signoff_6 (route 10)
   top, 2 %, 1.15 %, 1.11 %, make_signoff_7 (route 19 and its setup ECO stage)
   both added, 3 %, 1.49 %, 1.43 %, "make_signoff_6, make_signoff_7"

The drop analysis takes each ``fakeram_256x128`` at 4 mW and each ``fakeram_256x64`` at 2.5 mW, which is 21 mW for the
six SRAMs of a partition and 168 mW for the block. Sign-off of bank route 10 gives 53.2 mW for one partition with
the activity of its workload run (make_signoff_6). Sign-off of the top gives 440.0 mW for the whole block, of which
the eight partitions take 425.9 mW through the bank's typical timing view (make_signoff_7). Both are estimates,
because the SRAMs have typical views only
and the activity comes from runs without cell delays.

Scan
----

All flops except the two synchronizer flops of each reset are scan flops. A chain holds at most 1,000 flops and does not
cross a clock domain or a partition edge. A chain of a bank therefore runs from a ``scan_in`` pin of the top straight
through that bank to the ``scan_out`` pin of the same number.

.. csv-table:: Scan chains of the top
   :header: Bits, Chains, Clock
   :widths: 20, 55, 25

   ``scan_in[16b+k]``, "chain k of bank b (b 0 to 7, k 0 to 15), 128 chains", ``clk``
   ``scan_in[131:128]``, "the top's core logic, 4 chains", ``clk``
   ``scan_in[132]``, "the AXI slave, 1 chain", ``aclk``

``scan_out`` is numbered as ``scan_in`` and is not specified while ``scan_en`` is 0. In the current layouts the 16
chains of a bank hold 768 to 772 flops each, and the 133 chains of the top hold 85 to 876 flops (make_signoff_6).
``scan_en`` also drives the test enable of each clock gate, which lets gated registers shift while it is 1.

For shift, set ``scan_en`` to 1, hold both resets high, and run ``clk`` and ``aclk`` as separate 10 ns clocks with
aligned edges. Each port then has a budget of 2.0 ns against the clock of its chain. In func, hold ``scan_en`` at 0.

Views
-----

The views that you integrate are collected into one folder for each stepping, ``build/handoff/a0`` and
``build/handoff/b0``. ``make handoff-a0`` fills the first, ``make handoff-b0`` the second and ``make handoff`` both.
Each folder holds the same files for the two levels.

.. csv-table:: Files of a hand-off folder
   :header: View, spc_bank, spc_top
   :widths: 12, 44, 44

   GDS, ``spc_bank.gds``, "``spc_top.gds``, with the bank's GDS merged in"
   LEF, ``spc_bank.lef``, ``spc_top.lef``
   Liberty, "``spc_bank_slow.lib``, ``spc_bank_typical.lib`` and ``spc_bank_fast.lib`` (SS, TT and FF)", "``spc_top_slow.lib``, ``spc_top_typical.lib`` and ``spc_top_fast.lib``"
   netlist, "``spc_bank.v``, and ``spc_bank.pg.v`` with supply connections", "``spc_top.v`` and ``spc_top.pg.v``"
   SPEF, "``spc_bank_SS.spef``, ``spc_bank_TT.spef`` and ``spc_bank_FF.spef``", "``spc_top_SS.spef``, ``spc_top_TT.spef`` and ``spc_top_FF.spef``"
   SDC, "``spc_bank_func.sdc`` and ``spc_bank_shift.sdc``", "``spc_top_func.sdc`` and ``spc_top_shift.sdc``"

The hand-off targets copy or write each view from a layout or a sign-off run that another target has made. They run no
layout stage and no sign-off run themselves. A missing input stops them with its path and the target that makes it, so
you run that target first. The table gives the input of each view and its target. The bank's paths are under
``build/bank`` (A0) and ``build/bank_b0`` (B0), and the top's under ``build/top`` and ``build/top_b0``.

.. csv-table:: Inputs of the hand-off views
   :header: View, Input, A0 target, B0 target
   :widths: 22, 38, 20, 20

   bank GDS, ``final/spc_bank.gds``, ``make gds-bank``, ``make eco-bank``
   "bank LEF, Liberty", "``final/spc_bank.lef`` and the three ``final/spc_bank_*.lib``", ``make views-bank``, ``make eco-bank``
   top GDS, ``final/spc_top.gds``, ``make gds-top``, ``make eco-top``
   "top LEF, Liberty", "``final/spc_top.odb``, written by the hand-off target with the bank's views of the same stepping", ``make route-top``, ``make eco-top``
   SDC, "``final/spc_bank.odb`` and ``final/spc_top.odb``, written by the hand-off target", "``make route-bank``, ``make route-top``", "``make eco-bank``, ``make eco-top``"
   "netlist, SPEF", "``signoff/layout/final.v``, ``final.pg.v`` and ``signoff/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``", "``make signoff-bank``, ``make signoff-top``", "``make signoff-bank-b0``, ``make signoff-top-b0``"

The netlists and SPEF are the exports of the sign-off run of each level, because these are the files that sign-off
judged. Until that run has been made, the hand-off target of its stepping stops at them.

The LEF of the bank carries the outline, the pins with their layers, the supply pins on M6, and obstructions on M1 to
M6. It leaves the reserved band and the north pin strip open on M6 for the wires of the top. Inside the north pin strip it
carries the partition's M3 and M5 metal and its V2 to V5 cuts as drawn, as obstructions, and leaves out a pin's own wire for 0.1 um under
the pin, where the top's wire onto the pin ends. The Liberty views of the
bank are written from the routed database at each corner with the functional constraints, less the driving cell on the
clock port (``final/views.sdc``). Each has a ``.clock`` file beside it in the bank's ``final`` folder with the mean clock
arrival at the registers of the bank, which the tree of the top is balanced against.

The LEF of the top is written from the routed top. Along the north, south and west sides, which carry the signal
pins, a band from the edge to the core (1.08 um at the north, 0.54 um at the others) holds the top's metal and cuts as
drawn, as obstructions, so that your router can reach each pin from outside the outline. A pin's own net is left out
there on the pin's layer and width up to 0.1 um beyond the pin. Inside the bands M1 to M7 are closed. M8 carries only
the supply straps, which are the supply pins, so you can route over the block on M8 between the straps and on M9. The
hand-off target checks that the LEF has as many pins as the routed top's DEF. The Liberty views of the top are written the same way as the bank's, one corner in a session of its
own, from the routed top with the bank's view of the same corner and the functional constraints less the driving cell
on ``clk`` and ``aclk``. Each is then read in a fresh session, and the target stops if it does not read. The views
leave out the exceptions that end at an output, which in func are only the bounds on ``scan_out``.

The SDC of each mode is written out of a timing session of the routed level at SS, after extraction and with the clock
tree propagated. The project's constraints count the port delays from the mean clock arrival at the registers through
the SDC helper of the sign-off command. In the written file that choice is resolved into a ``-reference_pin`` on the
clock pin of the register whose arrival lies nearest the mean, so the file reads without the sign-off command. The
hand-off target reads each written SDC back in a fresh session of the same layout, and stops unless the worst setup,
hold and transition slack at SS agree with those of the session that wrote it to within 0.1 ps.
``make handoff-check-cases`` gives that check a file with one port delay changed (``tests/cases/handoff``), which it
must refuse. The reference pin is chosen at SS and serves the TT and FF corners too, where its arrival can lie off
the mean of that corner. Sign-off chooses it again at each corner, and on the A0 top of route 15 the written SDC gave 1.1 ps more hold slack at
FF than sign-off did (handoff_a0_1); on route 19 this was not measured again.

The SRAMs have typical Liberty views only, which the constraints derate by 10 % in both directions. Timing figures that
depend on them are estimates until characterized SRAM views are available. The kit has no layout for the SRAM macros,
and they are empty cells in the GDS of both levels.

The hand-offs handoff_a0_3 and handoff_b0_2 are of the layouts described here. The B0 views are of a stepping that
is not signed off, and serve integration trials only. ``make eco-bank`` and ``make eco-top`` start from the routed
A0 layouts and read the parasitics of the A0 sign-off of their level. The A0 sign-off of a level must therefore run
before its ECO, and the B0 sign-off of a level before ``make handoff-b0`` can copy its netlist and SPEF.

Open items
----------

The following open items affect integration. Each stands in ``signoff/pending`` with its figure and cause.

.. csv-table:: Open items
   :header: Item, State, Run
   :widths: 20, 60, 20

   B0 transition, "90 pins of the B0 top over 80 ps at SS, worst 100.9 ps at ``load_slew28857/A``, on long nets in the strip that a round of threshold flavours can't mend without routing them again.", make_signoff_7
   B0 bank freeze, "The B0 bank is the A0 bank unchanged, and the sign-off command's freeze check stops on it.", make_signoff_7
