// L1 arbiter and response routing
module spc_l1_arbiter
  import spc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [31:18]                         l1_base,

  // request beats of the eight banks
  input  logic [BANKS-1:0]                     bank_req_valid,
  output logic [BANKS-1:0]                     bank_req_ready,
  input  logic [BANKS-1:0]                     bank_req_write,
  input  logic [BANKS*L1_BANK_ADDR_BITS-1:0]   bank_req_address,
  input  logic [BANKS*L1_DATA_BITS-1:0]        bank_req_data,

  // responses broadcast to the banks
  output logic [BANKS-1:0]                     bank_rsp_valid,
  output logic                                 bank_rsp_write,
  output logic [L1_DATA_BITS-1:0]              bank_rsp_data,

  // L1 port
  output logic                                 l1_req_valid,
  input  logic                                 l1_req_ready,
  output logic                                 l1_req_write,
  output logic [L1_ADDR_BITS-1:0]              l1_req_addr,
  output logic [L1_DATA_BITS-1:0]              l1_req_data,
  input  logic                                 l1_rsp_valid,
  output logic                                 l1_rsp_ready,
  input  logic                                 l1_rsp_write,
  input  logic [L1_DATA_BITS-1:0]              l1_rsp_data
);

  // Beats taken from the banks and not yet answered, the ones still in the
  // tree included. Each half may take one beat a cycle, counted a cycle late
  // from a register, and grants a cycle ahead, so granting stops six beats
  // below the bound. A response also counts a cycle late, which only delays
  // a grant.
  localparam int OUTSTANDING = 32;
  localparam int POINTER_BITS = $clog2(OUTSTANDING);
  localparam int CENTRE_BITS = 14 + 3 + L1_BANK_ADDR_BITS + L1_DATA_BITS;

  logic                         grant_enable;
  logic [1:0]                   half_accepted;
  logic [1:0]                   half_valid;
  logic [1:0]                   half_ready;
  logic [1:0]                   half_bank [2];
  logic [1:0]                   half_write;
  logic [L1_BANK_ADDR_BITS-1:0] half_address [2];
  logic [L1_DATA_BITS-1:0]      half_data [2];

  // first level, 4:1 under each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    spc_l1_half u_half (
      .clk          (clk),
      .reset_n      (reset_n),
      .grant_enable (grant_enable),
      .bank_valid   (bank_req_valid[4*h +: 4]),
      .bank_ready   (bank_req_ready[4*h +: 4]),
      .bank_write   (bank_req_write[4*h +: 4]),
      .bank_address (bank_req_address[4*h*L1_BANK_ADDR_BITS +: 4*L1_BANK_ADDR_BITS]),
      .bank_data    (bank_req_data[4*h*L1_DATA_BITS +: 4*L1_DATA_BITS]),
      .accepted     (half_accepted[h]),
      .out_valid    (half_valid[h]),
      .out_ready    (half_ready[h]),
      .out_bank     (half_bank[h]),
      .out_write    (half_write[h]),
      .out_address  (half_address[h]),
      .out_data     (half_data[h])
    );
  end

  // second level, 2:1 at the centre
  logic                   centre_pick;
  logic                   last_pick_q;
  logic                   centre_take;
  logic [CENTRE_BITS-1:0] centre_incoming;
  logic                   main_valid_q;
  logic                   skid_valid_q;
  logic                   main_free;
  logic [CENTRE_BITS-1:0] main_q;
  logic [CENTRE_BITS-1:0] skid_q;
  logic                   main_write_q;
  logic                   skid_write_q;
  logic [13:0]            main_base;
  logic [2:0]             main_bank;
  logic [L1_BANK_ADDR_BITS-1:0] main_address;

  // alternate when both halves wait
  always_comb begin
    if (half_valid[0] && half_valid[1]) begin
      centre_pick = !last_pick_q;
    end else begin
      centre_pick = half_valid[1];
    end
  end

  assign centre_take = |half_valid && !skid_valid_q;
  assign half_ready[0] = centre_take && !centre_pick;
  assign half_ready[1] = centre_take && centre_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_pick_q <= 1'b1;
    end else if (centre_take) begin
      last_pick_q <= centre_pick;
    end
  end

  assign centre_incoming = {l1_base, centre_pick, half_bank[centre_pick], half_address[centre_pick], half_data[centre_pick]};

  // main and skid registers at the port
  assign main_free = !main_valid_q || l1_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= skid_valid_q || centre_take || !main_free;
      skid_valid_q <= !main_free && (skid_valid_q || centre_take);
    end
  end

  // The write flag has a reset, so the port shows no unknown control bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_write_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_write_q <= skid_valid_q ? skid_write_q : half_write[centre_pick];
      end
      if (!main_free && centre_take) begin
        skid_write_q <= half_write[centre_pick];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : centre_incoming;
    end
    if (!main_free && centre_take) begin
      skid_q <= centre_incoming;
    end
  end

  assign {main_base, main_bank, main_address, l1_req_data} = main_q;
  assign l1_req_write = main_write_q;
  assign l1_req_valid = main_valid_q && reset_n;
  assign l1_req_addr = {main_base, main_bank, main_address, 5'b0};

  // The bank of each beat is queued as the beat enters the port registers,
  // which keep their order, to keep the port ready off the queue.
  logic [2:0]            owner_q [OUTSTANDING];
  logic [POINTER_BITS:0] write_pointer_q;
  logic [POINTER_BITS:0] read_pointer_q;
  logic                  owner_empty;
  logic                  response_taken;
  logic [2:0]            response_owner;

  assign owner_empty = write_pointer_q == read_pointer_q;
  assign response_owner = owner_q[read_pointer_q[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (centre_take) begin
      owner_q[write_pointer_q[POINTER_BITS-1:0]] <= {centre_pick, half_bank[centre_pick]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (centre_take) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (response_taken) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  // register each response and route it to its bank
  logic                   rsp_ready_q;
  logic [BANKS-1:0]       rsp_valid_q;
  logic                   rsp_write_q;
  logic [L1_DATA_BITS-1:0] rsp_data_q;

  assign response_taken = l1_rsp_valid && rsp_ready_q && !owner_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_ready_q <= 1'b0;
      rsp_valid_q <= '0;
    end else begin
      rsp_ready_q <= 1'b1;
      rsp_valid_q <= response_taken ? (BANKS'(1) << response_owner) : '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_write_q <= l1_rsp_write;
    rsp_data_q <= l1_rsp_data;
  end

  assign l1_rsp_ready = rsp_ready_q && reset_n;
  assign bank_rsp_valid = rsp_valid_q;
  assign bank_rsp_write = rsp_write_q;
  assign bank_rsp_data = rsp_data_q;

  // count beats in flight
  logic [POINTER_BITS:0] in_flight_q;
  logic [1:0]            accepted_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= half_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + (POINTER_BITS+1)'(accepted_q[0]) + (POINTER_BITS+1)'(accepted_q[1]) - (POINTER_BITS+1)'(|rsp_valid_q);
    end
  end

  assign grant_enable = in_flight_q <= (POINTER_BITS+1)'(OUTSTANDING - 6);

endmodule
