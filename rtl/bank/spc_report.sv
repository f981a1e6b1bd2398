// Stored-register reports
module spc_report
  import spc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  onchip_valid,
  input  logic [WAVE_BITS-1:0]  onchip_wave,
  input  logic                  overflow_valid,
  input  logic [WAVE_BITS-1:0]  overflow_wave,

  output logic                  stored_valid,
  output logic [WAVE_BITS-1:0]  stored_wave
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WAVE_BITS-1:0] waiting [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;
  logic pop;
  logic push;

  // send an on-chip report in its own cycle, then queued ones oldest first
  assign pop = !onchip_valid && count != '0;
  assign push = overflow_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      stored_valid <= onchip_valid | (count != '0);
      if (pop)
        head <= head + 1'b1;
      if (push)
        tail <= tail + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (onchip_valid)
      stored_wave <= onchip_wave;
    else
      stored_wave <= waiting[head];
    if (push)
      waiting[tail] <= overflow_wave;
  end

  // check that the queue never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == (POINTER_BITS+1)'(DEPTH)))
        else $error("stored report queue overflow");
    end
  end

endmodule
