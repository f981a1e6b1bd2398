// Resume queue and fill request broadcast
module spc_resume_broadcast
  import spc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // accepted resumes
  input  logic                  push,
  input  logic [WAVE_BITS-1:0]  push_wave,
  input  logic [1:0]            pending,
  output logic                  room,

  // fill requests to the banks
  output logic [BANKS-1:0]      fill_valid,
  input  logic [BANKS-1:0]      fill_ready,
  output logic [WAVE_BITS-1:0]  fill_wave,
  output logic [INDEX_BITS-1:0] fill_index
);

  localparam int DEPTH = 4;

  logic [WAVE_BITS-1:0] queue_q [DEPTH];
  logic [2:0]           write_pointer_q;
  logic [2:0]           read_pointer_q;
  logic [2:0]           count;
  logic                 pop;
  logic                 next_valid_q;
  logic [WAVE_BITS-1:0] next_wave_q;
  logic                 active_q;
  logic                 all_taken;
  logic                 last_index;
  logic                 start;

  // A resume is pushed two cycles after it transfers. The room flag counts
  // the transferred resumes not yet pushed and ignores the pop, so one taken
  // in the next cycle always finds a free entry.
  assign count = write_pointer_q - read_pointer_q;
  assign room = count + 3'(pending) <= 3'(DEPTH - 1);

  // a request is done once every bank has taken it
  assign all_taken = &(~fill_valid | fill_ready);
  assign last_index = fill_index == INDEX_BITS'(7);

  // The next wave waits in a register of its own, so the readies of the banks
  // only reach the broadcast registers and not the queue.
  assign pop = !next_valid_q && count != 3'd0;
  assign start = next_valid_q && (!active_q || (all_taken && last_index));

  // queue of waves waiting for their broadcast
  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q[1:0]] <= push_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      next_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      next_valid_q <= pop || (next_valid_q && !start);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_wave_q <= queue_q[read_pointer_q[1:0]];
    end
  end

  // broadcast of index 0 to 7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      fill_valid <= '0;
      fill_index <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      fill_valid <= '1;
      fill_index <= '0;
    end else if (active_q && all_taken && last_index) begin
      active_q <= 1'b0;
      fill_valid <= '0;
    end else if (active_q && all_taken) begin
      fill_valid <= '1;
      fill_index <= fill_index + 1'b1;
    end else begin
      fill_valid <= fill_valid & ~fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_wave <= next_wave_q;
    end
  end

endmodule
