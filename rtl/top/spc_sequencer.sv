// Resume sequencer
module spc_sequencer
  import spc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // scheduler link
  input  logic                       sch_park_valid,
  output logic                       sch_park_ready,
  input  logic [WAVE_BITS-1:0]       sch_park_wave,
  input  logic                       sch_resume_valid,
  output logic                       sch_resume_ready,
  input  logic [WAVE_BITS-1:0]       sch_resume_wave,
  output logic                       sch_park_done_valid,
  output logic [WAVE_BITS-1:0]       sch_park_done_wave,
  output logic                       sch_resume_done_valid,
  output logic [WAVE_BITS-1:0]       sch_resume_done_wave,
  output logic                       sch_error_valid,
  output logic                       sch_error_resume,
  output logic [WAVE_BITS-1:0]       sch_error_wave,

  // reports of the banks
  input  logic [BANKS-1:0]           stored_valid,
  input  logic [BANKS*WAVE_BITS-1:0] stored_wave,
  input  logic [BANKS-1:0]           filled_valid,
  input  logic [BANKS*WAVE_BITS-1:0] filled_wave,

  // fill request broadcast
  output logic [BANKS-1:0]           fill_valid,
  input  logic [BANKS-1:0]           fill_ready,
  output logic [WAVE_BITS-1:0]       fill_wave,
  output logic [INDEX_BITS-1:0]      fill_index,

  // error flags
  output logic                       park_refused,
  output logic                       resume_refused,
  output logic                       unexpected_report
);

  localparam int WAVES = 1 << WAVE_BITS;
  localparam int COUNT_BITS = 7;

  // one-hot wave states
  logic [WAVES-1:0]      idle_q;
  logic [WAVES-1:0]      parking_q;
  logic [WAVES-1:0]      parked_q;
  logic [WAVES-1:0]      resuming_q;
  logic [COUNT_BITS-1:0] count_q [WAVES];

  // scheduler requests
  logic                 park_fire;
  logic                 resume_fire;
  logic                 park_fire_q;
  logic                 resume_fire_q;
  logic                 park_wait_q;
  logic                 resume_wait_q;
  logic [WAVE_BITS-1:0] park_wave_q;
  logic [WAVE_BITS-1:0] resume_wave_q;
  logic [WAVES-1:0]     park_select_q;
  logic [WAVES-1:0]     resume_select_q;
  logic                 queue_room;

  assign park_fire = sch_park_valid && sch_park_ready;
  assign resume_fire = sch_resume_valid && sch_resume_ready;

  // Requests are registered as they transfer, their waves also one-hot, and
  // decided in the next cycle, so no port input reaches the wave states.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_fire_q <= 1'b0;
      resume_fire_q <= 1'b0;
      park_wait_q <= 1'b0;
      resume_wait_q <= 1'b0;
    end else begin
      park_fire_q <= park_fire;
      resume_fire_q <= resume_fire;
      park_wait_q <= sch_park_valid && !park_fire;
      resume_wait_q <= sch_resume_valid && !resume_fire;
    end
  end

  always_ff @(posedge clk) begin
    park_wave_q <= sch_park_wave;
    resume_wave_q <= sch_resume_wave;
    park_select_q <= WAVES'(1) << sch_park_wave;
    resume_select_q <= WAVES'(1) << sch_resume_wave;
  end

  // decide on the states, a park and a resume of one cycle alike
  logic [WAVES-1:0] park_accept_wave;
  logic [WAVES-1:0] resume_accept_wave;
  logic             park_accept;
  logic             resume_accept;
  logic             park_error;
  logic             resume_error;

  assign park_accept_wave = park_fire_q ? park_select_q & idle_q : '0;
  assign resume_accept_wave = resume_fire_q ? resume_select_q & parked_q : '0;
  assign park_accept = |park_accept_wave;
  assign resume_accept = |resume_accept_wave;
  assign park_error = park_fire_q && |(park_select_q & (parking_q | parked_q));
  assign resume_error = resume_fire_q && |(resume_select_q & (idle_q | resuming_q));

  // Each ready is a register. A request that has waited two cycles gets a
  // ready for its own wave, any other only when no wave can be in the state
  // that makes it wait by the time it is decided. Transfers on both links in
  // one cycle pause both for a cycle, which leaves room for a second error.
  logic park_ready_q;
  logic resume_ready_q;
  logic park_ready_next;
  logic resume_ready_next;
  logic resume_pending;
  logic park_pending;

  assign resume_pending = resume_accept || resume_fire;
  assign park_pending = park_accept || park_fire;

  always_comb begin
    if (sch_park_valid && !park_fire && park_wait_q) begin
      park_ready_next = !(|(park_select_q & resuming_q))
                        && !(|(park_select_q & resume_accept_wave))
                        && !(resume_fire && sch_resume_wave == park_wave_q);
    end else begin
      park_ready_next = !(|resuming_q) && !resume_pending;
    end
    if (sch_resume_valid && !resume_fire && resume_wait_q) begin
      resume_ready_next = !(|(resume_select_q & parking_q))
                          && !(|(resume_select_q & park_accept_wave))
                          && !(park_fire && sch_park_wave == resume_wave_q);
    end else begin
      resume_ready_next = !(|parking_q) && !park_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_ready_q <= 1'b0;
      resume_ready_q <= 1'b0;
    end else begin
      park_ready_q <= park_ready_next && !(park_fire && resume_fire);
      resume_ready_q <= resume_ready_next && queue_room && !(park_fire && resume_fire);
    end
  end

  // Readies and valids also fall in the first cycle of a reset, before the
  // registers behind them are cleared.
  assign sch_park_ready = park_ready_q && reset_n;
  assign sch_resume_ready = resume_ready_q && reset_n;

  // Register the reports with their waves split into two one-hot groups,
  // which leaves a single AND of decode in front of the counters.
  logic [7:0] stored_high_q [BANKS];
  logic [7:0] stored_low_q [BANKS];
  logic [7:0] filled_high_q [BANKS];
  logic [7:0] filled_low_q [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        stored_high_q[b] <= '0;
        filled_high_q[b] <= '0;
      end else begin
        stored_high_q[b] <= stored_valid[b] ? 8'b1 << stored_wave[b*WAVE_BITS + 3 +: 3] : 8'b0;
        filled_high_q[b] <= filled_valid[b] ? 8'b1 << filled_wave[b*WAVE_BITS + 3 +: 3] : 8'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      stored_low_q[b] <= 8'b1 << stored_wave[b*WAVE_BITS +: 3];
      filled_low_q[b] <= 8'b1 << filled_wave[b*WAVE_BITS +: 3];
    end
  end

  // count the reports of each wave
  logic [BANKS-1:0]      stored_hits [WAVES];
  logic [BANKS-1:0]      filled_hits [WAVES];
  logic [BANKS-1:0]      counted_hits [WAVES];
  logic [COUNT_BITS-1:0] count_sum [WAVES];
  logic [WAVES-1:0]      misplaced;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        stored_hits[w][b] = stored_high_q[b][w / 8] && stored_low_q[b][w % 8];
        filled_hits[w][b] = filled_high_q[b][w / 8] && filled_low_q[b][w % 8];
      end
      counted_hits[w] = (parking_q[w] ? stored_hits[w] : '0) | (resuming_q[w] ? filled_hits[w] : '0);
      count_sum[w] = count_q[w];
      for (int b = 0; b < BANKS; b++) begin
        count_sum[w] = count_sum[w] + COUNT_BITS'(counted_hits[w][b]);
      end
      misplaced[w] = (|stored_hits[w] && !parking_q[w]) || (|filled_hits[w] && !resuming_q[w]);
    end
  end

  // pick the lowest complete wave of each kind
  logic [WAVES-1:0]     park_complete;
  logic [WAVES-1:0]     resume_complete;
  logic [WAVES-1:0]     park_done_select;
  logic [WAVES-1:0]     resume_done_select;
  logic                 park_done;
  logic                 resume_done;
  logic [WAVE_BITS-1:0] park_done_wave;
  logic [WAVE_BITS-1:0] resume_done_wave;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      park_complete[w] = parking_q[w] && count_q[w][COUNT_BITS-1];
      resume_complete[w] = resuming_q[w] && count_q[w][COUNT_BITS-1];
    end
  end

  spc_lowest_select u_park_done_select (
    .request (park_complete),
    .select  (park_done_select),
    .index   (park_done_wave)
  );

  spc_lowest_select u_resume_done_select (
    .request (resume_complete),
    .select  (resume_done_select),
    .index   (resume_done_wave)
  );

  assign park_done = |park_complete;
  assign resume_done = |resume_complete;

  // wave states and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_q <= '1;
      parking_q <= '0;
      parked_q <= '0;
      resuming_q <= '0;
    end else begin
      idle_q <= (idle_q & ~park_accept_wave) | resume_done_select;
      parking_q <= (parking_q & ~park_done_select) | park_accept_wave;
      parked_q <= (parked_q & ~resume_accept_wave) | park_done_select;
      resuming_q <= (resuming_q & ~resume_done_select) | resume_accept_wave;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (!reset_n) begin
        count_q[w] <= '0;
      end else if (park_accept_wave[w] || resume_accept_wave[w]) begin
        count_q[w] <= '0;
      end else begin
        count_q[w] <= count_sum[w];
      end
    end
  end

  // done outputs
  logic park_done_valid_q;
  logic resume_done_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_done_valid_q <= 1'b0;
      sch_park_done_wave <= '0;
      resume_done_valid_q <= 1'b0;
      sch_resume_done_wave <= '0;
    end else begin
      park_done_valid_q <= park_done;
      sch_park_done_wave <= park_done_wave;
      resume_done_valid_q <= resume_done;
      sch_resume_done_wave <= resume_done_wave;
    end
  end

  // error output, park refusal first
  logic                 error_valid_q;
  logic                 deferred_q;
  logic [WAVE_BITS-1:0] deferred_wave_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid_q <= 1'b0;
      sch_error_resume <= 1'b0;
      sch_error_wave <= '0;
      deferred_q <= 1'b0;
    end else begin
      error_valid_q <= park_error || resume_error || deferred_q;
      sch_error_resume <= !park_error && (resume_error || deferred_q);
      if (park_error) begin
        sch_error_wave <= park_wave_q;
      end else if (resume_error) begin
        sch_error_wave <= resume_wave_q;
      end else begin
        sch_error_wave <= deferred_wave_q;
      end
      deferred_q <= park_error && resume_error;
    end
  end

  always_ff @(posedge clk) begin
    deferred_wave_q <= resume_wave_q;
  end

  assign sch_park_done_valid = park_done_valid_q && reset_n;
  assign sch_resume_done_valid = resume_done_valid_q && reset_n;
  assign sch_error_valid = error_valid_q && reset_n;

  assign park_refused = park_error;
  assign resume_refused = resume_error;
  assign unexpected_report = |misplaced;

  // resume broadcast
  spc_resume_broadcast u_broadcast (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (resume_accept),
    .push_wave  (resume_wave_q),
    .pending    (2'(resume_fire_q) + 2'(resume_fire)),
    .room       (queue_room),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_wave  (fill_wave),
    .fill_index (fill_index)
  );

endmodule
