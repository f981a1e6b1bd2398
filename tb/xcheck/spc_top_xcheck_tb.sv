// Top reset from an unknown state
`timescale 1ns/1ps
module spc_top_xcheck_tb;
  import spc_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 40;
  localparam int FIRST_CHECKED_EDGE = 9;

  logic                        clk;
  logic                        rst_n;
  logic                        aclk;
  logic                        aresetn;
  logic [BANKS-1:0]            rf_spill_valid;
  logic [BANKS-1:0]            rf_spill_ready;
  logic [BANKS*WAVE_BITS-1:0]  rf_spill_wave;
  logic [BANKS*INDEX_BITS-1:0] rf_spill_index;
  logic [BANKS*REG_BITS-1:0]   rf_spill_data;
  logic [BANKS-1:0]            rf_fill_valid;
  logic [BANKS-1:0]            rf_fill_ready;
  logic [BANKS*WAVE_BITS-1:0]  rf_fill_wave;
  logic [BANKS*INDEX_BITS-1:0] rf_fill_index;
  logic [BANKS*REG_BITS-1:0]   rf_fill_data;
  logic                        sch_park_valid;
  logic                        sch_park_ready;
  logic [WAVE_BITS-1:0]        sch_park_wave;
  logic                        sch_resume_valid;
  logic                        sch_resume_ready;
  logic [WAVE_BITS-1:0]        sch_resume_wave;
  logic                        sch_park_done_valid;
  logic [WAVE_BITS-1:0]        sch_park_done_wave;
  logic                        sch_resume_done_valid;
  logic [WAVE_BITS-1:0]        sch_resume_done_wave;
  logic                        sch_error_valid;
  logic                        sch_error_resume;
  logic [WAVE_BITS-1:0]        sch_error_wave;
  logic                        l1_req_valid;
  logic                        l1_req_ready;
  logic                        l1_req_write;
  logic [L1_ADDR_BITS-1:0]     l1_req_addr;
  logic [L1_DATA_BITS-1:0]     l1_req_data;
  logic                        l1_rsp_valid;
  logic                        l1_rsp_ready;
  logic                        l1_rsp_write;
  logic [L1_DATA_BITS-1:0]     l1_rsp_data;
  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [7:0]                  axi_awaddr;
  logic [2:0]                  axi_awprot;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [31:0]                 axi_wdata;
  logic [3:0]                  axi_wstrb;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [1:0]                  axi_bresp;
  logic                        axi_arvalid;
  logic                        axi_arready;
  logic [7:0]                  axi_araddr;
  logic [2:0]                  axi_arprot;
  logic                        axi_rvalid;
  logic                        axi_rready;
  logic [31:0]                 axi_rdata;
  logic [1:0]                  axi_rresp;
  logic                        scan_en;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

  spc_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .aclk                  (aclk),
    .aresetn               (aresetn),
    .rf_spill_valid        (rf_spill_valid),
    .rf_spill_ready        (rf_spill_ready),
    .rf_spill_wave         (rf_spill_wave),
    .rf_spill_index        (rf_spill_index),
    .rf_spill_data         (rf_spill_data),
    .rf_fill_valid         (rf_fill_valid),
    .rf_fill_ready         (rf_fill_ready),
    .rf_fill_wave          (rf_fill_wave),
    .rf_fill_index         (rf_fill_index),
    .rf_fill_data          (rf_fill_data),
    .sch_park_valid        (sch_park_valid),
    .sch_park_ready        (sch_park_ready),
    .sch_park_wave         (sch_park_wave),
    .sch_resume_valid      (sch_resume_valid),
    .sch_resume_ready      (sch_resume_ready),
    .sch_resume_wave       (sch_resume_wave),
    .sch_park_done_valid   (sch_park_done_valid),
    .sch_park_done_wave    (sch_park_done_wave),
    .sch_resume_done_valid (sch_resume_done_valid),
    .sch_resume_done_wave  (sch_resume_done_wave),
    .sch_error_valid       (sch_error_valid),
    .sch_error_resume      (sch_error_resume),
    .sch_error_wave        (sch_error_wave),
    .l1_req_valid          (l1_req_valid),
    .l1_req_ready          (l1_req_ready),
    .l1_req_write          (l1_req_write),
    .l1_req_addr           (l1_req_addr),
    .l1_req_data           (l1_req_data),
    .l1_rsp_valid          (l1_rsp_valid),
    .l1_rsp_ready          (l1_rsp_ready),
    .l1_rsp_write          (l1_rsp_write),
    .l1_rsp_data           (l1_rsp_data),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_awprot            (axi_awprot),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arprot            (axi_arprot),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // core clock of 1.111 ns, and aclk at half its rate with aligned rising edges
  // Both are set in one process, so that no register of either domain samples after the other's update.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.5555;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5555;
      clk = 1'b0;
    end
  end

  // count the unknown bits of the control outputs
  function automatic int unknown_outputs(string when);
    int count;
    count = 0;
    count += report("rf_spill_ready", BANKS, BANKS'(rf_spill_ready), when);
    count += report("rf_fill_valid", BANKS, BANKS'(rf_fill_valid), when);
    count += report("sch_park_ready", 1, sch_park_ready, when);
    count += report("sch_resume_ready", 1, sch_resume_ready, when);
    count += report("sch_park_done_valid", 1, sch_park_done_valid, when);
    count += report("sch_resume_done_valid", 1, sch_resume_done_valid, when);
    count += report("sch_error_valid", 1, sch_error_valid, when);
    count += report("l1_req_valid", 1, l1_req_valid, when);
    count += report("l1_rsp_ready", 1, l1_rsp_ready, when);
    count += report("axi_awready", 1, axi_awready, when);
    count += report("axi_wready", 1, axi_wready, when);
    count += report("axi_bvalid", 1, axi_bvalid, when);
    count += report("axi_arready", 1, axi_arready, when);
    count += report("axi_rvalid", 1, axi_rvalid, when);
    return count;
  endfunction

  function automatic int report(string name, int width, logic [BANKS-1:0] value, string when);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (width > 1) $display("xcheck: %s[%0d] is %b %s", name, bit_index, value[bit_index], when);
        else $display("xcheck: %s is %b %s", name, value[bit_index], when);
        count++;
      end
    end
    return count;
  endfunction

  // reset both domains from an unknown state, then idle
  // Data inputs stay unknown while their valid is low, so that no control output may depend on them.
  initial begin
    int unknown;
    rst_n = 1'b0;
    aresetn = 1'b0;
    rf_spill_valid = '0;
    rf_spill_wave = 'x;
    rf_spill_index = 'x;
    rf_spill_data = 'x;
    rf_fill_ready = '1;
    sch_park_valid = 1'b0;
    sch_park_wave = 'x;
    sch_resume_valid = 1'b0;
    sch_resume_wave = 'x;
    l1_req_ready = 1'b1;
    l1_rsp_valid = 1'b0;
    l1_rsp_write = 1'bx;
    l1_rsp_data = 'x;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_awprot = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_arprot = 'x;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    unknown = 0;
    $display("xcheck: spc_top, rst_n and aresetn low for %0d clk cycles from an unknown state", RESET_CYCLES);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_CYCLES - 2) unknown += unknown_outputs($sformatf("in reset cycle %0d", cycle));
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("xcheck: rst_n and aresetn released");
    for (int edge_count = 1; edge_count <= RUN_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count >= FIRST_CHECKED_EDGE) unknown += unknown_outputs($sformatf("after clk edge %0d", edge_count));
    end

    // reset each domain alone from a known state, checking every cycle
    $display("xcheck: rst_n alone low for %0d clk cycles", RESET_CYCLES);
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      unknown += unknown_outputs($sformatf("in cycle %0d of the core reset", cycle));
    end
    $display("xcheck: aresetn alone low for %0d clk cycles", RESET_CYCLES);
    aresetn = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) aresetn = 1'b1;
      unknown += unknown_outputs($sformatf("in cycle %0d of the AXI reset", cycle));
    end

    if (unknown) $error("xcheck: %0d unknown control outputs", unknown);
    $display("xcheck: %0d unknown control outputs over %0d checked cycles", unknown,
             RUN_CYCLES - FIRST_CHECKED_EDGE + 3 + 2 * (RESET_CYCLES + RUN_CYCLES));
    $display("xcheck: %s", unknown ? "FAIL" : "PASS");
    $finish;
  end
endmodule
