// Event counter
module spc_event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  logic [7:0]  low_q;
  logic [23:0] high_q;
  logic [23:0] high_next_q;
  logic [8:0]  low_sum;

  assign low_sum = {1'b0, low_q} + 9'(increment);

  // The upper bits step to a register that already holds their next value,
  // so the carry out of the low byte only has to select it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_q <= '0;
      high_q <= '0;
      high_next_q <= 24'd1;
    end else if (clear) begin
      low_q <= 8'(increment);
      high_q <= '0;
      high_next_q <= 24'd1;
    end else begin
      low_q <= low_sum[7:0];
      if (low_sum[8]) begin
        high_q <= high_next_q;
        high_next_q <= high_next_q + 1'b1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
