// Spill compressor
module spc_compress
  import spc_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic                              issue_load,
  input  logic [REG_BITS-1:0]               issue_data,

  input  logic                              check_load,
  input  logic                              compress_enable,

  output form_t                             pack_form,
  output logic                              pack_one,
  output logic                              pack_two,
  output logic                              pack_four,
  output logic [LANE_BITS-1:0]              pack_base,
  output logic [REG_BITS-1:0]               pack_raw,
  output logic [COLUMNS*GRANULE_BITS-1:0]   pack_columns
);

  localparam int DELTAS = LANES - 1;

  logic check_clk;
  logic pack_clk;
  logic [REG_BITS-1:0] check_data;
  logic [DELTAS-1:0] issue_equal;
  logic [DELTAS-1:0] issue_fits8;
  logic [DELTAS-1:0] issue_fits16;

  logic [DELTAS-1:0] lane_equal;
  logic [DELTAS-1:0] lane_fits8;
  logic [DELTAS-1:0] lane_fits16;
  logic [DELTAS*16-1:0] delta16;
  form_t form;

  logic [DELTAS*16-1:0] pack_delta16;
  logic [GRANULE_BITS-1:0] packed8;
  logic [2*GRANULE_BITS-1:0] packed16;

  // check every delta against lane 0 while the spill waits at issue, a cycle ahead of the form choice
  for (genvar i = 1; i < LANES; i++) begin : g_lane
    logic [LANE_BITS-1:0] lane;
    logic [LANE_BITS-1:7] negated;
    logic [LANE_BITS-1:7] propagate;
    logic [LANE_BITS-2:7] either;
    logic [LANE_BITS-2:7] both;
    logic carry8;
    logic carry16;

    assign lane = issue_data[i*LANE_BITS +: LANE_BITS];
    assign negated = ~issue_data[LANE_BITS-1:7];
    assign propagate = lane[LANE_BITS-1:7] ^ negated[LANE_BITS-1:7];
    assign either = lane[LANE_BITS-2:7] | negated[LANE_BITS-2:7];
    assign both = lane[LANE_BITS-2:7] & negated[LANE_BITS-2:7];
    assign issue_equal[i-1] = lane == issue_data[LANE_BITS-1:0];

    // A delta fits when its upper bits are all zeros or all ones. Each case fixes every upper carry, so the
    // test needs only the carry out of the low bits (no borrow there), not a subtraction over all 32.
    assign carry8 = lane[6:0] >= issue_data[6:0];
    assign carry16 = lane[14:0] >= issue_data[14:0];
    assign issue_fits8[i-1] = (&(propagate[31:8] ~^ either[30:7]) & (propagate[7] == carry8))
                            | (&(~propagate[31:8] ~^ both[30:7]) & (~propagate[7] == carry8));
    assign issue_fits16[i-1] = (&(propagate[31:16] ~^ either[30:15]) & (propagate[15] == carry16))
                             | (&(~propagate[31:16] ~^ both[30:15]) & (~propagate[15] == carry16));
  end

  // hold the register and its checks
  spc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data <= issue_data;
    lane_equal <= issue_equal;
    lane_fits8 <= issue_fits8;
    lane_fits16 <= issue_fits16;
  end

  // take the low half of each delta for packing
  for (genvar i = 1; i < LANES; i++) begin : g_low
    assign delta16[(i-1)*16 +: 16] = check_data[i*LANE_BITS +: 16] - check_data[15:0];
  end

  // choose the smallest form that fits
  always_comb begin
    if (!compress_enable)
      form = FORM_RAW;
    else if (&lane_equal)
      form = FORM_UNIFORM;
    else if (&lane_fits8)
      form = FORM_DELTA8;
    else if (&lane_fits16)
      form = FORM_DELTA16;
    else
      form = FORM_RAW;
  end

  // hold the register, its deltas and its form for packing
  spc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_raw <= check_data;
    pack_delta16 <= delta16;
    pack_form <= form;
    pack_one <= form == FORM_DELTA8;
    pack_two <= form == FORM_DELTA16;
    pack_four <= form == FORM_RAW;
  end

  assign pack_base = pack_raw[LANE_BITS-1:0];

  // pack the deltas into granules
  for (genvar i = 0; i < DELTAS; i++) begin : g_pack
    assign packed8[i*8 +: 8] = pack_delta16[i*16 +: 8];
  end

  assign packed8[GRANULE_BITS-1 -: 8] = '0;
  assign packed16 = {16'd0, pack_delta16};

  // copy the granules to every column that the allocator may pick for them
  always_comb begin
    case (pack_form)
      FORM_RAW: pack_columns = pack_raw;
      FORM_DELTA16: pack_columns = {packed16, packed16};
      default: pack_columns = {4{packed8}};
    endcase
  end

endmodule
