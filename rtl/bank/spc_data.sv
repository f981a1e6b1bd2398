// Data store
module spc_data
  import spc_pkg::*;
(
  input  logic                              clk,

  input  logic [COLUMNS-1:0]                column_enable,
  input  logic                              write,
  input  logic [ROW_BITS-1:0]               row,
  input  logic [COLUMNS*GRANULE_BITS-1:0]   write_columns,
  output logic [COLUMNS*GRANULE_BITS-1:0]   read_columns
);

  logic [7:0] address;

  // widen the row to the macro address
  assign address = 8'(row);

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spc_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (column_enable[c]),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_columns[c*GRANULE_BITS +: GRANULE_BITS]),
      .rd_out  (read_columns[c*GRANULE_BITS +: GRANULE_BITS])
    );
  end

endmodule
