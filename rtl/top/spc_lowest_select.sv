// Lowest request select
module spc_lowest_select #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] select
);

  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_request;
  logic [GROUPS-1:0] group_select;
  logic [GROUP-1:0]  member_request [GROUPS];
  logic [GROUP-1:0]  member_select [GROUPS];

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

endmodule
