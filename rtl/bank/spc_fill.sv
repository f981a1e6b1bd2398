// Fill path and output queue
module spc_fill
  import spc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              read_valid,
  input  logic                              read_empty,
  input  form_t                             read_form,
  input  logic [1:0]                        read_column,
  input  logic [LANE_BITS-1:0]              read_base,
  input  logic [ENTRY_BITS-1:0]             read_entry,
  input  logic [COLUMNS*GRANULE_BITS-1:0]   read_columns,

  input  logic                              reserve,
  output logic                              slot_free,
  output logic                              slot_free_next,

  input  logic                              return_valid,
  input  logic [ENTRY_BITS-1:0]             return_entry,
  input  logic [REG_BITS-1:0]               return_data,
  output logic                              return_taken,

  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [ENTRY_BITS-1:0]             out_entry,
  output logic [REG_BITS-1:0]               out_data,
  output logic                              left_valid,
  output logic [WAVE_BITS-1:0]              left_wave
);

  localparam int QUEUE = 6;
  localparam int SLOTS = QUEUE + 1;
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int SLOT_BITS = $clog2(SLOTS + 1);

  logic align_valid;
  logic align_empty;
  form_t align_form;
  logic [1:0] align_column;
  logic [LANE_BITS-1:0] align_base;
  logic [ENTRY_BITS-1:0] align_entry;
  logic [REG_BITS-1:0] aligned;
  logic [REG_BITS-1:0] staged;

  logic expand_clk;
  logic expand_valid;
  logic [LANES-1:0] expand_raw;
  logic [LANE_BITS-1:0] expand_base;
  logic [15:0] expand_high_up;
  logic [15:0] expand_high_down;
  logic [ENTRY_BITS-1:0] expand_entry;
  logic [REG_BITS-1:0] expand_data;
  logic [LANE_BITS-1:0] start_base;
  logic [REG_BITS-1:0] result;

  logic [REG_BITS-1:0] queue_data [QUEUE];
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE];
  logic [QUEUE-1:0] queue_clk;
  logic [QUEUE-1:0] queue_write;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] queued;
  logic push;
  logic pop;

  logic [SLOT_BITS-1:0] reserved;
  logic [SLOT_BITS-1:0] reserved_next;
  logic leave;
  logic out_free;
  logic out_load;
  logic out_clk;
  logic [REG_BITS-1:0] out_next_data;
  logic [ENTRY_BITS-1:0] out_next_entry;
  logic [REG_BITS-1:0] head_data;
  logic [ENTRY_BITS-1:0] head_entry;

  // carry the slot fields to the read data
  always_ff @(posedge clk) begin
    if (reset)
      align_valid <= 1'b0;
    else
      align_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    align_empty <= read_empty;
    align_form <= read_form;
    align_column <= read_column;
    align_base <= read_base;
    align_entry <= read_entry;
  end

  // line the slot up at bit 0, where a raw slot already starts
  always_comb begin
    aligned = read_columns;
    case (align_column)
      2'd1: aligned[GRANULE_BITS-1:0] = read_columns[1*GRANULE_BITS +: GRANULE_BITS];
      2'd2: aligned[GRANULE_BITS-1:0] = read_columns[2*GRANULE_BITS +: GRANULE_BITS];
      2'd3: aligned[GRANULE_BITS-1:0] = read_columns[3*GRANULE_BITS +: GRANULE_BITS];
      default: aligned[GRANULE_BITS-1:0] = read_columns[0 +: GRANULE_BITS];
    endcase
    if (align_column[1])
      aligned[GRANULE_BITS +: GRANULE_BITS] = read_columns[3*GRANULE_BITS +: GRANULE_BITS];
  end

  // widen the deltas to 16 bits before the register, so that the adders start at once
  always_comb begin
    staged = aligned;
    for (int i = 0; i < LANES - 1; i++) begin
      if (align_empty)
        staged[16*i +: 16] = '0;
      else if (align_form == FORM_DELTA8)
        staged[16*i +: 16] = {{8{aligned[8*i+7]}}, aligned[8*i +: 8]};
      else if (align_form == FORM_UNIFORM)
        staged[16*i +: 16] = '0;
    end
  end

  spc_clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    expand_data <= staged;
  end

  always_ff @(posedge clk) begin
    if (reset)
      expand_valid <= 1'b0;
    else
      expand_valid <= align_valid;
  end

  // prepare the upper half of the lanes once
  assign start_base = align_empty ? '0 : align_base;

  // give each lane its own copy of the raw flag, which would else drive some 500 loads
  always_ff @(posedge clk) begin
    expand_raw <= {LANES{~align_empty & (align_form == FORM_RAW)}};
  end

  always_ff @(posedge clk) begin
    expand_base <= start_base;
    expand_high_up <= start_base[31:16] + 16'd1;
    expand_high_down <= start_base[31:16] - 16'd1;
    expand_entry <= align_entry;
  end

  // rebuild each lane from the base, whose upper half moves by one at most
  assign result[LANE_BITS-1:0] = expand_raw[0] ? expand_data[LANE_BITS-1:0] : expand_base;

  for (genvar i = 1; i < LANES; i++) begin : g_lane
    logic [15:0] delta;
    logic [16:0] low;
    logic [15:0] high;

    assign delta = expand_data[16*(i-1) +: 16];
    assign low = {1'b0, expand_base[15:0]} + {1'b0, delta};

    always_comb begin
      if (low[16] & ~delta[15])
        high = expand_high_up;
      else if (~low[16] & delta[15])
        high = expand_high_down;
      else
        high = expand_base[31:16];
    end

    assign result[i*LANE_BITS +: LANE_BITS] = expand_raw[i] ? expand_data[i*LANE_BITS +: LANE_BITS] : {high, low[15:0]};
  end

  // choose what the fill link carries next
  assign leave = out_valid & out_ready;
  assign out_free = !out_valid | leave;
  assign pop = out_free && queued != '0;
  assign push = expand_valid && !(out_free && queued == '0);
  assign return_taken = out_free && queued == '0 && !expand_valid && return_valid && reserved < SLOT_BITS'(SLOTS - 1);
  assign out_load = pop | (out_free & expand_valid) | return_taken;

  // pick the oldest queued result, with no read past the last place
  always_comb begin
    head_data = queue_data[0];
    head_entry = queue_entry[0];
    for (int q = 1; q < QUEUE; q++) begin
      if (head == POINTER_BITS'(q)) begin
        head_data = queue_data[q];
        head_entry = queue_entry[q];
      end
    end
  end

  // select from registered state alone, so that the fill link ready only gates the load
  always_comb begin
    if (queued != '0) begin
      out_next_data = head_data;
      out_next_entry = head_entry;
    end else if (expand_valid) begin
      out_next_data = result;
      out_next_entry = expand_entry;
    end else begin
      out_next_data = return_data;
      out_next_entry = return_entry;
    end
  end

  spc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next_data;
    out_entry <= out_next_entry;
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= out_load;
  end

  // queue results that find the fill link busy
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    assign queue_write[q] = push && tail == POINTER_BITS'(q);

    spc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );

    logic [REG_BITS-1:0] data;
    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge queue_clk[q]) begin
      data <= result;
      entry <= expand_entry;
    end

    assign queue_data[q] = data;
    assign queue_entry[q] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else begin
      if (pop)
        head <= (head == POINTER_BITS'(QUEUE - 1)) ? '0 : head + 1'b1;
      if (push)
        tail <= (tail == POINTER_BITS'(QUEUE - 1)) ? '0 : tail + 1'b1;
      queued <= queued + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // count the places promised to fills in flight and to a waiting L1 return
  assign reserved_next = reserved + SLOT_BITS'(reserve) + SLOT_BITS'(return_taken) - SLOT_BITS'(leave);

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved_next;
  end

  assign slot_free = reserved < SLOT_BITS'(SLOTS);
  assign slot_free_next = reserved_next < SLOT_BITS'(SLOTS);

  // report each register one cycle after it leaves
  always_ff @(posedge clk) begin
    if (reset)
      left_valid <= 1'b0;
    else
      left_valid <= leave;
  end

  always_ff @(posedge clk) begin
    left_wave <= out_entry[ENTRY_BITS-1 -: WAVE_BITS];
  end

endmodule
