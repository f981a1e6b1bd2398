Clarkia-SPC design review
=========================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it. They
worked concrete cases through the plan and reported faults that they could show. The plan was fixed for every fault,
and each fix is covered by a test or a run. A second review of the refined plan found five more cases (S1 to S5). A
result names the run that gave it, as recorded in runs/, and "open" where the run has not yet passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A wave with seven of a bank's eight registers in the L1 held the only output queue entries for the whole L1
       round trip, so the register held on chip waited over 100 cycles.
     - high
     - The overflow vector steers such fills at issue to the L1 return buffer, so they take no output queue entry.
     - bank testbench, R1 run (seven overflowed registers and one on chip, slow L1)
     - passed: run test=overflow_latency of the bank testbench, on-chip register out 7 cycles after its request
       (bank_signoff_5)
   * - R2
     - With every bank overflowing, two write beats a cycle met a drain of one beat every eight cycles, and a spill
       found at P3 that it could not queue its data.
     - high
     - A spill reserves its two write beats at issue and returns them at P3 when it finds a slot, and an overflowed
       fill reserves its two read beats at issue.
     - top testbench, eight banks overflowing while the L1 holds ``l1_req_ready`` low
     - passed: run test=overflow of the top testbench (top_function_1)
   * - R3
     - The fill broadcast had no ready, so a bank busy with a spill or with a full output queue lost a request.
     - high
     - Each bank has a fill request ready, the sequencer waits for all eight banks, and fills win at issue.
     - top testbench, one fill link held not ready in mid-resume while a park streams into the same bank
     - passed: run test=fill_stall of the top testbench (top_function_1)
   * - R4
     - A fill could lose one cycle at issue to a spill and one at the output to an L1 return, which made nine cycles.
     - high
     - Fills win at issue and pipeline results win the fill link, so the latency is a fixed seven cycles.
     - bank figure ``fill_latency_cycles`` in the workload run
     - passed: ``fill_latency_cycles`` 7 in the bank workload (bank_signoff_5)
   * - R5
     - With no partition M6 in the reserved band, one header SRAM alone dropped about 10 mV against the 6.3 mV share.
     - high
     - The partition's M6 straps cross the band, and the band grows to 0.39 of the partition's height (133.38 um of
       the measured outline) to keep its free tracks at a third. Inside the band every second strap pair is taken
       out (bank route 8), since a pair keeps 13 or 14 tracks once the spacing beside wide straps is counted.
     - bank sign-off IR check with the drop map of the band, and the floorplan check of the free M6 tracks
     - drop passed: 0.34 % on VDD and 0.32 % on VSS against its 1 %, worst at the header SRAMs in the band
       (make_signoff_4; 0.30 and 0.28 % with every pair, bank_signoff_5). The band keeps 1,912 free M6 tracks
       against 1,775 (make_signoff_4); with every pair it kept 1,753 (own_checks_2)
   * - R6
     - Spill, spill, spill, fill, fill on one header SRAM overflowed a two-entry header buffer.
     - medium
     - A header goes straight to its SRAM unless a fill reads that SRAM in the same cycle, and waits in a three-entry
       buffer otherwise.
     - pipeline model (buffer never overflows) and bank testbench, R6 sequence on one header SRAM
     - passed: header buffer model (at most two wait) and run test=header_buffer (bank_signoff_5)
   * - R7
     - The kit's SRAM model ORs every write, so a second park of an entry read back the OR of both headers.
     - medium
     - The project's own plain-write SRAM models, with the kit's read behaviour, are used in every simulation.
     - bank testbench, R7 run (park, resume, park again with other data) on the RTL and the netlists
     - passed: run test=repark on the RTL and on both netlists in gate simulation (bank_signoff_5)
   * - R8
     - A resume a few cycles after a park was refused, and one a few cycles later was served.
     - medium
     - The scheduler announces each park, and a resume of a parking wave waits until the park is done.
     - top testbench, a resume offered in every cycle from the park request to the park done
     - passed: run test=resume_sweep of the top testbench (top_function_1)
   * - R9
     - A second park of a parked wave allocated new slots and left the old granules used until reset.
     - medium
     - The sequencer refuses a park of a parking or parked wave, and a bank drops a spill to a stored entry and flags
       it.
     - bank and top testbenches, a wave parked twice with the free granule count checked
     - passed: run test=held of the bank testbench and test=repark of the top testbench
   * - R10
     - Write data for an address taken before ``rst_n`` fell went into a register held in reset and got OKAY, and the
       plan allowed a transfer in the first cycle after a reset.
     - medium
     - Readies and valids are gated by the reset of their logic, the AXI readies stay low during ``rst_n``, and the
       document "Clarkia-SPC interface" gives the first edge at which each port can transfer.
     - bank and top testbenches, each reset alone in mid-traffic with an AXI write caught between address and data,
       and a transfer offered at exactly the first allowed edge
     - passed: runs test=reset (bank), test=reset_core and test=reset_axi (top), first edges as the interface document
       gives them
   * - R11
     - In shift mode ``aclk`` could not be both ``clk`` divided by two and a 100 MHz clock.
     - medium
     - The shift constraints declare ``aclk`` as its own 10 ns clock, and the clock controller bypasses its divider
       while ``scan_en`` is 1.
     - sign-off timing of the shift mode at both levels
     - passed: setup and hold in shift meet at the bank (bank_signoff_5) and at the top (top_signoff_4)
   * - R12
     - Repairing the 700 SRAM input nets of a partition in the B0 ECO would use most of its 4 % cell budget.
     - medium
     - The A0 flow already repairs SRAM input and port nets to 80 ps and a 10 ps hold margin, and A0 signs off at its
       own figures.
     - project script counting A0 nets over 80 ps or under 10 ps of hold slack, and the B0 ECO's count of changed
       cells
     - passed for A0: on both routed levels with sign-off parasitics no SRAM input (0 of 700) or port net (0 of 1,652
       in the bank, 0 of 9,331 at the top) is over 80 ps or under 10 ps of hold slack (own_checks_1); the B0 ECO
       is not made yet
   * - R13
     - Choosing the granule rows by cell count alone could give 128 rows, 80 macros and a floorplan that no longer
       holds.
     - medium
     - ``GRANULE_ROWS`` is 256, the only value with 48 macros, and the planned cell count follows the measured one.
     - cell counts at 256 and 128 rows from the first synthesis, in the specification
     - passed: 40,046 cells at 256 rows and 35,561 at 128 in the first synthesis, recorded in the specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A header waiting in the buffer was written after a newer header of the same SRAM had gone straight in, so the
       old header overwrote the new one.
     - high
     - In a cycle in which a header of an SRAM waits and no fill reads that SRAM, the oldest waiting header is written
       and an arriving one queues behind it.
     - pipeline model (a fill always reads the newest header) and bank testbench, the case sequence on waves 0 to 31
     - passed: pipeline model catches the fault version and passes the fix, and run test=header_buffer runs the case
       sequence (bank_signoff_5)
   * - S2
     - An asynchronous reset assertion could drop a ready inside its port's output budget or corrupt a register being
       written.
     - high
     - Both resets are synchronized on assertion as well as release, and every ready and valid is a register output
       gated by the synchronized reset.
     - bank and top testbenches, each reset alone in mid-traffic
     - passed: both resets in mid-traffic in both testbenches, and the sign-off crossings check finds each raw reset
       only at its synchronizer (bank_signoff_5, top_signoff_4)
   * - S3
     - Banks that had already taken the held broadcast request took it again while another bank was not ready.
     - high
     - Each bank has its own fill request valid, which falls once that bank has taken the request.
     - protocol model of park and resume, and top testbench with one fill link held not ready
     - passed: protocol model catches a shared valid, and run test=fill_stall of the top testbench passes
   * - S4
     - No skew between the ``clk`` and ``aclk`` pins was stated, so the crossings were timed with none.
     - medium
     - The integration notes allow at most 25 ps between the pins, and the constraints add it to the setup and hold
       uncertainty of crossings in both directions.
     - sign-off timing of the top in func
     - passed: the constraints carry the added uncertainty, and every crossing path meets it in the top's sign-off
       timing (top_signoff_4), where one ``clk`` path of the L1 response misses by 5.0 ps
   * - S5
     - A park of a wave still resuming was accepted, and its spills found entries still held and were dropped.
     - high
     - A park of a RESUMING wave waits until all 64 registers of the resume have left on the fill links.
     - protocol model of park and resume, and top testbench, park during resume
     - passed: protocol model catches a park that does not wait, and run test=repark of the top testbench passes
