// Bank partition
module spc_bank
  import spc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // register file spill link, north edge
  input  logic                         rf_spill_valid,
  output logic                         rf_spill_ready,
  input  logic [WAVE_BITS-1:0]         rf_spill_wave,
  input  logic [INDEX_BITS-1:0]        rf_spill_index,
  input  logic [REG_BITS-1:0]          rf_spill_data,

  // register file fill link, north edge
  output logic                         rf_fill_valid,
  input  logic                         rf_fill_ready,
  output logic [WAVE_BITS-1:0]         rf_fill_wave,
  output logic [INDEX_BITS-1:0]        rf_fill_index,
  output logic [REG_BITS-1:0]          rf_fill_data,

  // fill requests and register reports, south edge
  input  logic                         seq_fill_valid,
  output logic                         seq_fill_ready,
  input  logic [WAVE_BITS-1:0]         seq_fill_wave,
  input  logic [INDEX_BITS-1:0]        seq_fill_index,
  output logic                         seq_stored_valid,
  output logic [WAVE_BITS-1:0]         seq_stored_wave,
  output logic                         seq_filled_valid,
  output logic [WAVE_BITS-1:0]         seq_filled_wave,

  // L1 request and response, south edge
  output logic                         l1_req_valid,
  input  logic                         l1_req_ready,
  output logic                         l1_req_write,
  output logic [L1_BANK_ADDR_BITS-1:0] l1_req_addr,
  output logic [L1_DATA_BITS-1:0]      l1_req_data,
  input  logic                         l1_rsp_valid,
  input  logic                         l1_rsp_write,
  input  logic [L1_DATA_BITS-1:0]      l1_rsp_data,

  // configuration and status, south edge
  input  logic                         cfg_store_enable,
  input  logic                         cfg_compress_enable,
  output logic                         cfg_stored_pulse,
  output logic                         cfg_overflow_pulse,
  output logic                         cfg_filled_pulse,
  output logic                         cfg_held_error,
  output logic                         cfg_empty_error,
  output logic [10:0]                  cfg_free_granules,

  // scan, south edge
  input  logic                         scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out
);

endmodule
