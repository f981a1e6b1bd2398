// Granule slot allocator
module spc_alloc
  import spc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      alloc_valid,
  input  logic                      alloc_one,
  input  logic                      alloc_two,
  input  logic                      alloc_four,
  output logic                      alloc_found,
  output logic [ROW_BITS-1:0]       alloc_row,
  output logic [1:0]                alloc_column,

  input  logic                      free_valid,
  input  form_t                     free_form,
  input  logic [ROW_BITS-1:0]       free_row,
  input  logic [1:0]                free_column,

  output logic [FREE_COUNT_BITS-1:0] free_granules
);

  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = GRANULE_ROWS / GROUP_ROWS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LOCAL_BITS = $clog2(GROUP_ROWS);

  logic [COLUMNS-1:0] used [GRANULE_ROWS];

  logic [GRANULE_ROWS-1:0] candidate;
  logic [1:0] row_column [GRANULE_ROWS];
  logic [COLUMNS-1:0] row_take [GRANULE_ROWS];

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [GRANULE_ROWS-1:0] first;
  logic [LOCAL_BITS-1:0] group_local [GROUPS];
  logic [1:0] group_column [GROUPS];

  logic [COLUMNS-1:0] free_mask;
  logic [2:0] alloc_size;
  logic [2:0] free_size;
  logic [2:0] alloc_size_q;
  logic [2:0] free_size_q;

  // fit of every row, with its column and granule mask
  for (genvar r = 0; r < GRANULE_ROWS; r++) begin : g_row
    logic [COLUMNS-1:0] open;
    logic one_fits;
    logic two_fits;
    logic four_fits;
    logic [COLUMNS-1:0] one_take;
    logic [COLUMNS-1:0] two_take;

    assign open = ~used[r];
    assign one_fits = |open;
    assign two_fits = (open[0] & open[1]) | (open[2] & open[3]);
    assign four_fits = &open;
    assign candidate[r] = (alloc_one & one_fits) | (alloc_two & two_fits) | (alloc_four & four_fits);

    // lowest free column or pair
    assign one_take[0] = open[0];
    assign one_take[1] = open[1] & ~open[0];
    assign one_take[2] = open[2] & ~open[1] & ~open[0];
    assign one_take[3] = open[3] & ~open[2] & ~open[1] & ~open[0];
    assign two_take = (open[0] & open[1]) ? 4'b0011 : 4'b1100;

    always_comb begin
      row_take[r] = 4'b1111;
      row_column[r] = 2'd0;
      if (alloc_one) begin
        row_take[r] = one_take;
        row_column[r] = {one_take[3] | one_take[2], one_take[3] | one_take[1]};
      end else if (alloc_two) begin
        row_take[r] = two_take;
        row_column[r] = {two_take[2], 1'b0};
      end
    end
  end

  // find the first candidate in each group of rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_ROWS-1:0] local_candidate;
    logic [GROUP_ROWS-1:0] local_first;

    assign local_candidate = candidate[g*GROUP_ROWS +: GROUP_ROWS];
    assign group_any[g] = |local_candidate;

    for (genvar l = 0; l < GROUP_ROWS; l++) begin : g_local
      if (l == 0) begin : g_lowest
        assign local_first[l] = local_candidate[l];
      end else begin : g_upper
        assign local_first[l] = local_candidate[l] & ~|local_candidate[l-1:0];
      end
    end

    always_comb begin
      group_local[g] = '0;
      group_column[g] = '0;
      for (int l = 0; l < GROUP_ROWS; l++) begin
        if (local_first[l]) begin
          group_local[g] = group_local[g] | LOCAL_BITS'(l);
          group_column[g] = group_column[g] | row_column[g*GROUP_ROWS+l];
        end
      end
    end

    // keep the first group that has a candidate
    if (g == 0) begin : g_lowest
      assign group_first[g] = group_any[g];
    end else begin : g_upper
      assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
    end

    assign first[g*GROUP_ROWS +: GROUP_ROWS] = local_first & {GROUP_ROWS{group_first[g]}};
  end

  // encode the chosen row and column
  assign alloc_found = |group_any;

  always_comb begin
    logic [GROUP_BITS-1:0] group_index;
    logic [LOCAL_BITS-1:0] local_index;
    group_index = '0;
    local_index = '0;
    alloc_column = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_index = group_index | GROUP_BITS'(g);
        local_index = local_index | group_local[g];
        alloc_column = alloc_column | group_column[g];
      end
    end
    alloc_row = {group_index, local_index};
  end

  // granules given back by a fill
  always_comb begin
    case (free_form)
      FORM_DELTA8: free_mask = 4'b0001 << free_column;
      FORM_DELTA16: free_mask = 4'b0011 << free_column;
      FORM_RAW: free_mask = 4'b1111;
      default: free_mask = 4'b0000;
    endcase
  end

  // update the bitmap with both the allocation and the free
  for (genvar r = 0; r < GRANULE_ROWS; r++) begin : g_update
    logic [COLUMNS-1:0] taken;
    logic [COLUMNS-1:0] released;

    assign taken = row_take[r] & {COLUMNS{alloc_valid & first[r]}};
    assign released = free_mask & {COLUMNS{free_valid && free_row == ROW_BITS'(r)}};

    always_ff @(posedge clk) begin
      if (reset)
        used[r] <= '0;
      else
        used[r] <= (used[r] | taken) & ~released;
    end
  end

  // count the free granules
  always_comb begin
    alloc_size = 3'd0;
    if (alloc_valid & alloc_found) begin
      if (alloc_one)
        alloc_size = 3'd1;
      else if (alloc_two)
        alloc_size = 3'd2;
      else if (alloc_four)
        alloc_size = 3'd4;
    end
  end

  always_comb begin
    free_size = 3'd0;
    if (free_valid) begin
      case (free_form)
        FORM_DELTA8: free_size = 3'd1;
        FORM_DELTA16: free_size = 3'd2;
        FORM_RAW: free_size = 3'd4;
        default: free_size = 3'd0;
      endcase
    end
  end

  // apply the sizes one cycle later to keep the adder off the search path
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_size_q <= '0;
      free_size_q <= '0;
      free_granules <= FREE_COUNT_BITS'(GRANULE_ROWS * COLUMNS);
    end else begin
      alloc_size_q <= alloc_size;
      free_size_q <= free_size;
      free_granules <= free_granules - FREE_COUNT_BITS'(alloc_size_q) + FREE_COUNT_BITS'(free_size_q);
    end
  end

endmodule
