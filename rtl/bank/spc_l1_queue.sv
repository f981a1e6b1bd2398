// L1 request queue and return buffer
module spc_l1_queue
  import spc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          reserve,
  input  logic                          release_pair,
  output logic                          pair_free,

  input  logic                          push,
  input  logic                          push_write,
  input  logic [ENTRY_BITS-1:0]         push_entry,
  input  logic [REG_BITS-1:0]           push_data,

  output logic                          req_valid,
  input  logic                          req_ready,
  output logic                          req_write,
  output logic [L1_BANK_ADDR_BITS-1:0]  req_addr,
  output logic [L1_DATA_BITS-1:0]       req_data,
  input  logic                          rsp_valid,
  input  logic                          rsp_write,
  input  logic [L1_DATA_BITS-1:0]       rsp_data,

  output logic                          stored_valid,
  output logic [WAVE_BITS-1:0]          stored_wave,

  output logic                          return_valid,
  output logic [ENTRY_BITS-1:0]         return_entry,
  output logic [REG_BITS-1:0]           return_data,
  input  logic                          return_taken
);

  localparam int PAIRS = 3;
  localparam int PAIR_BITS = $clog2(PAIRS + 1);
  localparam int PAIR_POINTER_BITS = $clog2(PAIRS);
  localparam int OUTSTANDING = 8;
  localparam int OUTSTANDING_BITS = $clog2(OUTSTANDING);

  logic [PAIR_BITS-1:0] reserved;
  logic [PAIR_BITS-1:0] reserved_next;

  logic [PAIRS-1:0] pair_clk;
  logic [PAIRS-1:0] pair_load;
  logic pair_write [PAIRS];
  logic [ENTRY_BITS-1:0] pair_entry [PAIRS];
  logic [REG_BITS-1:0] pair_data [PAIRS];
  logic [PAIR_POINTER_BITS-1:0] head;
  logic [PAIR_POINTER_BITS-1:0] tail;
  logic [PAIR_BITS-1:0] queued;
  logic beat;
  logic present_free;
  logic present_load;
  logic present_clk;
  logic present_valid;
  logic present_write;
  logic [ENTRY_BITS-1:0] present_entry;
  logic present_beat;
  logic [L1_DATA_BITS-1:0] present_data;
  logic head_write;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [REG_BITS-1:0] head_data;
  logic send;
  logic pop;

  logic [OUTSTANDING_BITS:0] outstanding;
  logic room;
  logic sent_write [OUTSTANDING];
  logic sent_beat [OUTSTANDING];
  logic [WAVE_BITS-1:0] sent_wave [OUTSTANDING];
  logic [OUTSTANDING_BITS-1:0] sent_head;
  logic [OUTSTANDING_BITS-1:0] sent_tail;

  logic [1:0] return_clk;
  logic [1:0] return_load;
  logic return_full;

  // count the pairs promised to spills and L1 fills in flight
  assign reserved_next = reserved + PAIR_BITS'(reserve) - PAIR_BITS'(release_pair) - PAIR_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved_next;
  end

  assign pair_free = reserved < PAIR_BITS'(PAIRS);


  // hold each queued pair with its register
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_load[p] = push && tail == PAIR_POINTER_BITS'(p);

    spc_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    logic write;
    logic [ENTRY_BITS-1:0] entry;
    logic [REG_BITS-1:0] data;

    always_ff @(posedge pair_clk[p]) begin
      write <= push_write;
      entry <= push_entry;
      data <= push_data;
    end

    assign pair_write[p] = write;
    assign pair_entry[p] = entry;
    assign pair_data[p] = data;
  end

  // move beat 0 then beat 1 of the oldest pair into the request register
  assign present_free = ~present_valid | send;
  assign present_load = present_free && queued != '0;
  assign pop = present_load & beat;

  // pick the oldest pair, with no read past the last place
  always_comb begin
    head_write = pair_write[0];
    head_entry = pair_entry[0];
    head_data = pair_data[0];
    for (int p = 1; p < PAIRS; p++) begin
      if (head == PAIR_POINTER_BITS'(p)) begin
        head_write = pair_write[p];
        head_entry = pair_entry[p];
        head_data = pair_data[p];
      end
    end
  end

  spc_clock_gate u_present_gate (
    .clk         (clk),
    .enable      (present_load),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    present_write <= head_write;
    present_entry <= head_entry;
    present_beat <= beat;
    present_data <= beat ? head_data[L1_DATA_BITS +: L1_DATA_BITS] : head_data[0 +: L1_DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      queued <= '0;
      beat <= 1'b0;
    end else begin
      if (present_free)
        present_valid <= present_load;
      if (present_load)
        beat <= ~beat;
      if (pop)
        head <= (head == PAIR_POINTER_BITS'(PAIRS - 1)) ? '0 : head + 1'b1;
      if (push)
        tail <= (tail == PAIR_POINTER_BITS'(PAIRS - 1)) ? '0 : tail + 1'b1;
      queued <= queued + PAIR_BITS'(push) - PAIR_BITS'(pop);
    end
  end

  assign req_valid = present_valid & room;
  assign req_write = present_write;
  assign req_addr = {present_entry, present_beat};
  assign req_data = present_data;
  assign send = req_valid & req_ready;

  // track requests until their responses return in order
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      room <= 1'b0;
      sent_head <= '0;
      sent_tail <= '0;
    end else begin
      outstanding <= outstanding + (OUTSTANDING_BITS+1)'(send) - (OUTSTANDING_BITS+1)'(rsp_valid);
      room <= (outstanding + (OUTSTANDING_BITS+1)'(send) - (OUTSTANDING_BITS+1)'(rsp_valid)) < (OUTSTANDING_BITS+1)'(OUTSTANDING);
      if (send)
        sent_tail <= sent_tail + 1'b1;
      if (rsp_valid)
        sent_head <= sent_head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent_write[sent_tail] <= req_write;
      sent_beat[sent_tail] <= present_beat;
      sent_wave[sent_tail] <= present_entry[ENTRY_BITS-1 -: WAVE_BITS];
    end
  end

  // report a spilled register after its second write acknowledgement
  always_ff @(posedge clk) begin
    if (reset)
      stored_valid <= 1'b0;
    else
      stored_valid <= rsp_valid & rsp_write & sent_write[sent_head] & sent_beat[sent_head];
  end

  always_ff @(posedge clk) begin
    stored_wave <= sent_wave[sent_head];
  end

  // gather the two read beats of an L1 fill
  assign return_load[0] = rsp_valid & ~rsp_write & ~sent_beat[sent_head];
  assign return_load[1] = rsp_valid & ~rsp_write & sent_beat[sent_head];

  for (genvar b = 0; b < 2; b++) begin : g_return
    spc_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_load[b]),
      .test_enable (scan_en),
      .gated_clk   (return_clk[b])
    );

    logic [L1_DATA_BITS-1:0] half;

    always_ff @(posedge return_clk[b]) begin
      half <= rsp_data;
    end

    assign return_data[b*L1_DATA_BITS +: L1_DATA_BITS] = half;
  end

  always_ff @(posedge clk) begin
    if (push && !push_write)
      return_entry <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (reset)
      return_full <= 1'b0;
    else if (return_load[1])
      return_full <= 1'b1;
    else if (return_taken)
      return_full <= 1'b0;
  end

  assign return_valid = return_full;

endmodule
