-- Park and resume protocol

const
  WAVES: 2;
  BANKS: 2;
  REGISTERS: 2;
  BEATS: 2;
  QUEUE_BEATS: 2;
  BANK_OUTSTANDING: 2;
  TOP_OUTSTANDING: 2;
  RESETS: true;
  AXI: true;
  PER_BANK_VALID: true;
  PARK_WAITS_FOR_RESUME: true;

type
  wave_t: scalarset(WAVES);
  bank_t: scalarset(BANKS);
  index_t: 0..REGISTERS-1;
  beat_t: 0..BEATS-1;
  data_t: 0..1;
  count_t: 0..BANKS*REGISTERS;
  report_t: 0..REGISTERS;
  wave_state_t: enum { IDLE, PARKING, PARKED, RESUMING };

  -- The link partners see rst_n at the pin, the top two edges later through
  -- its synchronizer and the banks one edge after the top, in both directions.
  phase_t: enum { RUN, PIN_LOW, TOP_LOW, ALL_LOW, PIN_HIGH, TOP_HIGH };

  -- aresetn reaches the AXI master at the pin and the slave through its synchronizer
  axi_phase_t: enum { AXI_RUN, AXI_PIN_LOW, AXI_ALL_LOW, AXI_PIN_HIGH };

  beat_request_t: record
    write: boolean;
    wave: wave_t;
    index: index_t;
    beat: beat_t;
    data: data_t;
  end;

  l1_request_t: record
    bank: bank_t;
    request: beat_request_t;
  end;

  request_channel_t: record
    valid: boolean;
    wave: wave_t;
  end;

  register_message_t: record
    valid: boolean;
    wave: wave_t;
    index: index_t;
    data: data_t;
  end;

  return_buffer_t: record
    valid: boolean;
    wave: wave_t;
    index: index_t;
    beats: 0..BEATS;
    data: array [beat_t] of data_t;
  end;

  entry_flags_t: array [wave_t] of array [index_t] of boolean;

  bank_state_t: record
    held: entry_flags_t;
    overflow: entry_flags_t;
    slot_data: array [wave_t] of array [index_t] of data_t;
    queue: array [0..QUEUE_BEATS-1] of beat_request_t;
    queued: 0..QUEUE_BEATS;
    outstanding: array [0..BANK_OUTSTANDING-1] of beat_request_t;
    sent: 0..BANK_OUTSTANDING;
    result: register_message_t;
    buffer: return_buffer_t;
    stored_reports: array [wave_t] of report_t;
    filled_reports: array [wave_t] of report_t;
  end;

var
  phase: phase_t;

  -- scheduler side
  park_request: request_channel_t;
  resume_request: request_channel_t;

  -- sequencer
  wave_state: array [wave_t] of wave_state_t;
  stored_count: array [wave_t] of count_t;
  filled_count: array [wave_t] of count_t;
  resume_queue: array [0..WAVES-1] of wave_t;
  resumes_queued: 0..WAVES;
  broadcast_active: boolean;
  broadcast_wave: wave_t;
  broadcast_index: index_t;
  broadcast_valid: array [bank_t] of boolean;

  -- arbiter and L1, oldest request first
  inflight: array [0..TOP_OUTSTANDING-1] of l1_request_t;
  inflight_count: 0..TOP_OUTSTANDING;
  l1_memory: array [bank_t] of array [wave_t] of array [index_t] of array [beat_t] of data_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

  -- AXI master, slave and the store enable bit of CTRL
  axi_phase: axi_phase_t;
  address_valid: boolean;
  data_valid: boolean;
  write_value: boolean;
  address_taken: boolean;
  data_taken: boolean;
  taken_value: boolean;
  response_valid: boolean;
  written: boolean;
  store_enable: boolean;

  -- register file side
  spill_link: array [bank_t] of register_message_t;
  rf_has: array [wave_t] of array [bank_t] of array [index_t] of boolean;
  rf_unsent: array [wave_t] of array [bank_t] of array [index_t] of boolean;
  generation: array [wave_t] of data_t;

-- Phase groups

function links_running(): boolean;
begin
  return phase = RUN | phase = PIN_HIGH | phase = TOP_HIGH;
end;

function top_running(): boolean;
begin
  return phase = RUN | phase = PIN_LOW | phase = TOP_HIGH;
end;

function banks_running(): boolean;
begin
  return phase = RUN | phase = PIN_LOW | phase = TOP_LOW;
end;

-- Resets of each side

procedure clear_links();
begin
  park_request.valid := false;
  undefine park_request.wave;
  resume_request.valid := false;
  undefine resume_request.wave;
  for b: bank_t do
    spill_link[b].valid := false;
    undefine spill_link[b].wave;
    undefine spill_link[b].index;
    undefine spill_link[b].data;
  end;
  for w: wave_t do
    generation[w] := 0;
    for b: bank_t do
      for i: index_t do
        rf_has[w][b][i] := true;
        rf_unsent[w][b][i] := false;
      end;
    end;
  end;
  undefine l1_memory;
end;

procedure clear_top();
begin
  for w: wave_t do
    wave_state[w] := IDLE;
    stored_count[w] := 0;
    filled_count[w] := 0;
  end;
  undefine resume_queue;
  resumes_queued := 0;
  broadcast_active := false;
  undefine broadcast_wave;
  undefine broadcast_index;
  for b: bank_t do
    broadcast_valid[b] := false;
  end;
  undefine inflight;
  inflight_count := 0;
  store_enable := true;
end;

procedure clear_axi_master();
begin
  address_valid := false;
  data_valid := false;
  undefine write_value;
  undefine written;
end;

procedure clear_axi_slave();
begin
  address_taken := false;
  data_taken := false;
  undefine taken_value;
  response_valid := false;
end;

procedure clear_bank(b: bank_t);
begin
  for w: wave_t do
    for i: index_t do
      bank[b].held[w][i] := false;
      bank[b].overflow[w][i] := false;
    end;
    bank[b].stored_reports[w] := 0;
    bank[b].filled_reports[w] := 0;
  end;
  undefine bank[b].slot_data;
  undefine bank[b].queue;
  bank[b].queued := 0;
  undefine bank[b].outstanding;
  bank[b].sent := 0;
  bank[b].result.valid := false;
  undefine bank[b].result.wave;
  undefine bank[b].result.index;
  undefine bank[b].result.data;
  bank[b].buffer.valid := false;
  undefine bank[b].buffer.wave;
  undefine bank[b].buffer.index;
  undefine bank[b].buffer.data;
  bank[b].buffer.beats := 0;
end;

-- Bank L1 queue

procedure queue_push(b: bank_t; write: boolean; w: wave_t; i: index_t; beat: beat_t; data: data_t);
var request: beat_request_t;
begin
  assert bank[b].queued < QUEUE_BEATS "L1 queue beyond its reservations";
  request.write := write;
  request.wave := w;
  request.index := i;
  request.beat := beat;
  if write then
    request.data := data;
  else
    undefine request.data;
  end;
  bank[b].queue[bank[b].queued] := request;
  bank[b].queued := bank[b].queued + 1;
end;

startstate "reset"
begin
  phase := RUN;
  axi_phase := AXI_RUN;
  clear_axi_master();
  clear_axi_slave();
  clear_links();
  clear_top();
  for b: bank_t do
    clear_bank(b);
  end;
end;

-- Scheduler requests, legal or not

ruleset w: wave_t do
  rule "scheduler requests a park"
    links_running() & !park_request.valid
  ==>
  begin
    park_request.valid := true;
    park_request.wave := w;
  end;

  rule "scheduler requests a resume"
    links_running() & !resume_request.valid
  ==>
  begin
    resume_request.valid := true;
    resume_request.wave := w;
  end;
end;

-- Sequencer takes a park

rule "sequencer takes a park"
  top_running() & links_running() & park_request.valid
  & !(wave_state[park_request.wave] = RESUMING & PARK_WAITS_FOR_RESUME)
==>
var w: wave_t;
begin
  w := park_request.wave;
  switch wave_state[w]
  case IDLE, RESUMING:
    wave_state[w] := PARKING;
    stored_count[w] := 0;
    generation[w] := 1 - generation[w];
    for b: bank_t do
      for i: index_t do
        rf_unsent[w][b][i] := true;
      end;
    end;
  case PARKING, PARKED:
    -- refused with sch_error_resume low, state kept
  end;
  park_request.valid := false;
  undefine park_request.wave;
end;

-- Sequencer takes a resume

rule "sequencer takes a resume"
  top_running() & links_running() & resume_request.valid
  & wave_state[resume_request.wave] != PARKING
==>
var w: wave_t;
begin
  w := resume_request.wave;
  if wave_state[w] = PARKED then
    assert resumes_queued < WAVES "resume queue overflow";
    wave_state[w] := RESUMING;
    filled_count[w] := 0;
    resume_queue[resumes_queued] := w;
    resumes_queued := resumes_queued + 1;
  end;
  resume_request.valid := false;
  undefine resume_request.wave;
end;

-- Register file spills each register of a parking wave once

ruleset w: wave_t; b: bank_t; i: index_t do
  rule "register file spills"
    links_running() & rf_unsent[w][b][i] & !spill_link[b].valid
  ==>
  begin
    assert rf_has[w][b][i] "spill of a register that has not returned from its resume";
    rf_unsent[w][b][i] := false;
    rf_has[w][b][i] := false;
    spill_link[b].valid := true;
    spill_link[b].wave := w;
    spill_link[b].index := i;
    spill_link[b].data := generation[w];
  end;
end;

-- Bank takes a spill

ruleset b: bank_t; on_chip: boolean do
  rule "bank takes a spill"
    banks_running() & spill_link[b].valid
    & bank[b].queued + BEATS <= QUEUE_BEATS
    & (!on_chip | store_enable)
  ==>
  var w: wave_t;
      i: index_t;
      data: data_t;
  begin
    w := spill_link[b].wave;
    i := spill_link[b].index;
    data := spill_link[b].data;
    assert !bank[b].held[w][i] & !bank[b].overflow[w][i] "spill to a stored entry";
    if on_chip then
      bank[b].held[w][i] := true;
      bank[b].slot_data[w][i] := data;
      assert bank[b].stored_reports[w] < REGISTERS "stored report count";
      bank[b].stored_reports[w] := bank[b].stored_reports[w] + 1;
    else
      bank[b].overflow[w][i] := true;
      for beat: beat_t do
        queue_push(b, true, w, i, beat, data);
      end;
    end;
    spill_link[b].valid := false;
    undefine spill_link[b].wave;
    undefine spill_link[b].index;
    undefine spill_link[b].data;
  end;
end;

-- Bank reports a stored register

ruleset b: bank_t; w: wave_t do
  rule "bank reports a stored register"
    banks_running() & bank[b].stored_reports[w] > 0
  ==>
  begin
    bank[b].stored_reports[w] := bank[b].stored_reports[w] - 1;
    if top_running() then
      assert wave_state[w] = PARKING "stored report for a wave that is not parking";
      stored_count[w] := stored_count[w] + 1;
    end;
  end;
end;

-- Sequencer signals park done

-- Waiting dones may go in any order here, which covers the lowest wave first.

ruleset w: wave_t do
  rule "sequencer signals park done"
    top_running() & wave_state[w] = PARKING & stored_count[w] = BANKS * REGISTERS
  ==>
  begin
    -- The register file forgets its parks once rst_n reaches its side.
    if phase = RUN then
      for b: bank_t do
        for i: index_t do
          assert !rf_has[w][b][i] "park done while the register file holds a register";
          if bank[b].held[w][i] then
            assert bank[b].slot_data[w][i] = generation[w] "park done with stale data on chip";
          else
            assert bank[b].overflow[w][i] "park done with a register not stored";
            for beat: beat_t do
              assert !isundefined(l1_memory[b][w][i][beat]) "park done before the L1 write";
              assert l1_memory[b][w][i][beat] = generation[w] "park done with stale data in the L1";
            end;
          end;
        end;
      end;
    end;
    wave_state[w] := PARKED;
    stored_count[w] := 0;
  end;
end;

-- Sequencer starts a broadcast

rule "sequencer starts a broadcast"
  top_running() & !broadcast_active & resumes_queued > 0
==>
begin
  broadcast_active := true;
  broadcast_wave := resume_queue[0];
  broadcast_index := 0;
  for b: bank_t do
    broadcast_valid[b] := true;
  end;
  for k: 0..WAVES-1 do
    if k + 1 < resumes_queued then
      resume_queue[k] := resume_queue[k + 1];
    end;
  end;
  undefine resume_queue[resumes_queued - 1];
  resumes_queued := resumes_queued - 1;
end;

-- Bank takes a fill request

function fill_resources(b: bank_t; w: wave_t; i: index_t): boolean;
begin
  if bank[b].held[w][i] then
    return !bank[b].result.valid;
  elsif bank[b].overflow[w][i] then
    return !bank[b].buffer.valid & bank[b].queued + BEATS <= QUEUE_BEATS;
  else
    return !bank[b].result.valid;
  end;
end;

procedure take_fill(b: bank_t; w: wave_t; i: index_t);
begin
  if bank[b].held[w][i] then
    bank[b].held[w][i] := false;
    bank[b].result.valid := true;
    bank[b].result.wave := w;
    bank[b].result.index := i;
    bank[b].result.data := bank[b].slot_data[w][i];
    undefine bank[b].slot_data[w][i];
  elsif bank[b].overflow[w][i] then
    bank[b].overflow[w][i] := false;
    bank[b].buffer.valid := true;
    bank[b].buffer.wave := w;
    bank[b].buffer.index := i;
    bank[b].buffer.beats := 0;
    for beat: beat_t do
      queue_push(b, false, w, i, beat, 0);
    end;
  else
    error "fill of an empty entry";
  end;
end;

procedure advance_broadcast();
begin
  if broadcast_index = REGISTERS - 1 then
    broadcast_active := false;
    undefine broadcast_wave;
    undefine broadcast_index;
  else
    broadcast_index := broadcast_index + 1;
    for b: bank_t do
      broadcast_valid[b] := true;
    end;
  end;
end;

ruleset b: bank_t do
  rule "bank takes a fill request"
    top_running() & banks_running() & broadcast_active & broadcast_valid[b]
    & fill_resources(b, broadcast_wave, broadcast_index)
  ==>
  begin
    take_fill(b, broadcast_wave, broadcast_index);
    if PER_BANK_VALID then
      broadcast_valid[b] := false;
      if forall c: bank_t do !broadcast_valid[c] end then
        advance_broadcast();
      end;
    end;
  end;
end;

-- With one shared valid the sequencer moves on only when every bank is
-- ready in the same cycle, and a bank that was ready earlier takes again.
rule "every bank takes the shared fill request"
  !PER_BANK_VALID & top_running() & banks_running() & broadcast_active
  & forall b: bank_t do fill_resources(b, broadcast_wave, broadcast_index) end
==>
begin
  for b: bank_t do
    take_fill(b, broadcast_wave, broadcast_index);
  end;
  advance_broadcast();
end;

-- Bank sends its oldest L1 beat through the arbiter

ruleset b: bank_t do
  rule "arbiter grants a bank beat"
    top_running() & links_running() & banks_running()
    & bank[b].queued > 0 & bank[b].sent < BANK_OUTSTANDING
    & inflight_count < TOP_OUTSTANDING
  ==>
  begin
    inflight[inflight_count].bank := b;
    inflight[inflight_count].request := bank[b].queue[0];
    inflight_count := inflight_count + 1;
    bank[b].outstanding[bank[b].sent] := bank[b].queue[0];
    bank[b].sent := bank[b].sent + 1;
    for k: 0..QUEUE_BEATS-2 do
      if k + 1 < bank[b].queued then
        bank[b].queue[k] := bank[b].queue[k + 1];
      end;
    end;
    undefine bank[b].queue[bank[b].queued - 1];
    bank[b].queued := bank[b].queued - 1;
  end;
end;

-- L1 answers its oldest request, routed back to the bank that sent it

rule "L1 answers"
  top_running() & links_running() & inflight_count > 0
==>
var b: bank_t;
    request: beat_request_t;
    expected: beat_request_t;
    data: data_t;
begin
  b := inflight[0].bank;
  request := inflight[0].request;
  for k: 0..TOP_OUTSTANDING-2 do
    if k + 1 < inflight_count then
      inflight[k] := inflight[k + 1];
    end;
  end;
  undefine inflight[inflight_count - 1];
  inflight_count := inflight_count - 1;

  -- L1 side
  if request.write then
    l1_memory[b][request.wave][request.index][request.beat] := request.data;
  else
    assert !isundefined(l1_memory[b][request.wave][request.index][request.beat]) "L1 read of a word never written";
    data := l1_memory[b][request.wave][request.index][request.beat];
    undefine l1_memory[b][request.wave][request.index][request.beat];
  end;

  -- bank side
  assert banks_running() "L1 response to a bank in reset";
  assert bank[b].sent > 0 "L1 response with nothing outstanding";
  expected := bank[b].outstanding[0];
  for k: 0..BANK_OUTSTANDING-2 do
    if k + 1 < bank[b].sent then
      bank[b].outstanding[k] := bank[b].outstanding[k + 1];
    end;
  end;
  undefine bank[b].outstanding[bank[b].sent - 1];
  bank[b].sent := bank[b].sent - 1;
  assert expected.write = request.write "L1 response of the wrong kind";
  assert expected.wave = request.wave & expected.index = request.index & expected.beat = request.beat "L1 response out of order";
  if request.write then
    if request.beat = BEATS - 1 then
      assert bank[b].stored_reports[request.wave] < REGISTERS "stored report count";
      bank[b].stored_reports[request.wave] := bank[b].stored_reports[request.wave] + 1;
    end;
  else
    assert bank[b].buffer.valid & bank[b].buffer.wave = request.wave & bank[b].buffer.index = request.index "read data for no return buffer";
    assert bank[b].buffer.beats = request.beat "read beats out of order";
    bank[b].buffer.data[request.beat] := data;
    bank[b].buffer.beats := bank[b].buffer.beats + 1;
  end;
end;

-- Register file takes a register on the fill link

procedure deliver(b: bank_t; w: wave_t; i: index_t; data: data_t);
begin
  assert wave_state[w] = RESUMING "register returned for a wave that is not resuming";
  assert !rf_has[w][b][i] "register returned twice";
  assert data = generation[w] "resume returned data other than what was parked";
  rf_has[w][b][i] := true;
  assert bank[b].filled_reports[w] < REGISTERS "filled report count";
  bank[b].filled_reports[w] := bank[b].filled_reports[w] + 1;
end;

ruleset b: bank_t do
  rule "fill link carries a pipeline result"
    banks_running() & links_running() & bank[b].result.valid
  ==>
  begin
    deliver(b, bank[b].result.wave, bank[b].result.index, bank[b].result.data);
    bank[b].result.valid := false;
    undefine bank[b].result.wave;
    undefine bank[b].result.index;
    undefine bank[b].result.data;
  end;

  rule "fill link carries an L1 return"
    banks_running() & links_running() & !bank[b].result.valid
    & bank[b].buffer.valid & bank[b].buffer.beats = BEATS
  ==>
  begin
    for beat: beat_t do
      assert bank[b].buffer.data[beat] = bank[b].buffer.data[0] "L1 return beats of different registers";
    end;
    deliver(b, bank[b].buffer.wave, bank[b].buffer.index, bank[b].buffer.data[0]);
    bank[b].buffer.valid := false;
    undefine bank[b].buffer.wave;
    undefine bank[b].buffer.index;
    undefine bank[b].buffer.data;
    bank[b].buffer.beats := 0;
  end;
end;

-- Bank reports a filled register

ruleset b: bank_t; w: wave_t do
  rule "bank reports a filled register"
    banks_running() & bank[b].filled_reports[w] > 0
  ==>
  begin
    bank[b].filled_reports[w] := bank[b].filled_reports[w] - 1;
    if top_running() then
      assert wave_state[w] = RESUMING "filled report for a wave that is not resuming";
      filled_count[w] := filled_count[w] + 1;
    end;
  end;
end;

-- Sequencer signals resume done

ruleset w: wave_t do
  rule "sequencer signals resume done"
    top_running() & wave_state[w] = RESUMING & filled_count[w] = BANKS * REGISTERS
  ==>
  begin
    for b: bank_t do
      for i: index_t do
        assert phase != RUN | rf_has[w][b][i] "resume done before every register returned";
      end;
    end;
    wave_state[w] := IDLE;
    filled_count[w] := 0;
  end;
end;

-- rst_n alone, through its synchronizers

rule "rst_n falls"
  RESETS & phase = RUN
==>
begin
  phase := PIN_LOW;
  clear_links();
end;

rule "top enters reset"
  phase = PIN_LOW
==>
begin
  phase := TOP_LOW;
  clear_top();
end;

rule "banks enter reset"
  phase = TOP_LOW
==>
begin
  phase := ALL_LOW;
  for b: bank_t do
    clear_bank(b);
  end;
end;

rule "rst_n rises"
  phase = ALL_LOW
==>
begin
  phase := PIN_HIGH;
end;

rule "top leaves reset"
  phase = PIN_HIGH
==>
begin
  phase := TOP_HIGH;
end;

rule "banks leave reset"
  phase = TOP_HIGH
==>
begin
  phase := RUN;
end;

-- AXI4-Lite write of CTRL.store_enable, alone or across either reset

function axi_master_running(): boolean;
begin
  return axi_phase = AXI_RUN | axi_phase = AXI_PIN_HIGH;
end;

function axi_slave_running(): boolean;
begin
  return axi_phase = AXI_RUN | axi_phase = AXI_PIN_LOW;
end;

ruleset value: boolean do
  rule "master starts a write"
    AXI & axi_master_running() & !address_valid & !data_valid & isundefined(written)
  ==>
  begin
    address_valid := true;
    data_valid := true;
    write_value := value;
    written := false;
  end;
end;

rule "slave takes the write address"
  axi_slave_running() & top_running() & address_valid & !address_taken
==>
begin
  address_valid := false;
  address_taken := true;
end;

rule "slave takes the write data"
  axi_slave_running() & top_running() & data_valid & !data_taken
==>
begin
  data_valid := false;
  data_taken := true;
  taken_value := write_value;
  undefine write_value;
end;

rule "slave writes the register"
  axi_slave_running() & top_running() & address_taken & data_taken & !response_valid
==>
begin
  assert isundefined(written) | !written "register written twice by one write";
  if !isundefined(written) then
    written := true;
  end;
  store_enable := taken_value;
  address_taken := false;
  data_taken := false;
  undefine taken_value;
  response_valid := true;
end;

-- A response already waiting is still given while the core is in reset.
rule "master takes the response"
  axi_slave_running() & axi_master_running() & response_valid
==>
begin
  assert !isundefined(written) & written "write response without a register write";
  response_valid := false;
  undefine written;
end;

rule "aresetn falls"
  AXI & axi_phase = AXI_RUN
==>
begin
  axi_phase := AXI_PIN_LOW;
  clear_axi_master();
end;

rule "AXI slave enters reset"
  axi_phase = AXI_PIN_LOW
==>
begin
  axi_phase := AXI_ALL_LOW;
  clear_axi_slave();
end;

rule "aresetn rises"
  axi_phase = AXI_ALL_LOW
==>
begin
  axi_phase := AXI_PIN_HIGH;
end;

rule "AXI slave leaves reset"
  axi_phase = AXI_PIN_HIGH
==>
begin
  axi_phase := AXI_RUN;
end;

-- Properties

invariant "a register is in exactly one place"
  phase != RUN |
  forall w: wave_t do forall b: bank_t do forall i: index_t do
    (rf_has[w][b][i] ? 1 : 0)
    + ((spill_link[b].valid & spill_link[b].wave = w & spill_link[b].index = i) ? 1 : 0)
    + (bank[b].held[w][i] ? 1 : 0)
    + (bank[b].overflow[w][i] ? 1 : 0)
    + ((bank[b].result.valid & bank[b].result.wave = w & bank[b].result.index = i) ? 1 : 0)
    + ((bank[b].buffer.valid & bank[b].buffer.wave = w & bank[b].buffer.index = i) ? 1 : 0)
    = 1
  end end end;

invariant "a parked wave is held by the banks"
  phase != RUN |
  forall w: wave_t do
    wave_state[w] != PARKED |
    forall b: bank_t do forall i: index_t do
      bank[b].held[w][i] | bank[b].overflow[w][i]
    end end
  end;

liveness "every wave can come to rest"
  phase = RUN & resumes_queued = 0 & !broadcast_active & inflight_count = 0 &
  forall w: wave_t do wave_state[w] = IDLE end;
