// Bank reset from an unknown state
`timescale 1ns/1ps
module spc_bank_xcheck_tb;
  import spc_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 30;

  logic                         clk;
  logic                         rst_n;
  logic                         rf_spill_valid;
  logic                         rf_spill_ready;
  logic [WAVE_BITS-1:0]         rf_spill_wave;
  logic [INDEX_BITS-1:0]        rf_spill_index;
  logic [REG_BITS-1:0]          rf_spill_data;
  logic                         rf_fill_valid;
  logic                         rf_fill_ready;
  logic [WAVE_BITS-1:0]         rf_fill_wave;
  logic [INDEX_BITS-1:0]        rf_fill_index;
  logic [REG_BITS-1:0]          rf_fill_data;
  logic                         seq_fill_valid;
  logic                         seq_fill_ready;
  logic [WAVE_BITS-1:0]         seq_fill_wave;
  logic [INDEX_BITS-1:0]        seq_fill_index;
  logic                         seq_stored_valid;
  logic [WAVE_BITS-1:0]         seq_stored_wave;
  logic                         seq_filled_valid;
  logic [WAVE_BITS-1:0]         seq_filled_wave;
  logic                         l1_req_valid;
  logic                         l1_req_ready;
  logic                         l1_req_write;
  logic [L1_BANK_ADDR_BITS-1:0] l1_req_addr;
  logic [L1_DATA_BITS-1:0]      l1_req_data;
  logic                         l1_rsp_valid;
  logic                         l1_rsp_write;
  logic [L1_DATA_BITS-1:0]      l1_rsp_data;
  logic                         cfg_store_enable;
  logic                         cfg_compress_enable;
  logic                         cfg_stored_pulse;
  logic                         cfg_overflow_pulse;
  logic                         cfg_filled_pulse;
  logic                         cfg_held_error;
  logic                         cfg_empty_error;
  logic [10:0]                  cfg_free_granules;
  logic                         scan_en;
  logic [BANK_SCAN_CHAINS-1:0]  scan_in;
  logic [BANK_SCAN_CHAINS-1:0]  scan_out;

  spc_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rf_spill_valid      (rf_spill_valid),
    .rf_spill_ready      (rf_spill_ready),
    .rf_spill_wave       (rf_spill_wave),
    .rf_spill_index      (rf_spill_index),
    .rf_spill_data       (rf_spill_data),
    .rf_fill_valid       (rf_fill_valid),
    .rf_fill_ready       (rf_fill_ready),
    .rf_fill_wave        (rf_fill_wave),
    .rf_fill_index       (rf_fill_index),
    .rf_fill_data        (rf_fill_data),
    .seq_fill_valid      (seq_fill_valid),
    .seq_fill_ready      (seq_fill_ready),
    .seq_fill_wave       (seq_fill_wave),
    .seq_fill_index      (seq_fill_index),
    .seq_stored_valid    (seq_stored_valid),
    .seq_stored_wave     (seq_stored_wave),
    .seq_filled_valid    (seq_filled_valid),
    .seq_filled_wave     (seq_filled_wave),
    .l1_req_valid        (l1_req_valid),
    .l1_req_ready        (l1_req_ready),
    .l1_req_write        (l1_req_write),
    .l1_req_addr         (l1_req_addr),
    .l1_req_data         (l1_req_data),
    .l1_rsp_valid        (l1_rsp_valid),
    .l1_rsp_write        (l1_rsp_write),
    .l1_rsp_data         (l1_rsp_data),
    .cfg_store_enable    (cfg_store_enable),
    .cfg_compress_enable (cfg_compress_enable),
    .cfg_stored_pulse    (cfg_stored_pulse),
    .cfg_overflow_pulse  (cfg_overflow_pulse),
    .cfg_filled_pulse    (cfg_filled_pulse),
    .cfg_held_error      (cfg_held_error),
    .cfg_empty_error     (cfg_empty_error),
    .cfg_free_granules   (cfg_free_granules),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // core clock, 1.111 ns
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // control outputs, named for the report
  function automatic int unknown_outputs(string when);
    int count;
    logic [10:0] control;
    string names [11] = '{"rf_spill_ready", "rf_fill_valid", "seq_fill_ready", "seq_stored_valid",
                          "seq_filled_valid", "l1_req_valid", "cfg_stored_pulse", "cfg_overflow_pulse",
                          "cfg_filled_pulse", "cfg_held_error", "cfg_empty_error"};
    control = {cfg_empty_error, cfg_held_error, cfg_filled_pulse, cfg_overflow_pulse, cfg_stored_pulse,
               l1_req_valid, seq_filled_valid, seq_stored_valid, seq_fill_ready, rf_fill_valid, rf_spill_ready};
    count = 0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        $display("xcheck: %s is %b %s", names[bit_index], control[bit_index], when);
        count++;
      end
    end
    return count;
  endfunction

  // reset from an unknown state, then idle
  // Data inputs stay unknown while their valid is low, so that no control output may depend on them.
  initial begin
    int unknown;
    rst_n = 1'b0;
    rf_spill_valid = 1'b0;
    rf_spill_wave = 'x;
    rf_spill_index = 'x;
    rf_spill_data = 'x;
    rf_fill_ready = 1'b1;
    seq_fill_valid = 1'b0;
    seq_fill_wave = 'x;
    seq_fill_index = 'x;
    l1_req_ready = 1'b1;
    l1_rsp_valid = 1'b0;
    l1_rsp_write = 1'bx;
    l1_rsp_data = 'x;
    cfg_store_enable = 1'b1;
    cfg_compress_enable = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    unknown = 0;
    $display("xcheck: spc_bank, rst_n low for %0d cycles from an unknown state", RESET_CYCLES);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_CYCLES - 2) unknown += unknown_outputs($sformatf("in reset cycle %0d", cycle));
    end
    rst_n = 1'b1;
    $display("xcheck: rst_n released");
    for (int edge_count = 1; edge_count <= RUN_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count >= 2) unknown += unknown_outputs($sformatf("after edge %0d", edge_count));
    end
    if (cfg_free_granules !== 11'd1024) $display("xcheck: note, cfg_free_granules reads %b", cfg_free_granules);

    // reset again from a known state, checking every cycle
    $display("xcheck: rst_n low again for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      unknown += unknown_outputs($sformatf("in cycle %0d of the second reset", cycle));
    end
    if (unknown) $error("xcheck: %0d unknown control outputs", unknown);
    $display("xcheck: %0d unknown control outputs over %0d checked cycles", unknown, 2 * RUN_CYCLES + RESET_CYCLES + 1);
    $display("xcheck: %s", unknown ? "FAIL" : "PASS");
    $finish;
  end
endmodule
