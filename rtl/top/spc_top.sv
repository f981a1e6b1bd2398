// Clarkia-SPC top level
module spc_top
  import spc_pkg::*;
// The protection bits, the low address bits and the scan inputs of the top's
// own chains have no load until the chains are stitched.
/* verilator lint_off UNUSEDSIGNAL */
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              aclk,
  input  logic                              aresetn,

  // register file links, one per bank, bank 0 in the low bits
  input  logic [BANKS-1:0]                  rf_spill_valid,
  output logic [BANKS-1:0]                  rf_spill_ready,
  input  logic [BANKS*WAVE_BITS-1:0]        rf_spill_wave,
  input  logic [BANKS*INDEX_BITS-1:0]       rf_spill_index,
  input  logic [BANKS*REG_BITS-1:0]         rf_spill_data,
  output logic [BANKS-1:0]                  rf_fill_valid,
  input  logic [BANKS-1:0]                  rf_fill_ready,
  output logic [BANKS*WAVE_BITS-1:0]        rf_fill_wave,
  output logic [BANKS*INDEX_BITS-1:0]       rf_fill_index,
  output logic [BANKS*REG_BITS-1:0]         rf_fill_data,

  // scheduler link
  input  logic                              sch_park_valid,
  output logic                              sch_park_ready,
  input  logic [WAVE_BITS-1:0]              sch_park_wave,
  input  logic                              sch_resume_valid,
  output logic                              sch_resume_ready,
  input  logic [WAVE_BITS-1:0]              sch_resume_wave,
  output logic                              sch_park_done_valid,
  output logic [WAVE_BITS-1:0]              sch_park_done_wave,
  output logic                              sch_resume_done_valid,
  output logic [WAVE_BITS-1:0]              sch_resume_done_wave,
  output logic                              sch_error_valid,
  output logic                              sch_error_resume,
  output logic [WAVE_BITS-1:0]              sch_error_wave,

  // L1 port
  output logic                              l1_req_valid,
  input  logic                              l1_req_ready,
  output logic                              l1_req_write,
  output logic [L1_ADDR_BITS-1:0]           l1_req_addr,
  output logic [L1_DATA_BITS-1:0]           l1_req_data,
  input  logic                              l1_rsp_valid,
  output logic                              l1_rsp_ready,
  input  logic                              l1_rsp_write,
  input  logic [L1_DATA_BITS-1:0]           l1_rsp_data,

  // AXI4-Lite configuration slave, aclk domain
  input  logic                              axi_awvalid,
  output logic                              axi_awready,
  input  logic [7:0]                        axi_awaddr,
  input  logic [2:0]                        axi_awprot,
  input  logic                              axi_wvalid,
  output logic                              axi_wready,
  input  logic [31:0]                       axi_wdata,
  input  logic [3:0]                        axi_wstrb,
  output logic                              axi_bvalid,
  input  logic                              axi_bready,
  output logic [1:0]                        axi_bresp,
  input  logic                              axi_arvalid,
  output logic                              axi_arready,
  input  logic [7:0]                        axi_araddr,
  input  logic [2:0]                        axi_arprot,
  output logic                              axi_rvalid,
  input  logic                              axi_rready,
  output logic [31:0]                       axi_rdata,
  output logic [1:0]                        axi_rresp,

  // scan
  input  logic                              scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]        scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]        scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // reset synchronizers
  logic       core_sync_reset_n;
  logic [1:0] core_reset_delay_q;
  logic       core_reset_n;
  logic       core_running;
  logic       axi_reset_n;

  spc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_sync_reset_n)
  );

  // The core takes its reset two edges after the synchronizer, so the aclk
  // logic can tell at each of its edges whether the core is out of reset for
  // the whole aclk cycle and gate its readies with a register of its own.
  // The last stage in the AND makes the AXI ports open on the fourth aclk
  // edge after the rst_n pin rises, whichever phase aclk has.
  always_ff @(posedge clk) begin
    core_reset_delay_q <= {core_reset_delay_q[0], core_sync_reset_n};
  end

  assign core_reset_n = core_reset_delay_q[1];

  // Each bank takes its reset from a copy of the second delay register, so the
  // copy can stand next to its bank and the reset need not cross the row in
  // the cycle that feeds the bank's own flops.
  logic [BANKS-1:0] bank_reset_q;

  always_ff @(posedge clk) begin
    bank_reset_q <= {BANKS{core_reset_delay_q[0]}};
  end
  assign core_running = core_sync_reset_n && core_reset_delay_q[0] && core_reset_delay_q[1];

  spc_reset_sync u_axi_reset_sync (
    .clk           (aclk),
    .async_reset_n (aresetn),
    .sync_reset_n  (axi_reset_n)
  );

  // bank south edge signals, bank 0 in the low bits
  logic [BANKS-1:0]                   fill_valid;
  logic [BANKS-1:0]                   fill_ready;
  logic [WAVE_BITS-1:0]               fill_wave;
  logic [INDEX_BITS-1:0]              fill_index;
  logic [BANKS-1:0]                   stored_valid;
  logic [BANKS*WAVE_BITS-1:0]         stored_wave;
  logic [BANKS-1:0]                   filled_valid;
  logic [BANKS*WAVE_BITS-1:0]         filled_wave;
  logic [BANKS-1:0]                   bank_req_valid;
  logic [BANKS-1:0]                   bank_req_ready;
  logic [BANKS-1:0]                   bank_req_write;
  logic [BANKS*L1_BANK_ADDR_BITS-1:0] bank_req_address;
  logic [BANKS*L1_DATA_BITS-1:0]      bank_req_data;
  logic [BANKS-1:0]                   bank_rsp_valid;
  logic                               bank_rsp_write;
  logic [L1_DATA_BITS-1:0]            bank_rsp_data;
  logic                               store_enable;
  logic                               compress_enable;
  logic [BANKS-1:0]                   stored_pulse;
  logic [BANKS-1:0]                   overflow_pulse;
  logic [BANKS-1:0]                   filled_pulse;
  logic [BANKS-1:0]                   held_error;
  logic [BANKS-1:0]                   empty_error;
  logic [BANKS*11-1:0]                free_granules;

  // resume sequencer
  logic park_refused;
  logic resume_refused;
  logic unexpected_report;

  spc_sequencer u_sequencer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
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
    .stored_valid          (stored_valid),
    .stored_wave           (stored_wave),
    .filled_valid          (filled_valid),
    .filled_wave           (filled_wave),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_wave             (fill_wave),
    .fill_index            (fill_index),
    .park_refused          (park_refused),
    .resume_refused        (resume_refused),
    .unexpected_report     (unexpected_report)
  );

  // L1 arbiter
  logic [31:18] l1_base;

  spc_l1_arbiter u_l1_arbiter (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .l1_base          (l1_base),
    .bank_req_valid   (bank_req_valid),
    .bank_req_ready   (bank_req_ready),
    .bank_req_write   (bank_req_write),
    .bank_req_address (bank_req_address),
    .bank_req_data    (bank_req_data),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_write   (bank_rsp_write),
    .bank_rsp_data    (bank_rsp_data),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_write     (l1_req_write),
    .l1_req_addr      (l1_req_addr),
    .l1_req_data      (l1_req_data),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_ready     (l1_rsp_ready),
    .l1_rsp_write     (l1_rsp_write),
    .l1_rsp_data      (l1_rsp_data)
  );

  // AXI4-Lite slave and registers
  logic        write_request;
  logic [7:2]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        write_error;
  logic [7:2]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  spc_axi_slave u_axi_slave (
    .aclk          (aclk),
    .areset_n      (axi_reset_n),
    .core_running  (core_running),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[7:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[7:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  spc_registers u_registers (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_done        (write_done),
    .write_error       (write_error),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_error        (read_error),
    .stored_pulse      (stored_pulse),
    .overflow_pulse    (overflow_pulse),
    .filled_pulse      (filled_pulse),
    .held_error        (held_error),
    .empty_error       (empty_error),
    .free_granules     (free_granules),
    .park_refused      (park_refused),
    .resume_refused    (resume_refused),
    .unexpected_report (unexpected_report),
    .store_enable      (store_enable),
    .compress_enable   (compress_enable),
    .l1_base           (l1_base)
  );

  // Scan chains of the top's own logic are stitched after placement, so
  // their outputs are tied low here.
  assign scan_out[TOP_SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // bank 0
  spc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[0]),
    .rf_spill_valid      (rf_spill_valid[0]),
    .rf_spill_ready      (rf_spill_ready[0]),
    .rf_spill_wave       (rf_spill_wave[0*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[0*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[0*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[0]),
    .rf_fill_ready       (rf_fill_ready[0]),
    .rf_fill_wave        (rf_fill_wave[0*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[0*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[0*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[0]),
    .seq_fill_ready      (fill_ready[0]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[0]),
    .seq_stored_wave     (stored_wave[0*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[0]),
    .seq_filled_wave     (filled_wave[0*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[0]),
    .l1_req_ready        (bank_req_ready[0]),
    .l1_req_write        (bank_req_write[0]),
    .l1_req_addr         (bank_req_address[0*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[0*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[0]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[0]),
    .cfg_overflow_pulse  (overflow_pulse[0]),
    .cfg_filled_pulse    (filled_pulse[0]),
    .cfg_held_error      (held_error[0]),
    .cfg_empty_error     (empty_error[0]),
    .cfg_free_granules   (free_granules[0*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 1
  spc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[1]),
    .rf_spill_valid      (rf_spill_valid[1]),
    .rf_spill_ready      (rf_spill_ready[1]),
    .rf_spill_wave       (rf_spill_wave[1*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[1*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[1*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[1]),
    .rf_fill_ready       (rf_fill_ready[1]),
    .rf_fill_wave        (rf_fill_wave[1*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[1*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[1*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[1]),
    .seq_fill_ready      (fill_ready[1]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[1]),
    .seq_stored_wave     (stored_wave[1*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[1]),
    .seq_filled_wave     (filled_wave[1*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[1]),
    .l1_req_ready        (bank_req_ready[1]),
    .l1_req_write        (bank_req_write[1]),
    .l1_req_addr         (bank_req_address[1*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[1*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[1]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[1]),
    .cfg_overflow_pulse  (overflow_pulse[1]),
    .cfg_filled_pulse    (filled_pulse[1]),
    .cfg_held_error      (held_error[1]),
    .cfg_empty_error     (empty_error[1]),
    .cfg_free_granules   (free_granules[1*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 2
  spc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[2]),
    .rf_spill_valid      (rf_spill_valid[2]),
    .rf_spill_ready      (rf_spill_ready[2]),
    .rf_spill_wave       (rf_spill_wave[2*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[2*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[2*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[2]),
    .rf_fill_ready       (rf_fill_ready[2]),
    .rf_fill_wave        (rf_fill_wave[2*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[2*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[2*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[2]),
    .seq_fill_ready      (fill_ready[2]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[2]),
    .seq_stored_wave     (stored_wave[2*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[2]),
    .seq_filled_wave     (filled_wave[2*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[2]),
    .l1_req_ready        (bank_req_ready[2]),
    .l1_req_write        (bank_req_write[2]),
    .l1_req_addr         (bank_req_address[2*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[2*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[2]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[2]),
    .cfg_overflow_pulse  (overflow_pulse[2]),
    .cfg_filled_pulse    (filled_pulse[2]),
    .cfg_held_error      (held_error[2]),
    .cfg_empty_error     (empty_error[2]),
    .cfg_free_granules   (free_granules[2*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 3
  spc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[3]),
    .rf_spill_valid      (rf_spill_valid[3]),
    .rf_spill_ready      (rf_spill_ready[3]),
    .rf_spill_wave       (rf_spill_wave[3*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[3*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[3*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[3]),
    .rf_fill_ready       (rf_fill_ready[3]),
    .rf_fill_wave        (rf_fill_wave[3*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[3*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[3*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[3]),
    .seq_fill_ready      (fill_ready[3]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[3]),
    .seq_stored_wave     (stored_wave[3*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[3]),
    .seq_filled_wave     (filled_wave[3*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[3]),
    .l1_req_ready        (bank_req_ready[3]),
    .l1_req_write        (bank_req_write[3]),
    .l1_req_addr         (bank_req_address[3*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[3*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[3]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[3]),
    .cfg_overflow_pulse  (overflow_pulse[3]),
    .cfg_filled_pulse    (filled_pulse[3]),
    .cfg_held_error      (held_error[3]),
    .cfg_empty_error     (empty_error[3]),
    .cfg_free_granules   (free_granules[3*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 4
  spc_bank u_bank4 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[4]),
    .rf_spill_valid      (rf_spill_valid[4]),
    .rf_spill_ready      (rf_spill_ready[4]),
    .rf_spill_wave       (rf_spill_wave[4*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[4*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[4*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[4]),
    .rf_fill_ready       (rf_fill_ready[4]),
    .rf_fill_wave        (rf_fill_wave[4*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[4*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[4*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[4]),
    .seq_fill_ready      (fill_ready[4]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[4]),
    .seq_stored_wave     (stored_wave[4*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[4]),
    .seq_filled_wave     (filled_wave[4*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[4]),
    .l1_req_ready        (bank_req_ready[4]),
    .l1_req_write        (bank_req_write[4]),
    .l1_req_addr         (bank_req_address[4*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[4*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[4]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[4]),
    .cfg_overflow_pulse  (overflow_pulse[4]),
    .cfg_filled_pulse    (filled_pulse[4]),
    .cfg_held_error      (held_error[4]),
    .cfg_empty_error     (empty_error[4]),
    .cfg_free_granules   (free_granules[4*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 5
  spc_bank u_bank5 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[5]),
    .rf_spill_valid      (rf_spill_valid[5]),
    .rf_spill_ready      (rf_spill_ready[5]),
    .rf_spill_wave       (rf_spill_wave[5*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[5*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[5*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[5]),
    .rf_fill_ready       (rf_fill_ready[5]),
    .rf_fill_wave        (rf_fill_wave[5*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[5*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[5*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[5]),
    .seq_fill_ready      (fill_ready[5]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[5]),
    .seq_stored_wave     (stored_wave[5*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[5]),
    .seq_filled_wave     (filled_wave[5*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[5]),
    .l1_req_ready        (bank_req_ready[5]),
    .l1_req_write        (bank_req_write[5]),
    .l1_req_addr         (bank_req_address[5*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[5*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[5]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[5]),
    .cfg_overflow_pulse  (overflow_pulse[5]),
    .cfg_filled_pulse    (filled_pulse[5]),
    .cfg_held_error      (held_error[5]),
    .cfg_empty_error     (empty_error[5]),
    .cfg_free_granules   (free_granules[5*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 6
  spc_bank u_bank6 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[6]),
    .rf_spill_valid      (rf_spill_valid[6]),
    .rf_spill_ready      (rf_spill_ready[6]),
    .rf_spill_wave       (rf_spill_wave[6*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[6*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[6*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[6]),
    .rf_fill_ready       (rf_fill_ready[6]),
    .rf_fill_wave        (rf_fill_wave[6*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[6*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[6*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[6]),
    .seq_fill_ready      (fill_ready[6]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[6]),
    .seq_stored_wave     (stored_wave[6*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[6]),
    .seq_filled_wave     (filled_wave[6*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[6]),
    .l1_req_ready        (bank_req_ready[6]),
    .l1_req_write        (bank_req_write[6]),
    .l1_req_addr         (bank_req_address[6*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[6*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[6]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[6]),
    .cfg_overflow_pulse  (overflow_pulse[6]),
    .cfg_filled_pulse    (filled_pulse[6]),
    .cfg_held_error      (held_error[6]),
    .cfg_empty_error     (empty_error[6]),
    .cfg_free_granules   (free_granules[6*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // bank 7
  spc_bank u_bank7 (
    .clk                 (clk),
    .rst_n               (bank_reset_q[7]),
    .rf_spill_valid      (rf_spill_valid[7]),
    .rf_spill_ready      (rf_spill_ready[7]),
    .rf_spill_wave       (rf_spill_wave[7*WAVE_BITS +: WAVE_BITS]),
    .rf_spill_index      (rf_spill_index[7*INDEX_BITS +: INDEX_BITS]),
    .rf_spill_data       (rf_spill_data[7*REG_BITS +: REG_BITS]),
    .rf_fill_valid       (rf_fill_valid[7]),
    .rf_fill_ready       (rf_fill_ready[7]),
    .rf_fill_wave        (rf_fill_wave[7*WAVE_BITS +: WAVE_BITS]),
    .rf_fill_index       (rf_fill_index[7*INDEX_BITS +: INDEX_BITS]),
    .rf_fill_data        (rf_fill_data[7*REG_BITS +: REG_BITS]),
    .seq_fill_valid      (fill_valid[7]),
    .seq_fill_ready      (fill_ready[7]),
    .seq_fill_wave       (fill_wave),
    .seq_fill_index      (fill_index),
    .seq_stored_valid    (stored_valid[7]),
    .seq_stored_wave     (stored_wave[7*WAVE_BITS +: WAVE_BITS]),
    .seq_filled_valid    (filled_valid[7]),
    .seq_filled_wave     (filled_wave[7*WAVE_BITS +: WAVE_BITS]),
    .l1_req_valid        (bank_req_valid[7]),
    .l1_req_ready        (bank_req_ready[7]),
    .l1_req_write        (bank_req_write[7]),
    .l1_req_addr         (bank_req_address[7*L1_BANK_ADDR_BITS +: L1_BANK_ADDR_BITS]),
    .l1_req_data         (bank_req_data[7*L1_DATA_BITS +: L1_DATA_BITS]),
    .l1_rsp_valid        (bank_rsp_valid[7]),
    .l1_rsp_write        (bank_rsp_write),
    .l1_rsp_data         (bank_rsp_data),
    .cfg_store_enable    (store_enable),
    .cfg_compress_enable (compress_enable),
    .cfg_stored_pulse    (stored_pulse[7]),
    .cfg_overflow_pulse  (overflow_pulse[7]),
    .cfg_filled_pulse    (filled_pulse[7]),
    .cfg_held_error      (held_error[7]),
    .cfg_empty_error     (empty_error[7]),
    .cfg_free_granules   (free_granules[7*11 +: 11]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

endmodule
