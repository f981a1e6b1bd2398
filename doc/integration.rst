Clarkia-SPC integration notes
=============================

Clarkia-SPC is delivered as one hardened top (``spc_top``) that contains eight copies of the bank partition
(``spc_bank``). You place it in the shader core with its register-file links facing the register file, and you connect
its clocks, resets, scan ports and supplies as described here. The ports themselves are specified in "Clarkia-SPC
interface".

Clocks
------

``clk`` is the core clock, 1.111 ns in func. It enters at the centre of the south edge and reaches the ``clk`` pin in
the middle of each partition's south edge through a balanced tree in the top's strip. The top's tree is built to the
insertion delay given by the partition's timing views.

``aclk`` clocks the AXI4-Lite slave only. Your clock controller makes it by dividing ``clk`` by two, with the rising
edges of ``aclk`` aligned with rising edges of ``clk``. It enters at the west edge. Paths between the two domains are
timed as synchronous paths, so the two pins must stay within 25 ps of each other at the block's edge. The constraints
add these 25 ps to the setup and hold uncertainty of every crossing in both directions (60 ps for setup and 30 ps for
hold in A0). A larger skew at the pins breaks the crossing timing, and no synchronizer stands behind it.

While ``scan_en`` is 1 the clock controller must bypass its divider, so that ``clk`` and ``aclk`` are each a 10 ns
clock with aligned edges during shift. The shift-mode constraints declare ``aclk`` as its own clock on its port for
that reason.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low and may be asserted and released at any time. Each is taken
through a two-stage synchronizer in its own domain on assertion and on release, so no flop in the block sees an
asynchronous reset. Hold each one low for at least four cycles of its clock. Keep both high during scan shift. The
constraints bound the wire from each reset pin to its synchronizer to one period of its clock.

The register file, the scheduler and the L1 must reset their sides of the links together with ``rst_n``. A ``rst_n``
reset drops every outstanding L1 request, and the block then expects no response for them. "Clarkia-SPC interface"
gives the first edge at which each port can transfer after each reset.

Scan
----

.. csv-table:: Scan chains of the top
   :header: Bits, Chains, Clock
   :widths: 20, 55, 25

   ``scan_in[16b+k]``, "chain k of bank b (b 0 to 7, k 0 to 15)", ``clk``
   ``scan_in[131:128]``, the top's own core logic, ``clk``
   ``scan_in[132]``, the AXI slave, ``aclk``

``scan_out`` is numbered as ``scan_in``. Every flop except the two synchronizer flops of each reset is on a chain, and
no chain holds more than 1,000 flops, crosses a clock domain or crosses a partition edge. ``scan_en`` also drives the
test enable of every clock gate, so gated registers shift while it is 1. Shift runs at 100 MHz with a 2.0 ns budget
on every port. In func, hold ``scan_en`` at 0.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The top's supply pins are on M8, and its grid adds M7 and M8
straps to the partitions' M6 straps. A partition has M1 and M2 rails, M5 straps, M6 straps and its supply pins on M6.
Budget 3 % of static drop on each rail for the whole block. The top takes 2 % (12.6 mV at 0.63 V) and each partition
1 % (6.3 mV), so your grid must deliver the supply to the top's M8 pins within the drop that the rest of the chip
allows. Each ``fakeram_256x128`` draws 4 mW and each ``fakeram_256x64`` 2.5 mW, 21 mW for the six SRAMs of a
partition and 168 mW for the block.

Pins and outline
----------------

.. csv-table:: Pin sides of spc_top
   :header: Side, Pins
   :widths: 15, 85

   north, "``rf_spill_*`` and ``rf_fill_*`` on M3 and M5, each pin right above the partition pin that it feeds, bank 0 at the west"
   south, "``sch_*``, ``l1_*``, ``scan_*``, ``scan_en``, ``clk`` and ``rst_n`` on M5, with ``clk`` and ``rst_n`` at the centre"
   west, "``axi_*``, ``aclk`` and ``aresetn`` on M4"

The outline is 881.856 um by 375.84 um with the partitions as built, derived in "Clarkia-SPC specification", section
Floorplan. It holds eight partitions of 98.8 um by 340.7 um in one row with channels of 10.1 um, over a strip 30 um
tall. The top runs before top_route_5 used the partitions of the bank's second route and had a die of 881.28 um by
375.84 um. The top routes up to M7 and keeps M8 for the straps and supply pins. Over the south 0.39 of each
partition's height (133.38 um) the top runs its east-west buses on M6, so the partitions leave that band free of
signals on M6. A strip of 2.16 um along each partition's north edge is also free of partition signals on M6, so
that your wires can drop onto the ``rf_`` pins from M6.

Views
-----

.. csv-table:: Views of the partition and the top
   :header: View, Contents
   :widths: 20, 80

   LEF, "``spc_bank.lef``, with the outline, pins with their layers, supply pins on M6, and obstructions on M1 to M6, the reserved band and the north pin strip on M6 left open for the top's wires"
   Liberty, "``spc_bank_slow.lib``, ``spc_bank_typical.lib`` and ``spc_bank_fast.lib``, timing of the ports at the slow, typical and fast corners, written from the routed database with constraints that leave out the driving cells of the ports"
   netlist, the routed Verilog netlist
   SPEF, the extracted parasitics of each corner
   SDC, the constraints of each mode (func and shift)
   GDS, the layout

The SRAMs have typical Liberty views only, which the constraints derate by 10 % in both directions. Every timing
figure that depends on them is an estimate until characterized SRAM views are available.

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
