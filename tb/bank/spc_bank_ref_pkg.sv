// Bank reference models
package spc_bank_ref_pkg;
  import spc_pkg::*;

  // choose the smallest fitting form
  function automatic form_t reference_form(logic [REG_BITS-1:0] register, bit compress);
    logic [LANE_BITS-1:0] base;
    logic [LANE_BITS-1:0] delta;
    bit uniform;
    bit fits8;
    bit fits16;

    base = register[LANE_BITS-1:0];
    uniform = 1'b1;
    fits8 = 1'b1;
    fits16 = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      delta = register[LANE_BITS*lane +: LANE_BITS] - base;
      if (delta != '0)
        uniform = 1'b0;
      if (|delta[31:7] && !(&delta[31:7]))
        fits8 = 1'b0;
      if (|delta[31:15] && !(&delta[31:15]))
        fits16 = 1'b0;
    end

    if (!compress)
      return FORM_RAW;
    if (uniform)
      return FORM_UNIFORM;
    if (fits8)
      return FORM_DELTA8;
    if (fits16)
      return FORM_DELTA16;
    return FORM_RAW;
  endfunction

  function automatic int form_granules(form_t form);
    case (form)
      FORM_UNIFORM: return 0;
      FORM_DELTA8:  return 1;
      FORM_DELTA16: return 2;
      default:      return 4;
    endcase
  endfunction

  // Granule bitmap with the allocator's search order
  class slot_allocator;
    bit [COLUMNS-1:0] used [GRANULE_ROWS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int row = 0; row < GRANULE_ROWS; row++)
        used[row] = '0;
    endfunction

    // search the lowest row, then the lowest column or pair
    function bit find(int granules, output int row, output int column);
      row = 0;
      column = 0;
      for (int r = 0; r < GRANULE_ROWS; r++) begin
        if (granules == 1) begin
          for (int c = 0; c < COLUMNS; c++) begin
            if (!used[r][c]) begin
              row = r;
              column = c;
              return 1'b1;
            end
          end
        end else if (granules == 2) begin
          if (used[r][1:0] == 2'b00) begin
            row = r;
            column = 0;
            return 1'b1;
          end
          if (used[r][3:2] == 2'b00) begin
            row = r;
            column = 2;
            return 1'b1;
          end
        end else if (used[r] == '0) begin
          row = r;
          column = 0;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void mark(int row, int column, int granules, bit value);
      for (int k = 0; k < granules; k++)
        used[row][column + k] = value;
    endfunction

    function int free_count();
      int count;
      count = 0;
      for (int r = 0; r < GRANULE_ROWS; r++)
        for (int c = 0; c < COLUMNS; c++)
          if (!used[r][c])
            count++;
      return count;
    endfunction
  endclass

endpackage
