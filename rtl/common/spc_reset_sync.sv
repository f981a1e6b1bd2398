// Reset synchronizer
module spc_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  // Both edges of the pin pass through two plain flops, so assertion is as
  // synchronous as release; the scan flow leaves these two flops out.
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_reset_n};
  end

  assign sync_reset_n = sync_stage[1];

endmodule
