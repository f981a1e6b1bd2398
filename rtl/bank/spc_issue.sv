// Port registers and issue stage
module spc_issue
  import spc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_reset,
  input  logic                      scan_en,

  input  logic                      spill_valid,
  output logic                      spill_ready,
  input  logic [ENTRY_BITS-1:0]     spill_entry,
  input  logic [REG_BITS-1:0]       spill_data,

  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [ENTRY_BITS-1:0]     fill_entry,

  input  logic                      slot_free,
  input  logic                      slot_free_next,
  input  logic                      pair_free,
  input  logic                      return_taken,

  input  logic                      check_spill,
  input  logic [ENTRY_BITS-1:0]     check_entry,
  input  logic                      pack_spill,
  input  logic [ENTRY_BITS-1:0]     pack_entry,
  input  logic                      settle_overflow,
  input  logic [ENTRY_BITS-1:0]     settle_entry,

  output logic                      issue_spill,
  output logic                      issue_fill,
  output logic                      issue_held,
  output logic                      issue_l1,
  output logic [ENTRY_BITS-1:0]     issue_entry,
  output logic [REG_BITS-1:0]       issue_data,
  output logic                      reserve_slot,
  output logic                      reserve_pair,

  output logic                      held_error,
  output logic                      empty_error
);

  localparam int L1_WAITING = 8;
  localparam int L1_WAIT_BITS = $clog2(L1_WAITING);

  logic spill_clk;
  logic spill_take;
  logic spill_advance;
  logic spill_load;
  logic spill_present;
  logic spill_present_next;
  logic [ENTRY_BITS-1:0] spill_at;
  logic spare_clk;
  logic spare_load;
  logic spare_present;
  logic spare_present_next;
  logic [ENTRY_BITS-1:0] spare_at;
  logic [REG_BITS-1:0] spare_data;
  logic spill_ready_q;

  logic fill_take;
  logic fill_present;
  logic fill_present_next;
  logic [ENTRY_BITS-1:0] fill_at;
  logic [ENTRY_BITS-1:0] fill_at_next;
  logic fill_ready_q;
  logic fill_advance;
  logic fill_conflict_next;

  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] overflow;
  logic return_busy;

  logic update_spill;
  logic [ENTRY_BITS-1:0] update_spill_entry;
  logic update_fill;
  logic [ENTRY_BITS-1:0] update_fill_entry;
  logic fill_is_held;
  logic fill_is_overflow;
  logic fill_conflict;
  logic fill_issue;
  logic fill_park;
  logic spill_is_stored;
  logic spill_waits;
  logic spill_leave;
  logic spill_consumed;

  logic [L1_WAITING-1:0] park_valid;
  logic [ENTRY_BITS-1:0] park_entry [L1_WAITING];
  logic [L1_WAIT_BITS-1:0] park_head;
  logic [L1_WAIT_BITS-1:0] park_tail;
  logic [L1_WAIT_BITS:0] parked;
  logic park_issue;
  logic [ENTRY_BITS-1:0] park_head_entry;
  logic [L1_WAITING-1:0] park_match;
  logic park_room;
  logic overflow_next;

  // take a spill into the port register, or into a spare place behind it while the port register waits
  assign spill_take = spill_valid & spill_ready;
  assign spill_advance = ~spill_present | spill_leave;
  assign spill_load = spill_advance & (spare_present | spill_take);
  assign spare_load = spill_take & ~spill_advance;
  assign spill_present_next = spill_advance ? (spare_present | spill_take) : 1'b1;
  assign spare_present_next = ~spill_advance & (spare_present | spill_take);

  spc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_at <= spill_entry;
    spare_data <= spill_data;
  end

  spc_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_at <= spare_present ? spare_at : spill_entry;
    issue_data <= spare_present ? spare_data : spill_data;
  end

  // take a fill request into the port register
  assign fill_take = fill_valid & fill_ready;
  assign fill_advance = ~fill_present | fill_issue | fill_park;
  assign fill_present_next = fill_advance ? fill_take : fill_present;
  assign fill_at_next = fill_advance ? fill_entry : fill_at;

  always_ff @(posedge clk) begin
    if (fill_advance)
      fill_at <= fill_entry;
  end

  // look up both entries, with the updates of the last cycle still on their way into the vectors
  assign fill_is_held = (held[fill_at] | (update_spill && update_spill_entry == fill_at))
                      & ~(update_fill && update_fill_entry == fill_at)
                      & ~(settle_overflow && settle_entry == fill_at);
  assign fill_is_overflow = (overflow[fill_at] | (settle_overflow && settle_entry == fill_at))
                          & ~(update_fill && update_fill_entry == fill_at);
  assign spill_is_stored = (held[spill_at] | overflow[spill_at] | (update_spill && update_spill_entry == spill_at))
                         & ~(update_fill && update_fill_entry == spill_at);

  // issue a fill held on chip or an empty fill at once; let it wait for a spill of its entry still in P2 or P3
  assign fill_conflict = (check_spill && check_entry == fill_at) || (pack_spill && pack_entry == fill_at);
  assign fill_issue = fill_present & ~fill_conflict & ~fill_is_overflow & slot_free;

  // move a fill of an overflowed entry aside to wait for the L1 return buffer, so that later fills pass it
  assign fill_park = fill_present & ~fill_conflict & fill_is_overflow & ~park_valid[park_tail];

  for (genvar w = 0; w < L1_WAITING; w++) begin : g_park
    assign park_match[w] = park_valid[w] && park_entry[w] == spill_at;
  end

  always_comb begin
    park_head_entry = park_entry[0];
    for (int w = 1; w < L1_WAITING; w++) begin
      if (park_head == L1_WAIT_BITS'(w))
        park_head_entry = park_entry[w];
    end
  end

  // issue the oldest waiting L1 fill in a cycle that no other fill takes
  assign park_issue = park_valid[park_head] & ~fill_issue & pair_free & ~return_busy;

  // give a spill the cycles that no fill takes; a spill to an entry whose L1 fill still waits must wait too,
  // so that its L1 writes cannot pass the reads of that fill
  assign spill_waits = (|park_match) | (fill_park && fill_at == spill_at);
  assign spill_leave = spill_present & ~fill_issue & ~park_issue & ~spill_waits & (spill_is_stored | pair_free);
  assign spill_consumed = spill_leave & spill_is_stored;
  assign issue_spill = spill_leave & ~spill_is_stored;

  assign issue_fill = fill_issue | park_issue;
  assign issue_held = fill_is_held & ~park_issue;
  assign issue_l1 = park_issue;
  assign issue_entry = fill_issue ? fill_at : park_issue ? park_head_entry : spill_at;
  assign reserve_slot = fill_issue;
  assign reserve_pair = issue_spill | park_issue;

  // keep the waiting L1 fills in order
  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= '0;
      park_head <= '0;
      park_tail <= '0;
      parked <= '0;
    end else begin
      if (fill_park)
        park_valid[park_tail] <= 1'b1;
      if (park_issue)
        park_valid[park_head] <= 1'b0;
      if (fill_park)
        park_tail <= park_tail + 1'b1;
      if (park_issue)
        park_head <= park_head + 1'b1;
      parked <= parked + (L1_WAIT_BITS+1)'(fill_park) - (L1_WAIT_BITS+1)'(park_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_park)
      park_entry[park_tail] <= fill_at;
  end

  // mark entries taken, overflowed and filled one cycle after the decision, to keep issue off the vector fan-out;
  // a fill of an overflowed entry takes it when it moves aside
  always_ff @(posedge clk) begin
    if (reset) begin
      update_spill <= 1'b0;
      update_fill <= 1'b0;
    end else begin
      update_spill <= issue_spill;
      update_fill <= fill_issue | fill_park;
    end
  end

  always_ff @(posedge clk) begin
    update_spill_entry <= spill_at;
    update_fill_entry <= fill_at;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      overflow <= '0;
    end else begin
      if (settle_overflow)
        held[settle_entry] <= 1'b0;
      if (settle_overflow)
        overflow[settle_entry] <= 1'b1;
      if (update_spill)
        held[update_spill_entry] <= 1'b1;
      if (update_fill)
        held[update_fill_entry] <= 1'b0;
      if (update_fill)
        overflow[update_fill_entry] <= 1'b0;
    end
  end

  // keep the L1 return buffer for one L1 fill at a time
  always_ff @(posedge clk) begin
    if (reset)
      return_busy <= 1'b0;
    else if (park_issue)
      return_busy <= 1'b1;
    else if (return_taken)
      return_busy <= 1'b0;
  end

  // predict whether the fill in the port register next cycle will issue or move aside then; a place to wait is
  // counted free only if one stays free after a fill moves aside this cycle, and counted at all only for an entry
  // that may be overflowed then, since a fill held on chip never waits there
  assign park_room = parked < (L1_WAIT_BITS+1)'(L1_WAITING - 1);
  assign overflow_next = overflow[fill_at_next]
                       | (settle_overflow && settle_entry == fill_at_next)
                       | (pack_spill && pack_entry == fill_at_next);
  assign fill_conflict_next = (issue_spill && spill_at == fill_at_next)
                            || (check_spill && check_entry == fill_at_next);

  // raise the spill ready while the spare place is free, and the fill ready only where the request in the port
  // register is sure to move on, so that a fill never waits behind another one
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_present <= 1'b0;
      spare_present <= 1'b0;
      fill_present <= 1'b0;
      spill_ready_q <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      spill_present <= spill_present_next;
      spare_present <= spare_present_next;
      fill_present <= fill_present_next;
      spill_ready_q <= ~spare_present_next;
      fill_ready_q <= ~fill_present_next | (~fill_conflict_next & slot_free_next & (park_room | ~overflow_next));
    end
  end

  assign spill_ready = spill_ready_q & ~port_reset;
  assign fill_ready = fill_ready_q & ~port_reset;

  // flag errors one cycle after issue
  always_ff @(posedge clk) begin
    if (reset) begin
      held_error <= 1'b0;
      empty_error <= 1'b0;
    end else begin
      held_error <= spill_consumed;
      empty_error <= fill_issue & ~fill_is_held;
    end
  end

endmodule
