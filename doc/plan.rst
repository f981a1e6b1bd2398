Clarkia-SPC specification
=========================

Clarkia-SPC stores the vector registers of parked waves for one GPU shader core. When the wave scheduler parks a
wave, its 64 registers of 512 bits (16 lanes of 32 bits) leave the register file over eight bank links, one register
per bank per cycle. Each bank compresses the register into zero, one, two or four granules of 128 bits, stores them
in a free slot of its granule SRAMs and keeps a header with the base, the form and the slot. On resume the bank reads
the header, then the slot, rebuilds the lanes and returns the register on its fill link. A register that finds no
slot is written raw to the L1 and read back from there. The base and delta forms follow the uniform and base-delta
patterns described in "DC-Patch: A Microarchitectural Fault Patching Technique for GPU Register Files". The fault
patching of that paper is not part of this block.

The design is built in ASAP7 for a 1.111 ns core clock (900 MHz) at the SS corner (0.63 V, 100 C). The ports,
transfer rules and registers are specified in "Clarkia-SPC interface", and the clocks, pins and views that you need
to place the block in "Clarkia-SPC integration notes".

Levels, clocks and modes
------------------------

The design has two levels. The bank partition (module ``spc_bank``) is hardened once and placed eight times as
``u_bank0`` to ``u_bank7``, bank 0 at the west end. The top (module ``spc_top``) holds the resume sequencer, the L1
arbiter, the AXI4-Lite registers and the eight partitions.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Logic
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - banks, sequencer, arbiter, configuration registers
   * - ``aclk``
     - 2.222 ns
     - 10 ns
     - AXI4-Lite slave only

``aclk`` is ``clk`` divided by two outside the block, with rising edges aligned. In func the constraints declare it as
a clock generated from ``clk`` (divide by two) on its own port, so every crossing between the two domains is timed as
a synchronous path and needs no synchronizer. In shift ``scan_en`` is 1, both resets are held inactive and each clock
is its own 10 ns clock on its port, aligned with the other, because the clock controller bypasses its divider while
``scan_en`` is 1.

Resets
------

Each domain has an active-low reset pin, ``rst_n`` for ``clk`` and ``aresetn`` for ``aclk``. Both are taken through a
two-stage synchronizer (``spc_reset_sync``) in the top, clocked by their own domain, on assertion as well as on
release. No flip-flop uses an asynchronous reset, because an asynchronous assertion could drop a ready within the
output budget of its port or corrupt a register that is being written, and no ASAP7 scan flop has one. The top
delays the synchronized core reset by two more registers before its own logic and the banks' ``rst_n`` pins take it,
so that the AXI slave can tell from an ``aclk`` register whether the core is out of reset for a whole ``aclk`` cycle.
The second of these registers has a copy for each bank, placed beside it, so that the reset does not cross the row
in the cycle that ends at the bank's pin.
The bank registers its pin once more before it fans it out. Every other flip-flop has a synchronous
reset, or none where it holds pure data whose valid bit is reset.

A ``rst_n`` reset alone empties the spill store (bitmap, held and overflow vectors, queues and wave states), returns
the configuration registers to their reset values and drops every outstanding L1 request. The L1, the register file
and the scheduler reset their sides of the links with it. An ``aresetn`` reset alone returns the AXI channels to idle
and leaves the core running. The first clock edge at which each port can transfer after each reset is given in
"Clarkia-SPC interface", section Reset release.

Bank pipeline
-------------

A bank accepts one operation per cycle, a spill or a fill, through a single issue stage. Every SRAM access happens at a
fixed stage after issue, so spills and fills never meet on a data SRAM. No stage after issue can stall, because SRAM
read data is valid for one cycle only. An operation therefore issues only when everything that it can need later is
reserved, and a fill wins over a spill at issue.

.. list-table:: Stages of the bank
   :header-rows: 1

   * - Stage
     - Spill
     - Fill
   * - P0
     - port register at the north edge, with one spare place behind it
     - port register at the south edge
   * - P1
     - issue, held bit set, fit checks for uniform, 8-bit and 16-bit deltas
     - issue, held bit cleared
   * - P2
     - form chosen, enables sampled
     - header SRAM read, or forward from the header buffer
   * - P3
     - granules packed, slot allocated or overflow decided
     - header registered, slot freed
   * - P4
     - data SRAM write, header write or buffered, stored or overflow pulse, stored report of an on-chip register
     - data SRAM read
   * - P5
     -
     - read data registered
   * - P6
     -
     - lanes expanded into the fill link output register or queue

Stage Pk is cycle k, counted from the cycle in which the operation is on the bank's pins (P0) and is taken into the
port register at the edge that ends it. A fill of an overflowed entry leaves this order at P1. It moves out of the
port register into the L1 wait queue and issues from there later, as described under Issue rules.

.. list-table:: Reservations at issue
   :header-rows: 1

   * - Operation
     - Reserved at issue
     - Returned
   * - Spill
     - a pair of write beats in the L1 queue
     - at P3 when a slot is found or the register is uniform, otherwise when its second beat enters the L1 request
       register
   * - Fill of a register held on chip
     - one of the seven places of the fill output
     - when the register leaves on the fill link
   * - Fill of an overflowed register
     - a pair of read beats in the L1 queue and the bank's 512-bit L1 return buffer
     - the pair when its second beat enters the L1 request register, the buffer when the register moves into the
       fill link output register
   * - Fill of an entry that is not stored
     - one of the seven places of the fill output
     - when the all-zero register leaves on the fill link

A register from the L1 return buffer takes a place of the fill output when it moves into the output register, and
gives it back when it leaves on the fill link.

Entries
~~~~~~~

A bank keeps 512 entries, one for each register that its link carries. The entry number is ``{wave[5:0],
index[2:0]}``. The register file stripes the 64 registers of a wave over the eight banks, so each bank holds index 0
to 7 of every wave. Two 512-bit vectors in flip-flops tell at issue where an entry is: ``held`` (stored on chip) and
``overflow`` (stored in the L1). An entry is stored when either bit is set.

Issue rules
~~~~~~~~~~~

A spill to an entry that is stored, or that has a spill in flight, is consumed. It stores nothing, sends no report and
pulses ``cfg_held_error``. Otherwise the held bit is set at issue, so the entry is taken from then on. At P3, with
``cfg_store_enable`` high and a slot found (or a uniform register), the slot is allocated and the two reserved write
beats are returned. The store enable is the one sampled at P2. Otherwise the register overflows at P3. Its held bit is
cleared, its overflow bit is set and the two reserved beats are queued.

A fill of a held entry goes through the pipeline and clears the held bit at issue. A fill of an entry that is not
stored returns an all-zero register with the timing of the pipeline and pulses ``cfg_empty_error``. Both wait at
issue while a spill to the same entry is in P2 or P3, or while no place of the fill output is free.

A fill of an overflowed entry moves out of the port register into the L1 wait queue (eight places) and clears the
overflow bit as it moves, so the entry is taken from then on. It moves as soon as no spill to its entry is in P2 or P3
and a place is free. The oldest waiting fill issues in a cycle in which no other fill issues, once the return buffer
and a pair of L1 beats are free, and queues its two reads at P3. Later fills pass it in the meantime. A spill to an
entry whose L1 fill still waits is held at issue until that fill has issued, so that its L1 writes can't pass the
fill's reads.

A spill issues in a cycle in which no fill issues and a pair of L1 beats is free, so a spill can issue while a fill
waits.

Units
-----

Compressor
~~~~~~~~~~

The base is lane 0, and each delta is ``lane[i] - base`` modulo 2\ :sup:`32` for lanes 1 to 15. The smallest form
that fits wins, in the order of the table. With ``cfg_compress_enable`` low every register is stored raw.

.. list-table:: Forms and granule layouts
   :header-rows: 1

   * - Form
     - Code
     - Fits when
     - Granules
     - Layout
   * - UNIFORM
     - 0
     - every lane equals the base
     - 0
     - none
   * - DELTA8
     - 1
     - every delta fits a signed 8-bit value
     - 1
     - delta of lane i at bits [8(i-1)+7 : 8(i-1)], bits 127:120 zero
   * - DELTA16
     - 2
     - every delta fits a signed 16-bit value
     - 2
     - a 256-bit packing with the delta of lane i at bits [16(i-1)+15 : 16(i-1)] and bits 255:240 zero, granule k
       holding packing bits [128k+127 : 128k]
   * - RAW
     - 3
     - always
     - 4
     - granule k holds register bits [128k+127 : 128k] (lanes 4k to 4k+3)

Deltas are signed after the modulo, so a base of ``FFFFFFFF`` and a lane of ``0000007E`` give a delta of +127 and fit
DELTA8. A delta of +128 or -129 needs DELTA16, and a delta of +32768 or -32769 needs RAW.

The fit checks run at P1 beside issue, the form is chosen at P2 and the granules are packed at P3.
``cfg_compress_enable`` and ``cfg_store_enable`` come straight from CTRL and are sampled at P2, so a spill uses the
value that CTRL holds in the cycle of its P2.

Slot allocator
~~~~~~~~~~~~~~

The allocator (``spc_alloc``) keeps a bitmap of 256 rows by four columns, 1 for a used granule. The search takes the
lowest row that fits.

.. list-table:: Slot search
   :header-rows: 1

   * - Granules
     - Slot taken
   * - 1
     - the lowest row with a free column, its lowest free column
   * - 2
     - the lowest row with a free aligned pair, columns 0 and 1 before columns 2 and 3
   * - 4
     - the lowest row with all four columns free
   * - 0
     - none, and the register always fits

The search and the bitmap update finish in one cycle at P3. The free of a fill at P3 and the allocation of a spill
at P3 are applied on the same clock edge. The search sees the registered bitmap, so a granule freed at edge t can be
allocated by a search in the cycle after edge t, after its data has been read at P4.

Header store
~~~~~~~~~~~~

Two 256x64 SRAMs hold the headers. The SRAM is selected by ``wave[5]`` and the address is ``{wave[4:0], index}``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - base (lane 0)
   * - 33:32
     - form
   * - 41:34
     - row of the slot
   * - 43:42
     - column of the slot (the first column of a pair)
   * - 44
     - overflow
   * - 63:45
     - zero

A spill writes its header at P4, two stages after a fill reads one at P2. The write goes straight to the SRAM when no
fill reads that SRAM in the same cycle and no older header of that SRAM waits. Otherwise it waits in a buffer of three
places, which both SRAMs share. In a cycle in which headers of an SRAM wait and no fill reads that SRAM, the oldest of
them is written, and a header arriving for that SRAM is queued behind it. Each SRAM drains its own headers in this
way, in the same cycle as the other. An arriving header never overtakes a waiting header of the same SRAM, because the
older one would otherwise overwrite the newer. A fill of an entry whose newest header waits in the buffer is forwarded
that header. The header buffer model shows that at most two headers ever wait, so the third place is spare, and a bank
testbench case runs the sequence that fills two. The header of an overflowed register has its overflow bit set. A fill
of such an entry is steered by the overflow vector and never reads the header.

Data store
~~~~~~~~~~

Four 256x128 SRAMs share the row address, one for each granule column. A one-granule slot lives in its column, a
two-granule slot in columns ``column`` and ``column + 1`` with granule k in ``column + k``, and a raw slot in all four
columns with granule k in column k. Every simulation uses the project's own plain-write model of each SRAM, named as
the macro, because the kit's model ORs each write into the stored word. The project's model keeps the kit's read
behaviour, in which read data is the old word at the address (read before write) and is unknown after a cycle with
``ce_in`` low.

Fill path
~~~~~~~~~

The header gives the form, base and slot, the data read gives the granules, and 15 adders rebuild the lanes from the
base. The result goes into the fill link output register, or into the output queue of six places when that register
is taken. The output register and the queue give seven places, and a fill reserves one at issue. Seven are needed for
one fill a cycle, because a place is held for the seven cycles from issue until the register leaves, as the bank
pipeline model also finds. A fill of an overflowed entry places the two returned beats in the L1 return buffer (beat
0 in bits 255:0).

L1 queue
~~~~~~~~

The L1 queue holds three pairs of request beats toward ``l1_req_*``, and a request register in front of the port
carries one beat at a time. A bank address is ``{entry, beat}``. An overflowing spill queues a write of beat 0
(register bits 255:0) and then beat 1 (bits 511:256). A fill of an overflowed entry queues two reads in the same
order. The bank allows eight outstanding beats (sent and not answered) and presents no request while eight are
outstanding, because a response can't be refused. Responses return in request order.

Fill link order
~~~~~~~~~~~~~~~

Pipeline results leave the fill link in the order in which they are produced. A register in the L1 return buffer moves
into the output register only in a cycle with no pipeline result, an empty output queue and a free output register
(empty, or emptying in that cycle), and while at most five of the seven places are reserved. Registers can therefore
return out of order, and the fill link carries the wave and index of each one.

Top
---

Wave states
~~~~~~~~~~~

The resume sequencer keeps a state for each of the 64 waves. Every wave is IDLE after ``rst_n``. The scheduler
announces each park on ``sch_park_*`` before the register file sends the wave. The register file can send a wave's
registers from the cycle after its park request transfers, and only for a park that the wave's state accepts.

.. list-table:: Wave state transitions
   :header-rows: 1

   * - State
     - Park request
     - Resume request
     - Report
   * - IDLE
     - accepted, to PARKING
     - accepted with an error, no change
     - unexpected
   * - PARKING
     - accepted with an error, no change
     - waits until PARKED
     - a stored report counts, and the 64th moves the wave to PARKED with a park done
   * - PARKED
     - accepted with an error, no change
     - accepted, to RESUMING, broadcast queued
     - unexpected
   * - RESUMING
     - waits until IDLE
     - accepted with an error, no change
     - a filled report counts, and the 64th moves the wave to IDLE with a resume done

A park of a RESUMING wave waits until all 64 registers of the resume have left on the fill links, so that no register
of the resume is lost to the new park. An unexpected report sets the unexpected-report bit of the ERROR register and
is otherwise ignored. At most one park done and one resume done are reported per cycle, and the others wait their
turn, lowest wave first. The sequencer takes up to 16 reports per cycle (a stored and a filled report from each bank)
and registers them before it counts.

Resume broadcast
~~~~~~~~~~~~~~~~

For each accepted resume the sequencer sends index 0 to 7 in order, one request at a time, to all eight banks. Wave and
index are shared, and each bank has a valid of its own. A bank's valid falls once that bank has taken the request, and
the broadcast moves to the next index when all eight banks have taken it, in that cycle or earlier. Accepted resumes
queue, so broadcasts run back to back and return eight registers per cycle.

L1 arbiter
~~~~~~~~~~

The arbiter takes one request beat per cycle from the eight banks in round robin, as a 4:1 tree under each half of the
row and 2:1 at the centre, with registers between the levels. It keeps the bank of each outstanding request in order,
broadcasts each response to every bank and raises ``l1_rsp_valid`` of the owning bank only. A beat counts as
outstanding from the cycle in which its half's 4:1 stage grants it, so beats still in the tree count, and the stages
stop granting early enough that at most 32 beats are granted and not answered. The L1 therefore sees at most 32
outstanding requests.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave runs on ``aclk`` and its registers live in the ``clk`` domain. The crossing is synchronous, and a write
updates its register exactly once. The register map is in "Clarkia-SPC interface", section Registers.

Scan
----

Every flip-flop apart from the reset synchronizers is a scan flop. The RTL has ``scan_in`` and ``scan_out`` ports with
``scan_out`` tied low, and the chains are stitched after placement. A chain holds at most 1,000 flops, never crosses a
clock domain or a partition edge, and runs straight to ports.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Bits
   * - bank
     - 16
     - ``scan_in[15:0]``
   * - top, bank b chain k
     - 128
     - ``scan_in[16*b+k]``
   * - top, own ``clk`` logic
     - 4
     - ``scan_in[131:128]``
   * - top, ``aclk`` logic
     - 1
     - ``scan_in[132]``

The 512-bit pipeline registers are gated by their stage valid through ``spc_clock_gate``, and ``scan_en`` drives the
test enable of every gate.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

A partition is sized from its synthesized netlist. The cells are counted at the area of their scan flops and grown
by 20 % for placement, because timing-driven placement of the first full bank added 19.4 % to its cell area. The
grown cells, the taps and the macros then fill 50 % of the core, with the taps counted as 1 % of it.

.. list-table:: Area of a partition
   :header-rows: 1

   * - Item
     - Area
   * - four ``fakeram_256x128`` (16.72 x 84 um)
     - 5,618 um\ :sup:`2`
   * - two ``fakeram_256x64`` (16.72 x 42 um)
     - 1,404 um\ :sup:`2`
   * - cells of the bank as built, at the area of their scan flops
     - 7,485 um\ :sup:`2`
   * - placement growth, 20 % of the cells
     - 1,497 um\ :sup:`2`
   * - sum
     - 16,005 um\ :sup:`2`
   * - core, with the sum at 49 % and taps at 1 %
     - 32,662 um\ :sup:`2`

At the aspect ratio of 1:3.5 the core is the square root of 32,662 / 3.5 = 96.6 um wide and 338.6 um tall, rounded
up to the site and to pairs of rows. With a margin of 1.08 um on each side the outline is 98.8 um wide and 340.7 um
tall. The routed bank has a placed utilization of 51.9 %. The first plan, at 25,000 cells of 0.18 um\ :sup:`2`, gave
81 by 284 um, and the outline was derived again once synthesis had measured the cells (section Size).

Inside a partition the four data SRAMs stand in two columns against the west and east edges of the core, below a
north band 12.96 um tall that holds the 1,046 link registers. Their pins face the centre, so the west column is
mirrored. The header SRAMs sit below them, one in each column, so a column is 168 + 42 = 210 um tall. The centre
channel between the columns is 96.6 - 2 x 16.72 = 63 um wide and holds the compressor and the lane expanders. The
allocator, the header logic and the L1 queue sit in the south part, near the sequencer and the arbiter.

Channels and top outline
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand in one row. Their pitch is the partition width plus a 10 um channel, rounded up to 0.576 um so
that the partitions' tracks stay on the top's, which gives 108.864 um and channels of 10.1 um (the limit is 12 um).
The shared logic is a strip 30 um tall along the south edge. It was planned at 20 um, and the first global route of
the top overflowed the horizontal layers around the arbiter's centre stage at that height. The west and east ends
keep 10 um margins, and a gap of 4.32 um at the north edge holds the buffers of the ``rf_`` ports. Rounded up to
0.576 um in x and to 4.32 um in y (the row and M6 pitches), the top outline is the following.

.. list-table:: Top outline
   :header-rows: 1

   * - Direction
     - Sum
     - Outline
   * - width
     - 2 x 10.368 + 7 x 108.864 + 98.766 = 881.55 um
     - 881.856 um
   * - height
     - 30.24 + 340.74 + 4.32 = 375.30 um
     - 375.84 um

The top runs recorded so far (the first detailed route and the route with repair on extracted wires) placed the
views of the bank's second route, 98.4 by 339.7 um, and their die is 881.28 by 375.84 um.

Reserved M6 band
~~~~~~~~~~~~~~~~

The top reserves a third of the M6 tracks over each partition for its east-west buses (L1 request gather, L1
response broadcast, fill broadcast). The band lies along the south of the partition and carries no partition signal
on M6. The partition's M6 supply straps cross the band to keep the IR drop in its share. M6 runs horizontally at a
64 nm pitch, so each 5.4 um pitch of the straps spans 84 tracks. A VDD and VSS pair of 0.288 um straps was taken to
block 12 of them, so the band takes (1/3) / (1 - 12/84) = 0.39 of the partition's height, 133.38 um of the 340.74 um
outline once rounded up to a pair of rows. Counted with the 72 nm of spacing that the technology asks beside wires
wider than 33 nm, a pair keeps a span of 0.848 um, 13 or 14 tracks, from the top's wires, and with a pair every 5.4
um the band kept 1,753 free tracks of 5,324, 22 short of a third (own_checks_2). A band of 0.40 made the bank's L1
and fill outputs 20 to 30 ps later and the top did not close (top_route_9), and a band of 0.40 alone stopped the
bank's clock pin stage. Inside the band the partition therefore keeps only every second strap pair, so that the
straps cross it every 10.8 um, and the band keeps 1,912 free tracks on the partition's grid and on the top's (bank
route 8, make_signoff_4). The top's blockage over each partition starts where the band ends, at 133.38 um. At any cut
between partitions the buses carry about 900 wires against these tracks, the strip's own M4 and M6, and the top's
M7. The header SRAMs reach into the band, which they may, because their obstructions stop at M4.

North-edge pins
~~~~~~~~~~~~~~~

The register-file links take the north edge with 523 pins for the spill link and 523 for the fill link, 1,046 in all.
Over the 98.8 um edge they are 94 nm apart on average. They are spread over M5 and M3, so each layer carries a pin
every 189 nm, about four M5 tracks (48 nm pitch) or five M3 tracks (36 nm pitch). The top reaches them from M6, so
the partition routes no signal on M6 in a strip of 2.16 um (eight rows) along the north edge. The ``seq_``, ``l1_``, ``cfg_``,
clock, reset and scan pins take the south edge, and the ``clk`` pin sits in the middle of it.

Port budgets
------------

The top's budgets are set at its ports and counted from the mean clock arrival. The bank's budgets follow from them.
The ``rf_`` ports of the top stand right above the bank's ``rf_`` pins, so the bank gets the top's 445 ps plus 25 ps
for the top's port buffer and the stub down to the pin. The ``seq_``, ``l1_`` and ``cfg_`` pins face registers in
the top's strip, whose wires run up to half the row (about 440 um). Of the 1,076 ps left after the setup
uncertainty, the top takes 600 ps and the bank keeps 476 ps, which it spends on a register near its south edge. The
L1 request pins are the exception, because the first 4:1 level of the arbiter is registered under each half of the
row, at most two bank widths away. The top takes 450 ps of them and the bank keeps 626 ps to choose its beat.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Level
     - Input and output delay
     - Clock
   * - ``rf_``
     - top
     - 445 ps
     - ``clk``
   * - ``sch_``
     - top
     - 500 ps
     - ``clk``
   * - ``l1_``
     - top
     - 610 ps
     - ``clk``
   * - ``axi_``
     - top
     - 1.1 ns
     - ``aclk``
   * - ``rf_``
     - bank
     - 470 ps
     - ``clk``
   * - ``seq_``, ``cfg_``, ``rst_n``, and the ``l1_`` inputs
     - bank
     - 600 ps
     - ``clk``
   * - ``l1_`` outputs
     - bank
     - 450 ps
     - ``clk``
   * - every port
     - both, in shift
     - 2.0 ns
     - its own clock

The setup uncertainty is 35 ps and the hold uncertainty 5 ps for A0 (10 ps for B0). Crossings between ``clk`` and
``aclk`` carry another 25 ps, the largest skew allowed between the two clock pins. Every timing target stands in the
sign-off limits of each level.

Power grid
----------

A partition has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6 straps over its whole
height, the reserved band included, where only every second pair stays (10.8 um apart, 5.4 um elsewhere). Its supply
pins are on M6. The top adds M7 and M8 straps and has its supply pins on M8; in the strip its M6 straps stand
8.64 um apart (top route 17). The 3 % static drop allowed on each rail is shared out as 1 % in a partition (6.3 mV at 0.63 V) and 2 % in
the top (12.6 mV), because the drops of the two levels add. The SRAMs of one partition draw 4 x 4 mW + 2 x 2.5 mW =
21 mW. The power of the cells is taken from the activity of the bank workload run.

Latency and throughput
----------------------

A fill request on the bank's ``seq_`` pins in cycle 0 is taken into the port register at the edge that ends it,
issues in cycle 1 and is on ``rf_fill`` in cycle 7, from the expander's output register. The fill latency is measured
from the edge at which the request is taken to the edge at which the register leaves on ``rf_fill``. It is seven
cycles against the limit of eight, whenever the fill is not made to wait at issue and ``rf_fill_ready`` is high.
Fills win at issue and pipeline results win the fill link, so neither a spill nor an L1 return can lengthen it.

Each bank takes one spill or one fill per cycle, so the eight banks move eight registers per cycle (4,096 bits, about
3.7 Tbit/s at 900 MHz). A 64-register wave is parked in eight cycles and restored in eight cycles plus the latency.
The L1 port moves one 256-bit beat per cycle for the whole row, so registers that overflow move at half a register per
cycle. The number of granule rows changes only how often registers overflow, not the throughput of a bank.

.. list-table:: Throughput targets
   :header-rows: 1

   * - Level
     - Figure
     - Target
   * - bank
     - ``fill_latency_cycles``, longest fill latency of a register held on chip
     - at most 8
   * - bank
     - ``ops_per_cycle``, operations accepted per cycle with both links offering one every cycle, over at least 200
       cycles
     - at least 1.0
   * - top
     - ``resume_regs_per_cycle``, registers on the eight fill links over the cycles from the first to the last, over at
       least 16 back-to-back resumes of waves held on chip
     - at least 8.0
   * - top
     - ``park_regs_per_cycle``, registers accepted on the eight spill links, counted the same way over at least 16 parks
       that fit on chip
     - at least 8.0

Size
----

``GRANULE_ROWS`` is 256, the only value that keeps 48 SRAM macros (six per partition). At 128 rows each bank would need
pairs of 128x64 SRAMs for its data store, 80 macros in all, and the floorplan would no longer hold.

The first plan counted 25,000 cells per partition and 15,000 in the top, 215,000 in all. Synthesis of the RTL gives
43,564 standard cells per bank, 12,348 of them registers, and 16,770 in the top's own logic. The planned size is
therefore corrected to 8 x 43,564 + 16,770 = 365,282 synthesized standard cells, with the same 48 macros. Placement,
clock trees and repairs add buffers to this, and the routed design holds 8 x 71,172 + 57,410 = 626,786 placed standard
cells, not counting taps and fill (route 4 and route 12). The outline of section Floorplan was derived from the bank as
synthesized at RTL freeze (43,003 standard cells), and the bank keeps it.

Counting cells
~~~~~~~~~~~~~~

A cell count in this document is one of the following. The sign-off reports carry those with a name in parentheses.

.. list-table:: Kinds of cell count
   :header-rows: 1

   * - Count
     - What it includes
   * - synthesis total
     - every cell of the synthesized netlist, with the six SRAM macros of a bank or the eight bank black boxes of the
       top, as the synthesis cell report (``cells.rpt``) gives it
   * - synthesized standard cells (``synth_cells``)
     - the synthesis total without the macros and black boxes
   * - synthesized logic cells (``logic_cells``)
     - the synthesized standard cells without buffers and tie cells, which the sign-off size check holds to its
       ceiling (43,121 in the bank, 16,757 in the top)
   * - placed standard cells (``placed_cells``)
     - every cell of the placed or routed layout apart from taps, row end cells, fill and macros, so the buffers of
       ports, clock trees and repairs are included
   * - placed standard cells with taps
     - the same with the tap and row end cells

The synthesis total of a bank is therefore 6 more than its synthesized standard cells, and that of the top 8 more
(43,570 against 43,564 and 16,778 against 16,770).

Synthesis
~~~~~~~~~

.. list-table:: Cell counts from synthesis
   :header-rows: 1

   * - Level
     - RTL
     - ``GRANULE_ROWS``
     - Synthesis total
     - Synthesized standard cells
     - Registers
     - Run
   * - bank
     - first full bank
     - 256
     - 40,046
     -
     - 11,685
     - first synthesis, no record kept
   * - bank
     - first full bank
     - 128
     - 35,561
     -
     - 11,167
     - first synthesis, no record kept
   * - bank
     - frozen
     - 256
     - 43,009
     - 43,003
     - 12,348
     - ``make synth-bank``, the netlist of bank_route_4 and bank_signoff_5
   * - bank
     - frozen
     - 128
     - 38,472
     - 38,466
     - 11,830
     - ``make synth-bank`` on a copy with ``GRANULE_ROWS`` set to 128
   * - top without the banks
     - first synthesis
     - 256
     - 15,034
     -
     -
     - first synthesis, no record kept
   * - top without the banks
     - frozen
     - 256
     - 16,778
     - 16,770
     - 3,593
     - ``make synth-top``, the netlist of top_route_5 and top_signoff_4

The first synthesis kept no log, so its figures can't be split into standard cells and macros, and they may differ
from a synthesis total by up to the six macros of a bank or the eight banks of the top. The counts at 128 rows keep
the 256x128 SRAM wrappers of the data store, because no 128x64 macro exists in the kit, so they show only the logic
that the smaller bitmap and addresses save, about 4,500 cells per bank. The frozen bank has 663 more registers than
the first full bank, about what the spill port's spare place (521 bits), the L1 wait queue and eight more places of
the report queue add. The per-bank copies of the second core reset register add 41 cells to the top, which had 16,729
synthesized standard cells before them (top_signoff_2).

Cells of each bank unit
~~~~~~~~~~~~~~~~~~~~~~~

The flat netlist of the flow names only its registers by unit, so the cells of each unit come from a second synthesis
that keeps every module. You make it with ``make unit-cells-bank``, which writes the reports by module into
``build/bank/unit_cells`` unless ``UNIT_CELLS_OUT`` names another folder. It reads the same sources, libraries and
constraints as the flow's synthesis. Logic is not optimized across the kept module ports, so its units sum to 45,425
standard cells, 5.6 % more than the 43,003 of the flat netlist, with the same 12,348 registers. The last column sets
each unit against the first estimate of 25,000 cells for the whole partition.

.. list-table:: Cells of each bank unit at 256 rows, from the hierarchical synthesis of the frozen RTL
   :header-rows: 1

   * - Unit
     - Module
     - Standard cells
     - Registers
     - Area (um\ :sup:`2`)
     - Share of 25,000
   * - port registers and issue, held and overflow vectors
     - ``spc_issue``
     - 10,348
     - 2,193
     - 1,380
     - 41 %
   * - compressor
     - ``spc_compress``
     - 6,607
     - 1,314
     - 886
     - 26 %
   * - slot allocator
     - ``spc_alloc``
     - 9,770
     - 1,041
     - 1,121
     - 39 %
   * - header store and header buffer
     - ``spc_header``
     - 1,681
     - 288
     - 229
     - 7 %
   * - data store (four SRAM wrappers only)
     - ``spc_data``
     - 0
     - 0
     - 0
     - 0 %
   * - fill path and output queue
     - ``spc_fill``
     - 10,772
     - 4,317
     - 1,930
     - 43 %
   * - L1 queue, wait queue and return buffer
     - ``spc_l1_queue``
     - 4,341
     - 2,447
     - 886
     - 17 %
   * - report queue
     - ``spc_report``
     - 476
     - 116
     - 65
     - 2 %
   * - clock gates
     - 19 ``spc_clock_gate``
     - 19
     - 0
     - 5
     - 0.1 %
   * - SRAM access registers and stage control
     - ``spc_bank`` itself
     - 1,411
     - 632
     - 228
     - 6 %
   * - sum of the units
     -
     - 45,425
     - 12,348
     - 6,729
     - 182 %
   * - flat synthesis of the flow
     -
     - 43,003
     - 12,348
     - 6,585
     - 172 %

The six SRAM macros are left out of both totals. Registers alone take half of the first estimate, and the fill path,
the issue stage and the allocator together hold two thirds of the cells.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

You can count the placed cells of a layout by kind with ``scripts/cell_breakdown.py DEF``, which adds an area column
when you give it the cell and macro LEF files with ``--lef``. It sorts every instance by the name that its flow step
or repair gives it and by its master, and fails when an instance matches no kind or more than one. The table gives its
output for the routed bank (route 4, signed off in bank_signoff_5) and the routed top (top_route_12, judged in
top_signoff_7).

.. list-table:: Placed cells by kind in the routed layouts
   :header-rows: 1

   * - Kind
     - Instance names
     - Bank cells
     - Bank area (um\ :sup:`2`)
     - Top cells
     - Top area (um\ :sup:`2`)
   * - port buffers
     - ``port_buffer<N>`` (bank), ``input<N>`` and ``output<N>`` (top)
     - 1,265
     - 117.0
     - 9,230
     - 710.2
   * - scan port buffers
     - ``scan_in_buffer_<N>``, ``scan_out_buffer_<N>``
     - 16
     - 1.2
     - 9
     - 0.7
   * - clock tree buffers
     - ``clkbuf_*``
     - 667
     - 111.0
     - 228
     - 38.3
   * - bank clock delay buffers
     - ``bank_clock_delay_<N>``
     - 0
     - 0
     - 15
     - 1.1
   * - ``aclk`` delay cells
     - ``aclk_delay<N>``
     - 0
     - 0
     - 19
     - 1.4
   * - SRAM clock buffers
     - ``sram_clock_tap_<N>``, ``sram_clock_pin_<N>``
     - 12
     - 1.4
     - 0
     - 0
   * - hold buffers
     - ``hold<N>``
     - 8,580
     - 682.3
     - 5,956
     - 502.6
   * - setup repair buffers and inverters
     - ``rebuffer<N>``, ``split<N>``
     - 18,304
     - 1,409.7
     - 17,337
     - 2,056.0
   * - logic rebuilt by setup repair
     - ``remap<N>``
     - 1,547
     - 154.7
     - 330
     - 36.1
   * - slew and load repair buffers
     - ``load_slew<N>``, ``wire<N>``
     - 342
     - 31.4
     - 7,811
     - 920.8
   * - synthesized logic
     - ``_<N>_``
     - 28,072
     - 2,819.8
     - 12,879
     - 1,311.7
   * - synthesized registers (scan flops)
     - RTL names
     - 12,348
     - 4,502.3
     - 3,593
     - 1,313.2
   * - clock gates
     - ``*.u_icg``
     - 19
     - 5.3
     - 0
     - 0
   * - tie cells
     - ``_<N>_``, ``_<N>__<N>``
     - 0
     - 0
     - 3
     - 0.1
   * - placed standard cells (``placed_cells``)
     -
     - 71,172
     - 9,836.0
     - 57,410
     - 6,892.3
   * - tap cells
     - ``TAP_TAPCELL_ROW_*``
     - 1,489
     - 43.4
     - 2,100
     - 61.2
   * - row end cells
     - ``PHY_EDGE_ROW_*``
     - 2,508
     - 73.1
     - 232
     - 6.8
   * - placed standard cells with taps
     -
     - 75,169
     - 9,952.6
     - 59,742
     - 6,960.3
   * - fill
     - ``FILLER_*``
     - 512,449
     - 14,632.3
     - 713,544
     - 20,624.5
   * - macros
     - SRAMs (bank), ``u_bank<N>`` (top)
     - 6
     - 7,022.4
     - 8
     - 269,228.2

The synthesized cells of the bank fall from 43,003 in its netlist to 40,439 placed (logic, registers and clock gates),
because setup repair removes synthesized buffers and rebuilds some cones of logic as the ``remap`` cells. The buffers
that the layout adds (ports, clock trees and repairs) are 41 % of the bank's placed standard cells and 71 % of the
top's.

B0 stepping
-----------

The B0 stepping is made by ECO on the routed A0 databases of the bank and the top, because the SS libraries were
correlated after netlist freeze. The RTL, the clock trees, the macros, the pins and the supply grid stay as A0 built
them, and the A0 scripts stay as they are, so that make still rebuilds the A0 databases.

.. list-table:: B0 targets
   :header-rows: 1

   * - Target
     - A0
     - B0
   * - Hold uncertainty, met at SS and FF in func and shift
     - 5 ps
     - 10 ps (35 ps between ``clk`` and ``aclk``, with the 25 ps of pin skew)
   * - Setup at SS, 35 ps uncertainty and 5 % OCV, at both levels and flat
     - met
     - met
   * - Max data transition
     - 110 ps
     - 80 ps
   * - Hold buffers
     - under 8 % of cell area
     - under 10 % of cell area
   * - Cells added or resized by the ECO, per level
     - none
     - at most 4 % of the placed standard cells of the A0 routed database, without taps, row end cells and fill:
       2,846 of 71,172 in the bank (route 4) and 2,296 of 57,410 in the top (route 12)
   * - Largest move of a cell of the A0 database
     - none
     - 2 um

The constraints of B0 (``constraints/bank_b0_*.sdc`` and ``constraints/top_b0_*.sdc``) source those of A0 and then
raise the hold uncertainty and set the 80 ps limit on data paths. Sign-off's timer counts the pins of a propagated
clock tree as data, so the frozen trees are held to 80 ps too, and a clock pin over 80 ps in A0 is an A0 fault.

``make dry-run-b0`` times the A0 layouts with these constraints and the sign-off parasitics of A0 and counts the hold
ends under the margin, the data nets and clock pins over 80 ps and the free sites within 2 um of each fix, so that the
budget is known before it is spent. ``make eco-bank`` and ``make eco-top`` then run one round on the routed database
of each level. A round sizes the drivers of slow nets up where a larger cell fits within 2 um, repairs hold with the
10 ps margin by sizing first, keeps every other cell locked in place, takes out the wires of the nets it touched and
routes them again, and reports setup and hold at SS and FF. The top's round changes threshold flavours alone
(``eco_flavour_only``): a change of flavour keeps a cell's outline, pins and wires, so nothing but the nets of the
few hold buffers that the setup repair adds is routed again. Routing nets again in the crowded strip costs more
than a larger driver gains, since the detailed router moves the wires of untouched nets to make way: on route 18
the round with larger cells routed 325 nets again and changed the length of 11,548 others, 44 of them past 1.2 times
their A0 length plus 5 um, and setup fell to -56.7 ps at SS (top_eco_b0_11). The round opens its incremental global
route only after every change is made, because a session takes out the wires of each net whose cell changes
master inside it, a change of flavour too (net30219 grew from 79.9 to 143.2 um that way in make_signoff_4), and it
measures every net's new length against A0. The bank's round also writes the bank's B0 views and
abstract, which the top's B0 round and sign-off read. Each level has its own sign-off configuration
(``signoff/bank_b0.toml``, ``signoff/top_b0.toml``) with the same locked limits and a ``[frozen]`` table whose start
is the A0 routed layout and which keeps the clock tree, the logic, the ports, the pins and the outline. The moves,
which the command cannot hold to 2 um, the change budget and the hold buffers' share are the project's own checks
(``make eco-checks-bank``, ``make eco-checks-top``), as is flat timing at the B0 margin (``make flat-timing-b0``).
