// AXI4-Lite configuration slave
module spc_axi_slave (
  input  logic        aclk,
  input  logic        areset_n,
  input  logic        core_running,

  // AXI4-Lite port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:2]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:2]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // register file in the clk domain
  output logic        write_request,
  output logic [7:2]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic [7:2]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_held_q;
  logic w_held_q;
  logic request_q;
  logic bvalid_q;
  logic rvalid_q;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic completion;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic write_slverr_q;
  logic read_slverr_q;

  // Readies are also held low in every aclk cycle that the core spends in
  // reset, in whole or in part, so no transfer reaches a register that is
  // being reset.
  logic core_running_q;

  always_ff @(posedge aclk) begin
    core_running_q <= core_running;
  end

  assign axi_awready = awready_q && core_running_q && areset_n;
  assign axi_wready = wready_q && core_running_q && areset_n;
  assign axi_arready = arready_q && core_running_q && areset_n;

  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign ar_fire = axi_arvalid && axi_arready;

  // write channels
  assign completion = request_q && write_done;
  assign aw_held_next = (aw_held_q || aw_fire) && !completion;
  assign w_held_next = (w_held_q || w_fire) && !completion;
  assign bvalid_next = completion || (bvalid_q && !axi_bready);

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      request_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_slverr_q <= 1'b0;
    end else begin
      awready_q <= !aw_held_next;
      wready_q <= !w_held_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      request_q <= !completion && (request_q || (aw_held_next && w_held_next && !bvalid_q));
      bvalid_q <= bvalid_next;
      if (completion) begin
        write_slverr_q <= write_error;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      write_address <= axi_awaddr;
    end
    if (w_fire) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // The write stays requested until the clk side has applied it once,
  // which also holds it across a core reset.
  assign write_request = request_q;
  assign axi_bvalid = bvalid_q && areset_n;
  assign axi_bresp = {write_slverr_q, 1'b0};

  // read channels
  assign read_address = axi_araddr;
  assign rvalid_next = ar_fire || (rvalid_q && !axi_rready);

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_slverr_q <= 1'b0;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q <= rvalid_next;
      if (ar_fire) begin
        read_slverr_q <= read_error;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      axi_rdata <= read_data;
    end
  end

  assign axi_rvalid = rvalid_q && areset_n;
  assign axi_rresp = {read_slverr_q, 1'b0};

endmodule
