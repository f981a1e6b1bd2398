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
  input  logic                      pair_free_next,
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
  logic return_busy_next;
  logic fill_conflict_next;
  logic fill_resources_next;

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
  logic fill_resources;
  logic spill_is_stored;
  logic spill_leave;
  logic spill_consumed;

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
  assign fill_advance = ~fill_present | issue_fill;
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

  // let a fill wait for a spill of its entry still in P2 or P3, or for its resources
  assign fill_conflict = (check_spill && check_entry == fill_at) || (pack_spill && pack_entry == fill_at);
  assign fill_resources = fill_is_overflow ? (pair_free & ~return_busy) : slot_free;
  assign issue_fill = fill_present & ~fill_conflict & fill_resources;

  // give a spill the cycles that no fill takes
  assign spill_leave = spill_present & ~issue_fill & (spill_is_stored | pair_free);
  assign spill_consumed = spill_leave & spill_is_stored;
  assign issue_spill = spill_leave & ~spill_is_stored;

  assign issue_held = fill_is_held;
  assign issue_l1 = fill_is_overflow;
  assign issue_entry = issue_fill ? fill_at : spill_at;
  assign reserve_slot = issue_fill & ~fill_is_overflow;
  assign reserve_pair = issue_spill | (issue_fill & fill_is_overflow);

  // mark entries taken, overflowed and filled one cycle after the decision, to keep issue off the vector fan-out
  always_ff @(posedge clk) begin
    if (reset) begin
      update_spill <= 1'b0;
      update_fill <= 1'b0;
    end else begin
      update_spill <= issue_spill;
      update_fill <= issue_fill;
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
    else if (issue_fill & fill_is_overflow)
      return_busy <= 1'b1;
    else if (return_taken)
      return_busy <= 1'b0;
  end

  // predict whether the fill in the port register next cycle will issue then
  assign return_busy_next = (return_busy & ~return_taken) | (issue_fill & fill_is_overflow);
  assign fill_conflict_next = (issue_spill && spill_at == fill_at_next)
                            || (check_spill && check_entry == fill_at_next);

  // the kind of the next fill may still change, so ask for the resources of every kind
  assign fill_resources_next = slot_free_next & pair_free_next & ~return_busy_next;

  // raise the spill ready while the spare place is free, and the fill ready only where the request in the port
  // register is sure to issue, so that a fill never waits behind another one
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
      fill_ready_q <= ~fill_present_next | (~fill_conflict_next & fill_resources_next);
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
      empty_error <= issue_fill & ~fill_is_held & ~fill_is_overflow;
    end
  end

endmodule
