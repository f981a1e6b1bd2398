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

  logic reset;
  logic port_reset;

  logic issue_spill;
  logic issue_fill;
  logic issue_held;
  logic issue_l1;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [REG_BITS-1:0] issue_data;
  logic reserve_slot;
  logic reserve_pair;

  logic check_valid;
  logic check_spill;
  logic check_held;
  logic check_l1;
  logic [ENTRY_BITS-1:0] check_entry;

  logic pack_valid;
  logic pack_spill;
  logic pack_held;
  logic pack_l1;
  logic pack_empty;
  logic pack_store;
  logic [ENTRY_BITS-1:0] pack_entry;
  form_t pack_form;
  logic pack_one;
  logic pack_two;
  logic pack_four;
  logic [LANE_BITS-1:0] pack_base;
  logic [REG_BITS-1:0] pack_raw;
  logic [COLUMNS*GRANULE_BITS-1:0] pack_columns;
  logic pack_found;
  logic [ROW_BITS-1:0] pack_row;
  logic [1:0] pack_column;
  logic pack_stored;
  logic pack_overflow;
  header_t read_header;
  header_t spill_header;

  logic access_clk;
  logic access_write;
  logic access_read;
  logic access_empty;
  logic [COLUMNS-1:0] access_columns;
  logic [ROW_BITS-1:0] access_row;
  logic [ENTRY_BITS-1:0] access_entry;
  header_t access_header;
  logic [COLUMNS*GRANULE_BITS-1:0] access_data;
  logic [COLUMNS*GRANULE_BITS-1:0] read_columns;
  logic onchip_report;
  logic overflow_report;

  logic slot_free;
  logic slot_free_next;
  logic pair_free;
  logic return_valid;
  logic [ENTRY_BITS-1:0] return_entry;
  logic [REG_BITS-1:0] return_data;
  logic return_taken;
  logic l1_stored_valid;
  logic [WAVE_BITS-1:0] l1_stored_wave;
  logic request_valid;
  logic stored_valid;
  logic fill_out_valid;
  logic [ENTRY_BITS-1:0] fill_out_entry;
  logic left_valid;
  logic held_error;
  logic empty_error;

  // register the reset once more before it fans out, with a copy of its own for the port handshakes
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    port_reset <= ~rst_n;
  end

  // ports and issue
  spc_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .spill_valid     (rf_spill_valid),
    .spill_ready     (rf_spill_ready),
    .spill_entry     ({rf_spill_wave, rf_spill_index}),
    .spill_data      (rf_spill_data),
    .fill_valid      (seq_fill_valid),
    .fill_ready      (seq_fill_ready),
    .fill_entry      ({seq_fill_wave, seq_fill_index}),
    .slot_free       (slot_free),
    .slot_free_next  (slot_free_next),
    .pair_free       (pair_free),
    .return_taken    (return_taken),
    .check_spill     (check_valid & check_spill),
    .check_entry     (check_entry),
    .pack_spill      (pack_valid & pack_spill),
    .pack_entry      (pack_entry),
    .settle_overflow (overflow_report),
    .settle_entry    (access_entry),
    .issue_spill     (issue_spill),
    .issue_fill      (issue_fill),
    .issue_held      (issue_held),
    .issue_l1        (issue_l1),
    .issue_entry     (issue_entry),
    .issue_data      (issue_data),
    .reserve_slot    (reserve_slot),
    .reserve_pair    (reserve_pair),
    .held_error      (held_error),
    .empty_error     (empty_error)
  );

  // check the fits and read the header at P2
  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else
      check_valid <= issue_spill | issue_fill;
  end

  always_ff @(posedge clk) begin
    check_spill <= ~issue_fill;
    check_held <= issue_held;
    check_l1 <= issue_l1;
    check_entry <= issue_entry;
  end

  spc_compress u_compress (
    .clk             (clk),
    .scan_en         (scan_en),
    .issue_load      (issue_spill),
    .issue_data      (issue_data),
    .check_load      (check_valid & check_spill),
    .compress_enable (cfg_compress_enable),
    .pack_form       (pack_form),
    .pack_one        (pack_one),
    .pack_two        (pack_two),
    .pack_four       (pack_four),
    .pack_base       (pack_base),
    .pack_raw        (pack_raw),
    .pack_columns    (pack_columns)
  );

  spc_header u_header (
    .clk          (clk),
    .reset        (reset),
    .read_valid   (check_valid & ~check_spill & check_held),
    .read_entry   (check_entry),
    .read_header  (read_header),
    .write_valid  (access_write),
    .write_entry  (access_entry),
    .write_header (access_header)
  );

  // search and free slots and decide overflow at P3
  always_ff @(posedge clk) begin
    if (reset)
      pack_valid <= 1'b0;
    else
      pack_valid <= check_valid;
  end

  always_ff @(posedge clk) begin
    pack_spill <= check_spill;
    pack_held <= ~check_spill & check_held;
    pack_l1 <= ~check_spill & check_l1;
    pack_empty <= ~check_spill & ~check_held & ~check_l1;
    pack_store <= cfg_store_enable;
    pack_entry <= check_entry;
  end

  spc_alloc u_alloc (
    .clk           (clk),
    .reset         (reset),
    .alloc_valid   (pack_valid & pack_spill & pack_store),
    .alloc_one     (pack_one),
    .alloc_two     (pack_two),
    .alloc_four    (pack_four),
    .alloc_found   (pack_found),
    .alloc_row     (pack_row),
    .alloc_column  (pack_column),
    .free_valid    (pack_valid & pack_held),
    .free_form     (read_header.form),
    .free_row      (read_header.row),
    .free_column   (read_header.column),
    .free_granules (cfg_free_granules)
  );

  assign pack_stored = pack_store & (pack_form == FORM_UNIFORM | pack_found);
  assign pack_overflow = ~pack_stored;

  // build the header that the spill writes
  always_comb begin
    spill_header = '0;
    spill_header.base = pack_base;
    if (pack_stored) begin
      spill_header.form = pack_form;
      spill_header.row = pack_row;
      spill_header.column = pack_column;
    end else begin
      spill_header.form = FORM_RAW;
      spill_header.overflow = 1'b1;
    end
  end

  // access the data SRAMs and write the header at P4
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_read <= 1'b0;
      onchip_report <= 1'b0;
      overflow_report <= 1'b0;
    end else begin
      access_write <= pack_valid & pack_spill;
      access_read <= pack_valid & (pack_held | pack_empty);
      onchip_report <= pack_valid & pack_spill & pack_stored;
      overflow_report <= pack_valid & pack_spill & pack_overflow;
    end
  end

  always_ff @(posedge clk) begin
    access_empty <= pack_empty;
    access_entry <= pack_entry;
    if (pack_spill) begin
      access_header <= spill_header;
      access_columns <= pack_stored ? slot_columns(pack_form, pack_column) : '0;
      access_row <= pack_row;
    end else begin
      access_header <= read_header;
      access_columns <= pack_held ? slot_columns(read_header.form, read_header.column) : '0;
      access_row <= read_header.row;
    end
  end

  spc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (pack_valid & pack_spill & pack_stored),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data <= pack_columns;
  end

  spc_data u_data (
    .clk           (clk),
    .column_enable (access_columns & {COLUMNS{access_write | access_read}}),
    .write         (access_write),
    .row           (access_row),
    .write_columns (access_data),
    .read_columns  (read_columns)
  );

  // expand the slot onto the fill link at P5 and P6
  spc_fill u_fill (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (access_read),
    .read_empty     (access_empty),
    .read_form      (access_header.form),
    .read_column    (access_header.column),
    .read_base      (access_header.base),
    .read_entry     (access_entry),
    .read_columns   (read_columns),
    .reserve        (reserve_slot),
    .slot_free      (slot_free),
    .slot_free_next (slot_free_next),
    .return_valid   (return_valid),
    .return_entry   (return_entry),
    .return_data    (return_data),
    .return_taken   (return_taken),
    .out_valid      (fill_out_valid),
    .out_ready      (rf_fill_ready),
    .out_entry      (fill_out_entry),
    .out_data       (rf_fill_data),
    .left_valid     (left_valid),
    .left_wave      (seq_filled_wave)
  );

  assign rf_fill_valid = fill_out_valid & ~port_reset;
  assign rf_fill_wave = fill_out_entry[ENTRY_BITS-1 -: WAVE_BITS];
  assign rf_fill_index = fill_out_entry[INDEX_BITS-1:0];
  assign seq_filled_valid = left_valid & ~port_reset;

  // L1 requests, responses and return buffer
  spc_l1_queue u_l1_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (reserve_pair),
    .release_pair   (pack_valid & pack_spill & pack_stored),
    .pair_free      (pair_free),
    .push           (pack_valid & (pack_l1 | (pack_spill & pack_overflow))),
    .push_write     (pack_spill),
    .push_entry     (pack_entry),
    .push_data      (pack_raw),
    .req_valid      (request_valid),
    .req_ready      (l1_req_ready),
    .req_write      (l1_req_write),
    .req_addr       (l1_req_addr),
    .req_data       (l1_req_data),
    .rsp_valid      (l1_rsp_valid),
    .rsp_write      (l1_rsp_write),
    .rsp_data       (l1_rsp_data),
    .stored_valid   (l1_stored_valid),
    .stored_wave    (l1_stored_wave),
    .return_valid   (return_valid),
    .return_entry   (return_entry),
    .return_data    (return_data),
    .return_taken   (return_taken)
  );

  assign l1_req_valid = request_valid & ~port_reset;

  // reports and status
  spc_report u_report (
    .clk            (clk),
    .reset          (reset),
    .onchip_valid   (pack_valid & pack_spill & pack_stored),
    .onchip_wave    (pack_entry[ENTRY_BITS-1 -: WAVE_BITS]),
    .overflow_valid (l1_stored_valid),
    .overflow_wave  (l1_stored_wave),
    .stored_valid   (stored_valid),
    .stored_wave    (seq_stored_wave)
  );

  assign seq_stored_valid = stored_valid & ~port_reset;
  assign cfg_stored_pulse = onchip_report;
  assign cfg_overflow_pulse = overflow_report;
  assign cfg_filled_pulse = left_valid;
  assign cfg_held_error = held_error;
  assign cfg_empty_error = empty_error;

  // tie off the scan outputs, whose chains are stitched after placement
  assign scan_out = '0;

  function automatic logic [COLUMNS-1:0] slot_columns(form_t form, logic [1:0] column);
    case (form)
      FORM_DELTA8: slot_columns = 4'b0001 << column;
      FORM_DELTA16: slot_columns = 4'b0011 << column;
      FORM_RAW: slot_columns = 4'b1111;
      default: slot_columns = 4'b0000;
    endcase
  endfunction

endmodule
