// Clarkia-SPC top level
module spc_top
  import spc_pkg::*;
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

endmodule
