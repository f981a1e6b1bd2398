// Configuration and status registers
module spc_registers
  import spc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // accesses from the AXI slave
  input  logic                 write_request,
  input  logic [7:2]           write_address,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  output logic                 write_done,
  output logic                 write_error,
  input  logic [7:2]           read_address,
  output logic [31:0]          read_data,
  output logic                 read_error,

  // bank status
  input  logic [BANKS-1:0]     stored_pulse,
  input  logic [BANKS-1:0]     overflow_pulse,
  input  logic [BANKS-1:0]     filled_pulse,
  input  logic [BANKS-1:0]     held_error,
  input  logic [BANKS-1:0]     empty_error,
  input  logic [BANKS*11-1:0]  free_granules,

  // sequencer errors
  input  logic                 park_refused,
  input  logic                 resume_refused,
  input  logic                 unexpected_report,

  // configuration
  output logic                 store_enable,
  output logic                 compress_enable,
  output logic [31:18]         l1_base
);

  // register words, address bits 7:2
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_L1_BASE = 6'h01;
  localparam logic [5:0] WORD_ERROR = 6'h02;
  localparam logic [5:0] WORD_STORED = 6'h03;
  localparam logic [5:0] WORD_OVERFLOWED = 6'h04;
  localparam logic [5:0] WORD_FILLED = 6'h05;
  localparam logic [5:0] WORD_FREE = 6'h08;

  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic        apply;
  logic [31:0] write_mask;
  logic [31:0] masked_data;

  assign write_word = write_address;
  assign read_word = read_address;
  assign write_error = write_word > WORD_FILLED && write_word < WORD_FREE || write_word >= WORD_FREE + 6'd8;
  assign read_error = read_word > WORD_FILLED && read_word < WORD_FREE || read_word >= WORD_FREE + 6'd8;

  // apply each requested write once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_request;
    end
  end

  assign apply = write_request && !write_done;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i +: 8] = {8{write_strobe[i]}};
  end

  assign masked_data = write_data & write_mask;

  // register the bank pulses
  logic [BANKS-1:0] stored_q;
  logic [BANKS-1:0] overflow_q;
  logic [BANKS-1:0] filled_q;
  logic [18:0]      error_set_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_q <= '0;
      overflow_q <= '0;
      filled_q <= '0;
      error_set_q <= '0;
    end else begin
      stored_q <= stored_pulse;
      overflow_q <= overflow_pulse;
      filled_q <= filled_pulse;
      error_set_q <= {unexpected_report, resume_refused, park_refused, empty_error, held_error};
    end
  end

  // CTRL and L1_BASE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable <= 1'b1;
      compress_enable <= 1'b1;
      l1_base <= '0;
    end else if (apply) begin
      if (write_word == WORD_CTRL && write_strobe[0]) begin
        store_enable <= write_data[0];
        compress_enable <= write_data[1];
      end
      if (write_word == WORD_L1_BASE) begin
        l1_base <= (l1_base & ~write_mask[31:18]) | masked_data[31:18];
      end
    end
  end

  // ERROR, write one to clear
  logic [18:0] error_q;
  logic [18:0] error_clear;

  assign error_clear = (apply && write_word == WORD_ERROR) ? masked_data[18:0] : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set_q;
    end
  end

  // Counters take the pulses of the cycle in which a write clears them, so
  // no register is lost from the count.
  logic [31:0] stored_count;
  logic [31:0] overflowed_count;
  logic [31:0] filled_count;
  logic [3:0]  stored_increment;
  logic [3:0]  overflowed_increment;
  logic [3:0]  filled_increment;
  logic [3:0]  stored_sum;
  logic [3:0]  overflowed_sum;
  logic [3:0]  filled_sum;

  // add up the pulses of a cycle
  always_comb begin
    stored_sum = '0;
    overflowed_sum = '0;
    filled_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      stored_sum = stored_sum + 4'(stored_q[b]);
      overflowed_sum = overflowed_sum + 4'(overflow_q[b]);
      filled_sum = filled_sum + 4'(filled_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_increment <= '0;
      overflowed_increment <= '0;
      filled_increment <= '0;
    end else begin
      stored_increment <= stored_sum;
      overflowed_increment <= overflowed_sum;
      filled_increment <= filled_sum;
    end
  end

  // STORED, OVERFLOWED and FILLED
  spc_event_counter u_stored_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (apply && write_word == WORD_STORED),
    .increment (stored_increment),
    .count     (stored_count)
  );

  spc_event_counter u_overflowed_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (apply && write_word == WORD_OVERFLOWED),
    .increment (overflowed_increment),
    .count     (overflowed_count)
  );

  spc_event_counter u_filled_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (apply && write_word == WORD_FILLED),
    .increment (filled_increment),
    .count     (filled_count)
  );

  // read
  always_comb begin
    read_data = '0;
    case (read_word)
      WORD_CTRL:       read_data = {30'd0, compress_enable, store_enable};
      WORD_L1_BASE:    read_data = {l1_base, 18'd0};
      WORD_ERROR:      read_data = {13'd0, error_q};
      WORD_STORED:     read_data = stored_count;
      WORD_OVERFLOWED: read_data = overflowed_count;
      WORD_FILLED:     read_data = filled_count;
      default: begin
        if (read_word >= WORD_FREE && read_word < WORD_FREE + 6'd8) begin
          read_data = {21'd0, free_granules[11*read_word[2:0] +: 11]};
        end
      end
    endcase
  end

endmodule
