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

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    PARKING  = 2'd1,
    PARKED   = 2'd2,
    RESUMING = 2'd3
  } wave_state_t;

  wave_state_t           state_q [WAVES];
  logic [COUNT_BITS-1:0] count_q [WAVES];
  logic [WAVES-1:0]      parking;
  logic [WAVES-1:0]      parked;
  logic [WAVES-1:0]      resuming;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      parking[w] = state_q[w] == PARKING;
      parked[w] = state_q[w] == PARKED;
      resuming[w] = state_q[w] == RESUMING;
    end
  end

  // scheduler requests
  logic park_fire;
  logic resume_fire;
  logic park_accept;
  logic resume_accept;
  logic park_error;
  logic resume_error;
  logic double_error;
  logic queue_room;

  assign park_fire = sch_park_valid && sch_park_ready;
  assign resume_fire = sch_resume_valid && sch_resume_ready;

  // Both requests of a cycle are decided on the states before it, the
  // readies having kept out a park of a resuming wave and a resume of a
  // parking one.
  assign park_accept = park_fire && state_q[sch_park_wave] == IDLE;
  assign park_error = park_fire && (parking[sch_park_wave] || parked[sch_park_wave]);
  assign resume_accept = resume_fire && parked[sch_resume_wave];
  assign resume_error = resume_fire && !parked[sch_resume_wave] && !parking[sch_resume_wave];
  assign double_error = park_error && resume_error;

  // Each ready is a register, set for the wave that waits on the link, or
  // when the link is idle or has just transferred, for any wave. That is
  // only safe while no wave is in the state that makes the request wait.
  logic park_ready_q;
  logic resume_ready_q;
  logic park_ready_next;
  logic resume_ready_next;

  always_comb begin
    if (sch_park_valid && !park_fire) begin
      park_ready_next = !resuming[sch_park_wave] && !(resume_accept && sch_resume_wave == sch_park_wave);
    end else begin
      park_ready_next = !(|resuming) && !resume_accept;
    end
    if (sch_resume_valid && !resume_fire) begin
      resume_ready_next = !parking[sch_resume_wave] && !(park_accept && sch_park_wave == sch_resume_wave);
    end else begin
      resume_ready_next = !(|parking) && !park_accept;
    end
  end

  // A cycle with two refusals reports the resume one a cycle later, so both
  // links pause for that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_ready_q <= 1'b0;
      resume_ready_q <= 1'b0;
    end else begin
      park_ready_q <= park_ready_next && !double_error;
      resume_ready_q <= resume_ready_next && queue_room && !double_error;
    end
  end

  assign sch_park_ready = park_ready_q;
  assign sch_resume_ready = resume_ready_q;

  // register the reports
  logic [BANKS-1:0]     stored_valid_q;
  logic [WAVE_BITS-1:0] stored_wave_q [BANKS];
  logic [BANKS-1:0]     filled_valid_q;
  logic [WAVE_BITS-1:0] filled_wave_q [BANKS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_valid_q <= '0;
      filled_valid_q <= '0;
    end else begin
      stored_valid_q <= stored_valid;
      filled_valid_q <= filled_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      stored_wave_q[b] <= stored_wave[b*WAVE_BITS +: WAVE_BITS];
      filled_wave_q[b] <= filled_wave[b*WAVE_BITS +: WAVE_BITS];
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
        stored_hits[w][b] = stored_valid_q[b] && stored_wave_q[b] == WAVE_BITS'(w);
        filled_hits[w][b] = filled_valid_q[b] && filled_wave_q[b] == WAVE_BITS'(w);
      end
      counted_hits[w] = (parking[w] ? stored_hits[w] : '0) | (resuming[w] ? filled_hits[w] : '0);
      count_sum[w] = count_q[w] + COUNT_BITS'($countones(counted_hits[w]));
      misplaced[w] = (|stored_hits[w] && !parking[w]) || (|filled_hits[w] && !resuming[w]);
    end
  end

  // pick the lowest complete wave of each kind
  logic [WAVES-1:0]     park_complete;
  logic [WAVES-1:0]     resume_complete;
  logic                 park_done;
  logic                 resume_done;
  logic [WAVE_BITS-1:0] park_done_wave;
  logic [WAVE_BITS-1:0] resume_done_wave;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      park_complete[w] = parking[w] && count_q[w][COUNT_BITS-1];
      resume_complete[w] = resuming[w] && count_q[w][COUNT_BITS-1];
    end
  end

  always_comb begin
    park_done_wave = '0;
    resume_done_wave = '0;
    for (int w = WAVES - 1; w >= 0; w--) begin
      if (park_complete[w]) begin
        park_done_wave = WAVE_BITS'(w);
      end
      if (resume_complete[w]) begin
        resume_done_wave = WAVE_BITS'(w);
      end
    end
  end

  assign park_done = |park_complete;
  assign resume_done = |resume_complete;

  // wave states and counts
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (!reset_n) begin
        state_q[w] <= IDLE;
      end else if (park_accept && sch_park_wave == WAVE_BITS'(w)) begin
        state_q[w] <= PARKING;
      end else if (resume_accept && sch_resume_wave == WAVE_BITS'(w)) begin
        state_q[w] <= RESUMING;
      end else if (park_done && park_done_wave == WAVE_BITS'(w)) begin
        state_q[w] <= PARKED;
      end else if (resume_done && resume_done_wave == WAVE_BITS'(w)) begin
        state_q[w] <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (!reset_n) begin
        count_q[w] <= '0;
      end else if ((park_accept && sch_park_wave == WAVE_BITS'(w)) || (resume_accept && sch_resume_wave == WAVE_BITS'(w))) begin
        count_q[w] <= '0;
      end else begin
        count_q[w] <= count_sum[w];
      end
    end
  end

  // done outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sch_park_done_valid <= 1'b0;
      sch_park_done_wave <= '0;
      sch_resume_done_valid <= 1'b0;
      sch_resume_done_wave <= '0;
    end else begin
      sch_park_done_valid <= park_done;
      sch_park_done_wave <= park_done_wave;
      sch_resume_done_valid <= resume_done;
      sch_resume_done_wave <= resume_done_wave;
    end
  end

  // error output, park refusal first
  logic                 deferred_q;
  logic [WAVE_BITS-1:0] deferred_wave_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sch_error_valid <= 1'b0;
      sch_error_resume <= 1'b0;
      sch_error_wave <= '0;
      deferred_q <= 1'b0;
      deferred_wave_q <= '0;
    end else begin
      sch_error_valid <= park_error || resume_error || deferred_q;
      sch_error_resume <= !park_error && (resume_error || deferred_q);
      if (park_error) begin
        sch_error_wave <= sch_park_wave;
      end else if (resume_error) begin
        sch_error_wave <= sch_resume_wave;
      end else begin
        sch_error_wave <= deferred_wave_q;
      end
      deferred_q <= double_error;
      deferred_wave_q <= sch_resume_wave;
    end
  end

  assign park_refused = park_error;
  assign resume_refused = resume_error;
  assign unexpected_report = |misplaced;

  // resume broadcast
  spc_resume_broadcast u_broadcast (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (resume_accept),
    .push_wave  (sch_resume_wave),
    .room       (queue_room),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_wave  (fill_wave),
    .fill_index (fill_index)
  );

endmodule
