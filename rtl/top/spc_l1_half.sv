// L1 request arbiter for one half of the row
module spc_l1_half
  import spc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           grant_enable,

  // request beats of the four banks
  input  logic [3:0]                     bank_valid,
  output logic [3:0]                     bank_ready,
  input  logic [3:0]                     bank_write,
  input  logic [4*L1_BANK_ADDR_BITS-1:0] bank_address,
  input  logic [4*L1_DATA_BITS-1:0]      bank_data,
  output logic                           accepted,

  // registered beat toward the centre
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [1:0]                     out_bank,
  output logic                           out_write,
  output logic [L1_BANK_ADDR_BITS-1:0]   out_address,
  output logic [L1_DATA_BITS-1:0]        out_data
);

  localparam int BEAT_BITS = 2 + 1 + L1_BANK_ADDR_BITS + L1_DATA_BITS;

  logic [3:0]           grant_q;
  logic [3:0]           grant_next;
  logic [1:0]           last_q;
  logic [1:0]           last_next;
  logic                 main_valid_q;
  logic                 skid_valid_q;
  logic                 skid_valid_next;
  logic                 main_free;
  logic [BEAT_BITS-1:0] main_q;
  logic [BEAT_BITS-1:0] skid_q;
  logic [BEAT_BITS-1:0] incoming;

  // select the granted bank
  always_comb begin
    incoming = '0;
    for (int b = 0; b < 4; b++) begin
      if (grant_q[b]) begin
        incoming = incoming | {2'(b), bank_write[b], bank_address[b*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS], bank_data[b*L1_DATA_BITS +: L1_DATA_BITS]};
      end
    end
  end

  assign accepted = |(grant_q & bank_valid);
  assign bank_ready = grant_q;

  // main and skid registers
  assign main_free = !main_valid_q || out_ready;
  assign skid_valid_next = !main_free && (skid_valid_q || accepted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= skid_valid_q || accepted || !main_free;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : incoming;
    end
    if (!main_free && accepted) begin
      skid_q <= incoming;
    end
  end

  // A grant is given one cycle ahead, so it is only given when the skid
  // register will be empty and a beat taken on it always finds room.
  always_comb begin
    grant_next = '0;
    last_next = last_q;
    if (grant_enable && !skid_valid_next) begin
      for (int offset = 4; offset >= 1; offset--) begin
        if (bank_valid[2'(last_q + 2'(offset))]) begin
          grant_next = 4'b0001 << 2'(last_q + 2'(offset));
          last_next = 2'(last_q + 2'(offset));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= '0;
      last_q <= 2'd3;
    end else begin
      grant_q <= grant_next;
      last_q <= last_next;
    end
  end

  assign out_valid = main_valid_q;
  assign {out_bank, out_write, out_address, out_data} = main_q;

endmodule
