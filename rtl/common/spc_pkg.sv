// Clarkia-SPC shared definitions
package spc_pkg;

  // register and bank geometry
  localparam int LANES = 16;
  localparam int LANE_BITS = 32;
  localparam int REG_BITS = LANES * LANE_BITS;
  localparam int WAVE_BITS = 6;
  localparam int INDEX_BITS = 3;
  localparam int ENTRY_BITS = WAVE_BITS + INDEX_BITS;
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int BANKS = 8;

  // granule store
  localparam int GRANULE_ROWS = 256;
  localparam int ROW_BITS = $clog2(GRANULE_ROWS);
  localparam int COLUMNS = 4;
  localparam int GRANULE_BITS = 128;
  localparam int FREE_COUNT_BITS = 11;

  // L1 link
  localparam int L1_DATA_BITS = 256;
  localparam int L1_ADDR_BITS = 32;
  localparam int L1_BANK_ADDR_BITS = ENTRY_BITS + 1;

  // scan
  localparam int BANK_SCAN_CHAINS = 16;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_ACLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_ACLK_SCAN_CHAINS;

  // compressed forms
  typedef enum logic [1:0] {
    FORM_UNIFORM = 2'd0,
    FORM_DELTA8  = 2'd1,
    FORM_DELTA16 = 2'd2,
    FORM_RAW     = 2'd3
  } form_t;

  // header word, 64 bits in the header SRAM
  typedef struct packed {
    logic [18:0]          unused;
    logic                 overflow;
    logic [1:0]           column;
    logic [ROW_BITS-1:0]  row;
    form_t                form;
    logic [LANE_BITS-1:0] base;
  } header_t;

endpackage
