Protocol models
===============

The park and resume protocol and the bank pipeline that reads and writes its state are checked with explicit-state
models written in Murphi. The checker (rumur) turns each model into a C program that visits every reachable state
and stops at the first state that breaks a property, printing the sequence of rules that led to it. A third, smaller
model bounds the header buffer for any number of entries, which the pipeline model can't reach at its size.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run ``make model`` from the top of the repository. The runner
(``model/murphi/run_models.py``) sets the constants of each run, generates the checker with four threads, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. It prints one line a run and closes with ``N passed, N
failed``. Logs, generated models and counterexample traces (``NAME.trace``, one rule or clock edge a line) go to
``build/murphi/``. To run some of the runs only, name them: ``python3 model/murphi/run_models.py bank_pipeline_slots``.

A run without an expected message passes when the checker explores every state and finds no error. A run with an
expected message sets a constant that brings back a fault that the design has fixed, and passes only when the checker
stops on that message. These runs show that the models catch the faults.

.. list-table:: Runs on this machine (four threads, machine shared with other jobs)
   :header-rows: 1
   :widths: 36 12 9 43

   * - Run
     - States
     - Seconds
     - Result
   * - ``park_resume_2w2b1r``
     - 406,268
     - 14
     - pass
   * - ``park_resume_2w2b1r_live``
     - 361,426
     - 14
     - pass
   * - ``park_resume_2w1b2r``
     - 354,593
     - 9
     - pass
   * - ``park_resume_2w1b2r_live``
     - 319,871
     - 10
     - pass
   * - ``park_resume_1w2b2r``
     - 2,692,032
     - 87
     - pass
   * - ``park_resume_1w2b2r_live``
     - 2,135,280
     - 72
     - pass
   * - ``park_resume_shared_valid``
     - 454,256
     - 4
     - stops on ``fill of an empty entry`` as expected
   * - ``park_resume_park_during_resume``
     - 254,148
     - 2
     - stops on ``spill of a register that has not returned from its resume`` as
       expected
   * - ``header_buffer``
     - 225
     - 0
     - pass
   * - ``header_buffer_two_places``
     - 225
     - 0
     - pass
   * - ``header_buffer_one_place``
     - 190
     - 0
     - stops on ``header buffer overflow`` as expected
   * - ``report_queue``
     - 3,979
     - 0
     - pass
   * - ``report_queue_five_places``
     - 3,979
     - 0
     - pass
   * - ``report_queue_four_places``
     - 3,933
     - 0
     - stops on ``stored report queue overflow`` as expected
   * - ``bank_pipeline_headers``
     - 4,066,304
     - 116
     - pass
   * - ``bank_pipeline_slots``
     - 2,806,920
     - 151
     - pass
   * - ``bank_pipeline_newest_header_first``
     - 650,413
     - 5
     - stops on ``fill read a header other than the newest of its entry`` as
       expected

A run that stops on an error explores a different number of states each time, because the threads race to the
first error. The whole of ``make model`` took 11 minutes on this machine, compiling the checkers included.

Park and resume protocol
------------------------

``model/murphi/park_resume.m`` holds the protocol as messages, without clock cycles. Each rule is one event on a link
or inside one agent, and the checker tries every order of events. The agents are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - What the model keeps
   * - Scheduler
     - one park request and one resume request, each held until the sequencer takes it, for any wave, legal or not
   * - Sequencer
     - the state of each wave, its stored and filled counts, the queue of accepted resumes, and the broadcast of the
       current request with one valid a bank
   * - Register file
     - which registers it holds, the registers of an accepted park that it has still to send, and the data of the
       newest park of each wave (one bit that changes with every park)
   * - Bank
     - held and overflow flags of each entry with the data held on chip, one place for a fill result, the L1 queue
       with its reservations, the requests sent and not answered, the L1 return buffer, and its stored and filled
       reports on their way to the sequencer
   * - Arbiter and L1
     - the requests sent to the L1 in order, at most two, answered oldest first and routed back to their bank, and the
       L1 memory of every overflowed beat
   * - AXI4-Lite
     - one write of ``CTRL.store_enable`` at a time, with address, data and response, and the store enable that the
       banks obey
   * - Resets
     - ``rst_n`` reaches the link partners at the pin, the top two edges later and the banks one edge after the top,
       on assertion and on release. ``aresetn`` reaches the AXI master at the pin and the slave later.

A message that its receiver doesn't expect stops the checker. A stored report of a wave that is not parking, a filled
report of a wave that is not resuming, an L1 response of the wrong kind or out of order, a spill to a stored entry, a
fill of an empty entry and a register that returns twice are all errors here, because none of them can happen in
legal traffic.

Sizes
~~~~~

Requests collide in three places: two waves in one bank (spill link, L1 queue, return buffer), two banks at the
arbiter and at the broadcast, and two registers of one wave in one bank (broadcast order, result place, L1 queue). Two
waves, two banks and two registers a bank reach all three, but that model passed 50 million states without finishing
in ten minutes. The protocol is therefore checked at three sizes, each the smallest that makes one pair of the
collisions meet. The AXI write runs beside the smallest size only.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 54

   * - Size
     - Waves
     - Banks
     - Registers a bank
     - Collisions reached
   * - ``2w2b1r``
     - 2
     - 2
     - 1
     - two waves in one bank, two banks at the arbiter and the broadcast
   * - ``2w1b2r``
     - 2
     - 1
     - 2
     - two waves in one bank, two registers of one wave in one bank
   * - ``1w2b2r``
     - 1
     - 2
     - 2
     - two banks at the arbiter, the broadcast moving from index 0 to 1, an AXI write across both resets

Every bank has an L1 queue of one pair of beats, at most two beats sent and not answered, and the top at most two
beats in the L1. A register goes on chip or to the L1 by a free choice at the spill, which covers every state of the
slot allocator, and always to the L1 while ``CTRL.store_enable`` is low. The L1 forgets a beat once it has been read, so a read of stale
data is caught as a read of a word never written.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - How it is checked
   * - Ownership
     - Each register is in exactly one place: the register file, the spill link, held on chip, overflowed to the L1, a
       fill result or the return buffer. This is checked in every state outside reset.
   * - Data
     - A register that returns carries the data of the newest park of its wave. At park done each register of the
       wave is held with that data, or both its beats are in the L1 with it.
   * - Order
     - Park done comes only after every register of the wave is stored, and an overflowed one only after its second
       write acknowledgement. Resume done comes only after every register is back in the register file. Each L1
       response matches the oldest request of its bank.
   * - AXI
     - One write updates ``CTRL`` at most once, and its response comes only after the update. The slave takes no
       address or data while the core is in reset, and ``aresetn`` alone leaves the core running.
   * - Deadlock
     - The ``_live`` runs leave out ``rst_n``, which would otherwise reach the rest state from anywhere, and check that
       from every state the system can reach the state in which every wave is idle and nothing is in flight.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no clock, so it says nothing about latency or throughput. A bank has one fill result place instead of
the output queue, and the bank pipeline model covers the queue. Waiting park and resume dones may go in any order,
which covers the lowest wave first. The AXI slave writes only ``CTRL.store_enable`` and reads nothing. ``rst_n`` is
asserted only while every domain runs, and held low until the banks are in reset, as the interface document's
minimum of four cycles ensures. Three waves, or two waves in two banks with two registers each, are not checked.

Bank pipeline
-------------

``model/murphi/bank_pipeline.m`` steps one bank cycle by cycle. One rule is one clock edge, and its parameters are the
inputs of that cycle: the form found at P3 or ``cfg_store_enable`` low, ``rf_fill_ready``, ``l1_req_ready`` and
whether the L1 answers. Requests from the register file and the sequencer enter the port registers between edges,
which is the same as an offer taken at the next edge.

.. list-table:: Tables in the model
   :header-rows: 1
   :widths: 28 72

   * - Table
     - Contents
   * - Held and overflow vectors
     - one flag each per entry, with the data version of the newest spill
   * - Header SRAMs
     - one header per entry (version, form, column, overflow), in the SRAM given by the entry
   * - Header buffer
     - three headers, oldest first, drained oldest first per SRAM and forwarded to a fill of the same entry
   * - Bitmap and data store
     - one row of four columns, and the entry and version written to each granule
   * - L1 queue
     - pair reservations, queued pairs, the beat being sent and the requests in the L1, answered in order
   * - Return buffer
     - one, reserved at issue, with the beats returned
   * - Output queue
     - reservations taken at issue and results waiting for the fill link
   * - Report queue
     - overflow reports waiting behind an on-chip report

Only the stalls and bypasses of the specification are in the model. A fill wins issue over a spill. A fill waits at
issue while a spill to its entry is in P2 or P3, or while its output queue place, or its L1 pair and return buffer,
are taken. A spill waits for a free L1 pair. A spill to a stored entry is consumed. The allocator searches the
registered bitmap, and a free and an allocation are applied on the same edge. A header goes straight to its SRAM
unless a fill reads that SRAM in the cycle or an older header of that SRAM waits. Pipeline results go out before an L1
return.

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Configuration and purpose
   * - ``bank_pipeline_headers``
     - Three entries in one header SRAM, uniform registers only, seven output places, three L1 pairs and no fill link
       backpressure, so that a fill or a spill can issue in every cycle as in the bank. It checks the header buffer,
       forwarding and the newest header.
   * - ``bank_pipeline_slots``
     - Two entries, one in each header SRAM, every form, store enable low as an input, two output places, one L1 pair,
       two beats in the L1 and backpressure on the fill link. It checks slots, overflow, the L1 queue, the return
       buffer and the reports.
   * - ``header_buffer``
     - The header SRAM accesses alone. Each cycle issues a spill or a held fill of either SRAM, or nothing, in any
       order, as a bank with enough entries can. It bounds the buffer for any number of entries.
   * - ``report_queue``
     - The L1 queue and the stored reports alone, at the bank's sizes (three pairs, eight beats in the L1, a report
       queue of eight). Each cycle issues a spill, an L1 fill or another operation, a spill goes on chip or
       overflows at P3, and the L1 takes and answers beats at will. It bounds the report queue.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - How it is checked
   * - Header buffer (R6)
     - An arriving header never finds the buffer full.
   * - Newest header (S1)
     - At P3 a fill's header carries the version of the spill that the fill found at issue.
   * - Granules
     - A granule is never allocated twice or freed while free, the bitmap marks exactly the granules of live slots,
       and two slots never share a granule. A fill reads only granules written by its own spill.
   * - Reservations
     - The output queue, the L1 queue and the report queue never hold more than their reservations or depth. The
       report queue model takes an overflow report through the queue even when nothing else reports, as the bank
       does, and sends an on-chip report first in its cycle.
   * - Reports
     - Each spill is reported once, on chip at P3 for the P4 pulse and overflowed at its second write
       acknowledgement.
   * - L1
     - Read data go to the return buffer waiting for them, in beat order, with the data of the spill.
   * - Deadlock
     - From every state, the bank drains within 40 cycles when no new request comes and every partner is ready.
       Rumur's own liveness check took too long on this model, so each state is drained by the model itself.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Data is one version bit a spill, and the lane expansion and the fit checks are not modelled, so the form is a free
input. The bitmap is one row, so the row search order is left to the allocator's own tests. A port register is ready
only when it is empty at the start of a cycle, which is slower than the bank's spare place but allows the same issue
orders. ``rst_n`` is not modelled in the bank. Entries of both SRAMs with every form in one run are beyond five minutes.

What the writer had to decide
-----------------------------

* A wave moves to PARKED, or back to IDLE, in the cycle in which its done is signalled. A wave whose count is complete
  while another wave's done goes first stays PARKING, so a resume of it still waits and the scheduler never sees a
  resume accepted before its park done.
* The register file sends each register of an accepted park once, in any order on a bank's link, and takes a filled
  register whenever the bank offers it.
* The filled report is counted when the register leaves on the fill link, and the stored report of an overflowed
  register when its second write acknowledgement arrives, as the specification says. The sequencer counts reports
  of different waves in any order.
* An AXI write updates its register in the cycle in which the slave holds both its address and its data and the core
  is out of reset. A response already waiting is given even while the core is in reset.
* A header of an overflowed register is written like any other, so it uses the SRAM port and the buffer, but its
  value is never read.
* The output queue needs seven places for one fill a cycle, because a place is held from issue until the register
  leaves, seven cycles when the fill link is ready.

Findings
--------

No run found a fault in the rules of the specification. The models showed the following.

* The header buffer never holds more than two headers, with any number of entries. A waiting header stays in the
  buffer only in cycles in which a fill reads its SRAM or a newer header of that SRAM arrives, and with one issue a
  cycle that holds for at most two headers at once. The third place is spare.
* The stored report queue of a bank holds at most five reports with three L1 pairs and eight beats in the L1. The
  model bounds a queue of eight, so the bank's queue of sixteen has room to spare. The five are the reports of four overflowed registers whose eight write beats are
  answered one a cycle, plus one more, while on-chip spills report in every cycle.
* The free of a fill and the allocation of a spill never meet on one edge in a bank, because both happen at P3 and P3
  holds one operation. The case that does happen is a granule freed at the P3 of a fill and allocated at the P3 of a
  spill one cycle later. The fill reads it at P4 one cycle before the spill writes it, which the model checks.
* The shared broadcast valid of the first plan and a park accepted during a resume each lose a register, as the
  second review found, and the fixed protocol loses none.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below comes from a run with an expected message. Its full trace is in ``build/murphi/`` after
``make model``. Cycle numbers count issue slots of one bank, and entries A, B and C belong to waves 0 to 31, so they
share header SRAM 0.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Sequence
     - Testbench case
   * - ``park_resume_shared_valid`` (S3)
     - Wave 0 is parked on chip in both banks and resumed. Bank 0 takes the request for index 0 while bank 1 is not
       ready, returns the register, and takes the same request again because the shared valid is still high, which
       is a fill of an empty entry.
     - top testbench, ``fill_stall`` run: hold one bank's fill link not ready in mid-resume and check that every
       other bank returns each register once and raises no empty fill error.
   * - ``park_resume_park_during_resume`` (S5)
     - Wave 0 is parked, with one register overflowed, and resumed. A park of wave 0 is taken before the broadcast
       has started, and the register file sends a register that has not come back.
     - top testbench, ``repark`` run: request a park of a resuming wave in every cycle of its resume and check that
       ``sch_park_ready`` stays low until resume done and that the new park returns the new data.
   * - ``bank_pipeline_newest_header_first`` (S1)
     - Cycle 3 spill C, 4 spill A, 5 spill B, 6 fill C, 7 spill C, 8 fill A, 9 spill A, 10 fill C, 12 fill A. The
       first header of A waits from cycle 7 because fill C reads the SRAM. The second header of A arrives at cycle 12
       with no read and is written straight in, so the fill of A at cycle 12 is forwarded the old header, and the old
       header would overwrite the SRAM at cycle 14.
     - bank testbench, ``header_buffer`` run: issue this sequence with spills and fills offered so that each issues
       in the cycle given, and check the data of every fill, the last fill of A above all.
   * - ``header_buffer_one_place`` (R6)
     - Spill A, spill B, fill C, fill D in four cycles on header SRAM 0, with C and D held. Both headers arrive while
       a fill reads the SRAM, so two wait at once.
     - bank testbench, ``header_buffer`` run: issue this sequence back to back and then fill A and B, which must be
       forwarded their waiting headers.
   * - ``report_queue_four_places``
     - An L1 fill and four overflowed spills fill the L1 with beats that it does not answer. The L1 then answers one
       beat a cycle while on-chip spills issue in eight cycles in a row, so every cycle has an on-chip report and
       every second cycle an overflow report, and five reports wait.
     - bank testbench, ``overflow`` run: hold the L1 answers back until eight beats are out, then answer one a cycle
       while spills that fit on chip stream in, and check that every stored register is reported exactly once.
