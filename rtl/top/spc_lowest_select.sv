// Lowest request select
module spc_lowest_select #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         request,
  output logic [WIDTH-1:0]         select,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP);

  logic [GROUPS-1:0]      group_request;
  logic [GROUPS-1:0]      group_select;
  logic [GROUP-1:0]       member_request [GROUPS];
  logic [GROUP-1:0]       member_select [GROUPS];
  logic [MEMBER_BITS-1:0] member_index [GROUPS];
  logic [GROUP_BITS-1:0]  group_index;
  logic [MEMBER_BITS-1:0] selected_member_index;

  // Two short searches, one over the groups and one inside each, are
  // shallower than one carry chain across the whole width.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      member_request[g] = request[g*GROUP +: GROUP];
      group_request[g] = |member_request[g];
      member_select[g] = member_request[g] & (~member_request[g] + 1'b1);
    end
  end

  assign group_select = group_request & (~group_request + 1'b1);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      select[g*GROUP +: GROUP] = group_select[g] ? member_select[g] : '0;
    end
  end

  // encode the winner
  always_comb begin
    group_index = '0;
    selected_member_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      member_index[g] = '0;
      for (int m = 0; m < GROUP; m++) begin
        if (member_select[g][m]) begin
          member_index[g] = member_index[g] | MEMBER_BITS'(m);
        end
      end
      if (group_select[g]) begin
        group_index = group_index | GROUP_BITS'(g);
        selected_member_index = selected_member_index | member_index[g];
      end
    end
  end

  assign index = {group_index, selected_member_index};

endmodule
