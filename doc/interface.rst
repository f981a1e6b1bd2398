Clarkia-SPC interface
=====================

The block has two levels with ports of their own. ``spc_top`` is the block as the shader core sees it. ``spc_bank`` is
the hardened partition, placed eight times inside the top, and is tested on its own. Every link is a valid and ready
pair unless its table says that it is a pulse. A transfer happens on a rising clock edge at which valid and ready are
both high. Once valid is high, the sender holds valid and the payload until the transfer, and valid never waits for
ready. A pulse is high for one cycle for each event and can't be refused.

Top ports
---------

Bank b of each ``rf_`` vector uses bits ``[b]`` of the one-bit signals and ``[W*b+W-1 : W*b]`` of the wider ones, bank 0
at the west end.

.. csv-table:: Ports of spc_top
   :header: Name, Direction, Width, Clock, Meaning
   :widths: 24, 8, 8, 8, 52

   ``clk``, in, 1, , core clock (1.111 ns)
   ``rst_n``, in, 1, , core reset (active low)
   ``aclk``, in, 1, , AXI clock (``clk`` divided by two with aligned rising edges)
   ``aresetn``, in, 1, , AXI reset (active low)
   ``rf_spill_valid``, in, 8, clk, a register to park on the bank's spill link
   ``rf_spill_ready``, out, 8, clk, the bank takes the spill
   ``rf_spill_wave``, in, 8 x 6, clk, wave of the register
   ``rf_spill_index``, in, 8 x 3, clk, index of the register within the bank (0 to 7)
   ``rf_spill_data``, in, 8 x 512, clk, "the register, lane i at bits [32i+31 : 32i]"
   ``rf_fill_valid``, out, 8, clk, a resumed register on the bank's fill link
   ``rf_fill_ready``, in, 8, clk, the register file takes the register
   ``rf_fill_wave``, out, 8 x 6, clk, wave of the register
   ``rf_fill_index``, out, 8 x 3, clk, index of the register within the bank
   ``rf_fill_data``, out, 8 x 512, clk, the register
   ``sch_park_valid``, in, 1, clk, park request
   ``sch_park_ready``, out, 1, clk, the sequencer takes the park request
   ``sch_park_wave``, in, 6, clk, wave to park
   ``sch_resume_valid``, in, 1, clk, resume request
   ``sch_resume_ready``, out, 1, clk, the sequencer takes the resume request
   ``sch_resume_wave``, in, 6, clk, wave to resume
   ``sch_park_done_valid``, out, 1, clk, "pulse, all 64 registers of the wave are stored"
   ``sch_park_done_wave``, out, 6, clk, wave of the park done
   ``sch_resume_done_valid``, out, 1, clk, "pulse, all 64 registers of the wave have left on the fill links"
   ``sch_resume_done_wave``, out, 6, clk, wave of the resume done
   ``sch_error_valid``, out, 1, clk, "pulse, a request was taken and refused"
   ``sch_error_resume``, out, 1, clk, "1 for a refused resume, 0 for a refused park"
   ``sch_error_wave``, out, 6, clk, wave of the refused request
   ``l1_req_valid``, out, 1, clk, request beat to the L1
   ``l1_req_ready``, in, 1, clk, the L1 takes the beat
   ``l1_req_write``, out, 1, clk, "1 for a write, 0 for a read"
   ``l1_req_addr``, out, 32, clk, "byte address of the 32-byte beat, ``{L1_BASE[31:18], bank[2:0], entry[8:0], beat, 5'b0}``"
   ``l1_req_data``, out, 256, clk, "write data, register bits [255:0] for beat 0 and [511:256] for beat 1, not used for a read"
   ``l1_rsp_valid``, in, 1, clk, response beat from the L1
   ``l1_rsp_ready``, out, 1, clk, "the top takes the response, high except while the core is in reset"
   ``l1_rsp_write``, in, 1, clk, "1 for a write acknowledgement, 0 for read data"
   ``l1_rsp_data``, in, 256, clk, read data
   ``axi_awvalid``, in, 1, aclk, write address valid
   ``axi_awready``, out, 1, aclk, write address ready
   ``axi_awaddr``, in, 8, aclk, write byte address
   ``axi_awprot``, in, 3, aclk, ignored
   ``axi_wvalid``, in, 1, aclk, write data valid
   ``axi_wready``, out, 1, aclk, write data ready
   ``axi_wdata``, in, 32, aclk, write data
   ``axi_wstrb``, in, 4, aclk, byte strobes
   ``axi_bvalid``, out, 1, aclk, write response valid
   ``axi_bready``, in, 1, aclk, write response ready
   ``axi_bresp``, out, 2, aclk, "OKAY (0) or SLVERR (2)"
   ``axi_arvalid``, in, 1, aclk, read address valid
   ``axi_arready``, out, 1, aclk, read address ready
   ``axi_araddr``, in, 8, aclk, read byte address
   ``axi_arprot``, in, 3, aclk, ignored
   ``axi_rvalid``, out, 1, aclk, read data valid
   ``axi_rready``, in, 1, aclk, read data ready
   ``axi_rdata``, out, 32, aclk, read data
   ``axi_rresp``, out, 2, aclk, "OKAY (0) or SLVERR (2)"
   ``scan_en``, in, 1, , "shift enable, 0 in func"
   ``scan_in``, in, 133, , "chain inputs, bank b chain k on bit 16b+k, the top's ``clk`` chains on bits 131:128 and its ``aclk`` chain on bit 132"
   ``scan_out``, out, 133, , "chain outputs, numbered as ``scan_in``, not specified while ``scan_en`` is low"

Bank ports
----------

.. csv-table:: Ports of spc_bank
   :header: Name, Direction, Width, Clock, Meaning
   :widths: 24, 8, 8, 8, 52

   ``clk``, in, 1, , core clock
   ``rst_n``, in, 1, clk, "core reset (active low), driven from a register in the top"
   ``rf_spill_valid``, in, 1, clk, a register to park
   ``rf_spill_ready``, out, 1, clk, "the bank takes the spill (from a register)"
   ``rf_spill_wave``, in, 6, clk, wave of the register
   ``rf_spill_index``, in, 3, clk, index of the register
   ``rf_spill_data``, in, 512, clk, the register
   ``rf_fill_valid``, out, 1, clk, a resumed register
   ``rf_fill_ready``, in, 1, clk, the register file takes the register
   ``rf_fill_wave``, out, 6, clk, wave of the register
   ``rf_fill_index``, out, 3, clk, index of the register
   ``rf_fill_data``, out, 512, clk, "the register, all zero for a fill of an entry that is not stored"
   ``seq_fill_valid``, in, 1, clk, fill request from the sequencer
   ``seq_fill_ready``, out, 1, clk, "the bank takes the fill request (from a register)"
   ``seq_fill_wave``, in, 6, clk, wave to fill
   ``seq_fill_index``, in, 3, clk, index to fill
   ``seq_stored_valid``, out, 1, clk, "pulse, one register of the wave is stored"
   ``seq_stored_wave``, out, 6, clk, wave of the stored report
   ``seq_filled_valid``, out, 1, clk, "pulse, one register of the wave left on the fill link"
   ``seq_filled_wave``, out, 6, clk, wave of the filled report
   ``l1_req_valid``, out, 1, clk, request beat
   ``l1_req_ready``, in, 1, clk, the arbiter takes the beat
   ``l1_req_write``, out, 1, clk, "1 for a write, 0 for a read"
   ``l1_req_addr``, out, 10, clk, "bank address ``{entry[8:0], beat}``"
   ``l1_req_data``, out, 256, clk, "write data, not used for a read"
   ``l1_rsp_valid``, in, 1, clk, "pulse, a response to this bank's oldest outstanding request"
   ``l1_rsp_write``, in, 1, clk, "1 for a write acknowledgement, 0 for read data"
   ``l1_rsp_data``, in, 256, clk, read data
   ``cfg_store_enable``, in, 1, clk, "level, 0 makes every spill overflow"
   ``cfg_compress_enable``, in, 1, clk, "level, 0 makes every register RAW"
   ``cfg_stored_pulse``, out, 1, clk, "pulse, a register was stored on chip (P4)"
   ``cfg_overflow_pulse``, out, 1, clk, "pulse, a register overflows to the L1 (P4)"
   ``cfg_filled_pulse``, out, 1, clk, "pulse, a register left on the fill link"
   ``cfg_held_error``, out, 1, clk, "pulse, a spill to a stored entry was dropped (P2, the cycle after issue)"
   ``cfg_empty_error``, out, 1, clk, "pulse, a fill of an entry that is not stored (P2, the cycle after issue)"
   ``cfg_free_granules``, out, 11, clk, "registered count of free granules, 1024 after reset"
   ``scan_en``, in, 1, , shift enable
   ``scan_in``, in, 16, , chain inputs
   ``scan_out``, out, 16, , "chain outputs, tied low in the RTL and driven by the last flop of each chain after stitching, so their value while ``scan_en`` is low is not specified"

Links
-----

Spill link
~~~~~~~~~~

A spill carries a register, its wave and its index. The bank's spill port has one spare place behind its port
register, and ``rf_spill_ready`` is high while that place is free, so the link can take a spill in every cycle while
spills issue. The bank issues at most one operation per cycle, and a spill waits while a fill issues, while no pair of
L1 beats is free, and while a fill of its entry waits for the L1. The register file can send a wave's registers from
the cycle after its park request transfers, and only for a park that the wave's state accepts. A spill to an entry
that is already stored, or that has a spill in flight, is taken and dropped. It raises ``cfg_held_error`` and sends
no stored report.

Fill link
~~~~~~~~~

The bank returns every filled register with its wave and index, because a register read back from the L1 can leave
later than registers filled after it. Count as cycle 0 the cycle in which a fill request is on the ``seq_fill`` pins
and is taken at the edge that ends it. A register held on chip is then on ``rf_fill`` in cycle 7 and leaves at the
edge that ends cycle 7, seven cycles after its request was taken, when ``rf_fill_ready`` is high and the fill did
not wait at issue. Registers from the pipeline leave in the order of their requests. A register from the L1 leaves
only in a cycle with no pipeline result waiting.

A fill of an overflowed entry moves out of the port register into a wait queue of eight places, taking its entry as
it moves, and issues its L1 reads later, once the bank's L1 return buffer and a pair of L1 beats are free. Fill
requests behind it pass it. The bank raises ``seq_fill_ready`` only when its fill port register will be empty in the
next cycle or the request in it is sure to issue or move to the wait queue then. A free place in the wait queue is
asked only of a request whose entry may be overflowed then, so L1 fills that wait never hold back a fill of an entry
held on chip.

Fill requests
~~~~~~~~~~~~~

In the top, the sequencer sends one request (wave and index) to all eight banks with a valid for each bank. A bank's
valid falls after the edge at which that bank takes the request, and the next index is sent once all eight banks have
taken the current one. A bank that is ready again never sees the same request twice. Index 0 to 7 of a resume are
sent in order, and accepted resumes follow each other without a gap.

Count as cycle 0 the cycle in which an accepted resume transfers on the scheduler link. When no earlier resume waits
or is being broadcast, index 0 is on every bank's ``seq_fill`` pins in cycle 4. With every fill link ready, the
registers of index 0 that are held on chip are then on ``rf_fill`` in cycle 11.

Stored and filled reports
~~~~~~~~~~~~~~~~~~~~~~~~~

``seq_stored_valid`` pulses once for every register stored, with its wave. A register stored on chip is reported at P4
of its spill, together with ``cfg_stored_pulse``, and never waits. An overflowed register is reported once its second
write acknowledgement has arrived. Count as cycle 0 the
cycle in which that acknowledgement is on the bank's ``l1_rsp`` pins. The report then comes in cycle 3 or later,
because it passes through a report queue of 16 places, and it gives way to every on-chip report. Reports in the queue
leave oldest first, one per cycle. Spills dropped with ``cfg_held_error`` are never reported.

``seq_filled_valid`` and ``cfg_filled_pulse`` pulse once for each register that leaves on ``rf_fill`` (valid and
ready), an all-zero register of an empty fill included, in the cycle after the edge at which it leaves.
``cfg_free_granules`` changes one cycle after the bitmap, that is at the edge after the one that ends P3 of the
allocating spill or the freeing fill.

L1 port
~~~~~~~

The L1 answers every request beat with exactly one response beat, in request order across the port. An overflowing
spill writes beat 0 and then beat 1, and a fill of an overflowed entry reads beat 0 and then beat 1. The L1 must return
for a read the data of the latest write to its address that was requested before the read. The top routes each
response to the bank that sent the request, raising that bank's ``l1_rsp_valid`` and broadcasting ``l1_rsp_write``
and ``l1_rsp_data`` to all banks. A bank presents a request only when it can take its response, so the bank side has
no ready. A bank has at most eight requests outstanding (sent and not answered). The top has at most 32, counted
from the cycle in which a request is granted inside the arbiter, and it keeps ``l1_rsp_ready`` high except while the
core is in reset.

Scheduler link
~~~~~~~~~~~~~~

A park or resume request is taken by its valid and ready. A request of a wave whose state makes it wait (a park of a
RESUMING wave or a resume of a PARKING wave) is not taken until the state has moved on. A taken request is either
accepted or refused. A refused request changes no state and is answered with one ``sch_error_valid`` pulse that
carries the wave and whether it was a resume. An accepted park or resume is answered later with one done pulse. The
state rules are in "Clarkia-SPC specification", section Wave states. ``sch_park_done_valid``,
``sch_resume_done_valid`` and ``sch_error_valid`` are pulses, each at most one per cycle.

Count as cycle 0 the cycle in which a request transfers. The sequencer decides it in cycle 1 by the wave state of
cycle 1, and an accepted request changes the state at the edge that ends cycle 1. A refused request raises
``sch_error_valid`` in cycle 2. When a park and a resume are both refused in cycle 1, the park is reported in cycle 2
and the resume in cycle 3.

Both readies are registers. A request that stays on its link without being taken for two cycles in a row gets a ready
for its own wave from the third cycle on, as soon as that wave is out of the state that makes the request wait. Any
other park finds ``sch_park_ready`` high only when in the cycle before no wave was RESUMING and no resume transferred
or was accepted. Likewise a resume finds ``sch_resume_ready`` high only when in the cycle before no wave was PARKING,
no park transferred or was accepted, and the resume queue had room. A cycle in which both links transfer holds both
readies low in the next cycle.

The resume queue holds the accepted resumes that wait for their broadcast. When no wave is PARKING, no park transfers
and no accepted resume waits, resumes of parked waves offered back to back transfer in five consecutive cycles. Later
ones transfer as the queue gives places up, about one every eight cycles while every fill link is ready.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave follows AXI4-Lite with 8-bit addresses and 32-bit data. The write address and write data can arrive in
either order or together, and the slave answers each write with one response and each read with one read beat. It
handles one write and one read at a time. ``axi_awprot`` and ``axi_arprot`` are ignored. The registers live in the
``clk`` domain, and every write updates its register exactly once.

Registers
---------

Address bits 1:0 are ignored, so an unaligned address reaches the word that contains it. Every other address that is
not in the table gets SLVERR, reads 0 and is not written. Bits that the table does not name read 0. ``wstrb`` selects
the bytes that a write changes in the RW registers and the bytes whose ones clear bits in ERROR. Every write takes
effect at the ``clk`` edge given for a counter clear under Collisions. A read returns the value that its register
holds in the ``clk`` cycle that ends at the ``aclk`` edge at which its read address transfers.

.. csv-table:: Register map
   :header: Address, Name, Access, Bits, Reset, Meaning
   :widths: 9, 16, 8, 10, 8, 49

   0x00, CTRL, RW, 0, 1, "store_enable, 0 makes every spill overflow to the L1"
   , , RW, 1, 1, "compress_enable, 0 stores every register RAW"
   0x04, L1_BASE, RW, 31:18, 0, "base of the L1 window, bits 17:0 read 0"
   0x08, ERROR, W1C, 7:0, 0, "spill to a stored entry, one bit per bank"
   , , W1C, 15:8, 0, "fill of an entry that is not stored, one bit per bank (bit 8+b)"
   , , W1C, 16, 0, park refused
   , , W1C, 17, 0, resume refused
   , , W1C, 18, 0, "a stored report for a wave that is not PARKING, or a filled report for a wave that is not RESUMING"
   0x0C, STORED, RO, 31:0, 0, "registers stored on chip, cleared by any write"
   0x10, OVERFLOWED, RO, 31:0, 0, "registers written to the L1, cleared by any write"
   0x14, FILLED, RO, 31:0, 0, "registers returned on the fill links, cleared by any write"
   0x20 + 4b, FREE_GRANULES b, RO, 10:0, 1024, "free granules of bank b, its ``cfg_free_granules`` read with no further register, writes ignored"

The counters are 32 bits wide and wrap. STORED counts ``cfg_stored_pulse``, OVERFLOWED counts
``cfg_overflow_pulse`` and FILLED counts ``cfg_filled_pulse`` of all eight banks, up to eight a cycle. A bank pulse in
cycle 0 is in the counter's value from cycle 3, two cycles later than a counter on the pulse itself would show it. An
error pulse in cycle 0 sets its ERROR bit from cycle 2, one cycle later than a register on the pulse. For bits 16 and
17 the pulse is the sequencer's decision in cycle 1 of the refused request as counted under Scheduler link, also for a
resume refused together with a park, whose ``sch_error_valid`` comes in cycle 3. For bit 18 the pulse is in the cycle
after the bank's stored or filled report. A write to a counter clears it whatever its strobes. The enables reach the
banks as levels and are sampled at P2, so a spill uses the value that CTRL holds in the cycle of its P2.

Resets
------

Each reset pin is sampled by its own two-stage synchronizer. In the tables below, edge 1 is the first rising edge of the
pin's clock that samples the pin high, and a port can transfer at the edge given and at no earlier edge. Hold each pin
low for at least four cycles of its clock.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone empties the spill store: the bitmap, the held and overflow vectors, the queues, the L1 return buffers
and the wave states. It returns CTRL, L1_BASE, ERROR and the counters to their reset values and drops every
outstanding L1 request, whose responses never come because the L1 resets with it. The register file and the scheduler
reset their sides of the links too. While the core is in reset the AXI slave holds ``axi_awready``, ``axi_wready``
and ``axi_arready`` low, so a write whose address was taken before the reset waits for the core to leave reset and
then completes. A read or write response already waiting is still given.

``aresetn`` alone returns the AXI channels to idle and drops a waiting response. The core and its registers keep
running. A write whose data had been taken before the reset updates its register at most once.

Reset release
~~~~~~~~~~~~~

The core synchronizer's output rises after edge 2. The top passes it through two more registers, so that the AXI
slave can tell from a register of its own whether the core is out of reset for a whole ``aclk`` cycle. The core reset
therefore rises after edge 4, and the top's logic runs from edge 5. The top drives each bank's ``rst_n`` pin from the
last of these registers, so the bank's own edge 1 is top edge 5. The bank registers its pin once more and runs from its
own edge 2. Every ready is a register cleared by the reset and set at the first edge at which its logic runs, so a port
can transfer one edge later.

.. csv-table:: First transfer after a reset
   :header: Reset, Ports, First edge
   :widths: 14, 56, 30

   ``rst_n``, "``sch_park``, ``sch_resume`` and ``l1_rsp`` of the top", clk edge 6
   ``rst_n``, "``rf_spill`` of the top (every bank)", clk edge 7
   ``rst_n`` of a bank, "``rf_spill`` and ``seq_fill`` of a bank tested on its own", "clk edge 3, counted from the bank's pin"
   ``rst_n`` alone, "``axi_aw``, ``axi_w`` and ``axi_ar``", "aclk edge 4, counted from the first aclk edge that samples ``rst_n`` high, in either aclk phase"
   ``aresetn`` alone, "``axi_aw``, ``axi_w`` and ``axi_ar``", aclk edge 4
   both, every port, the later of its two edges

A testbench offers a transfer at exactly the edge given and checks that it is not taken one edge earlier. An output
valid (``rf_fill_valid``, ``l1_req_valid``, the
``sch_`` pulses) is low through reset and rises only for traffic that arrived after it.

Reset assertion
~~~~~~~~~~~~~~~

Every ready and valid output is the AND of its register and the reset of its logic, so it falls right after the edge
at which that reset falls, before any register behind it is reset. No transfer happens from then on until the
release, and a transfer completed before it is dropped with the rest of the store. ``l1_req_write`` is reset with the
arbiter's request register, so it is low from the edge after the core logic takes the reset until the next request
after the release. The AXI readies are also gated by
an ``aclk`` register that is low in every ``aclk`` cycle that the core spends in reset, in whole or in part, so no
write reaches a register while the core is in reset.

Collisions
----------

Where two requests meet on one entry, register or resource, the outcome is the following.

.. list-table:: Outcomes when requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Spill and fill of one entry at issue in one cycle
     - The fill wins and issues first with the entry's old content, or as an empty fill. A fill of an overflowed
       entry moves to the L1 wait queue instead, and the spill waits until that fill has issued. The spill then
       issues and stores its register.
   * - Fill of an entry whose spill is in P2 or P3
     - The fill waits at issue until the spill has left P3, and then returns the spilled register, from the granule
       store or from the L1. The L1 sees the two writes before the two reads.
   * - Spill of an entry whose fill has issued
     - The fill cleared the entry at issue, or as it moved to the L1 wait queue, so the spill stores its register
       normally. A spill to an entry whose L1 fill still waits issues only after that fill, so the L1 sees the two
       reads before the two writes. The fill returns the old register.
   * - Two spills of one entry
     - The second is taken and dropped with ``cfg_held_error``, and the stored register and the free granule count
       are unchanged.
   * - Fill of an entry whose spill was taken but waits behind another spill
     - The order is free. The fill returns either the entry's content from before that spill (or an empty register)
       or the spilled register, and the entry ends stored or empty accordingly.
   * - Two fills of one entry
     - The first takes the entry at issue, or as it moves to the L1 wait queue. The second finds the entry empty and
       returns an all-zero register with ``cfg_empty_error``.
   * - Park and resume of one wave in one cycle
     - Both are judged by the state at the start of the cycle. An IDLE wave takes the park and refuses the resume. A
       PARKING wave refuses the park and makes the resume wait. A PARKED wave refuses the park and takes the resume.
       A RESUMING wave makes the park wait and refuses the resume.
   * - Park of a wave in the cycle its resume done pulses
     - The park is not taken in that cycle. It is taken in a later cycle and accepted.
   * - Resume of a wave in the cycle its park done pulses
     - The resume is not taken in that cycle. It is taken in a later cycle and accepted.
   * - Two done reports of one kind in one cycle
     - One is given per cycle, lowest wave first, and the other follows in a later cycle.
   * - On-chip stored report and overflow acknowledgement of one bank in one cycle
     - Both are reported, one per cycle, each exactly once. Their order is free.
   * - Stored or filled reports from eight banks in one cycle
     - The sequencer counts all 16 reports of a cycle.
   * - L1 responses
     - Each response belongs to the oldest outstanding request (in request order), so a bank sees its own
       responses in the order of its requests.
   * - Header written at P4 while a fill reads the same header SRAM
     - The header waits in the buffer. A waiting header is written before a newer one of the same SRAM, and a fill
       of its entry is forwarded the newest waiting header. A fill always returns the latest register stored in its
       entry.
   * - Free and allocation in one cycle
     - Both take effect on the same edge. The search of that cycle does not see the freed granule, so with a full
       store the spill overflows. A search in the next cycle can take it. ``cfg_free_granules`` counts both.
   * - AXI write and read of one register in one cycle
     - The order is free. The read returns the whole value before the write or the whole value after it.
   * - Counter increment and clear in one cycle
     - The clear keeps the pulses that the counter has not added yet, so the counter restarts from the pulses of
       the two cycles before the clear and no event is lost. The clear takes effect at the first ``clk`` edge after
       the ``aclk`` edge at which the slave has both the address and the data of the write and no earlier write
       response is waiting. A response that transfers at that edge still counts as waiting.
   * - Error set and W1C clear in one cycle
     - The set wins, and the bit stays 1.
   * - Writes to CTRL while spills are in flight
     - Each spill uses the value that CTRL holds in the cycle of its P2.
