// Bank partition testbench
module spc_bank_tb;
  import spc_pkg::*;
  import spc_bank_ref_pkg::*;

  localparam int TOTAL_GRANULES = GRANULE_ROWS * COLUMNS;
  localparam int FILL_LATENCY = 7;
  localparam int LATENCY_LIMIT = 8;
  localparam int RESET_FIRST_EDGE = 3;
  localparam int RESET_OUTPUT_EDGE = 2;
  localparam int FILLED_REPORT_LAG = 4;
  localparam longint WATCHDOG_EDGES = 120000;
  localparam int SETTLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 4;
  localparam string VECTOR_FILE = "tests/cases/bank_vectors.hex";

  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef logic [REG_BITS-1:0] register_t;

  typedef enum int {
    DECISION_NONE,
    DECISION_ONCHIP,
    DECISION_OVERFLOW
  } decision_t;

  typedef enum int {
    TRAFFIC_FREE,
    TRAFFIC_SPILLING,
    TRAFFIC_STORED,
    TRAFFIC_FILLING,
    TRAFFIC_LOCKED
  } traffic_state_t;

  typedef struct {
    entry_t    entry;
    register_t data;
    longint    accept_edge;
    longint    decide_edge;
    decision_t decision;
    int        granules;
    int        row;
    int        column;
  } spill_record_t;

  typedef struct {
    entry_t entry;
    int     spill_id;
    longint accept_edge;
    longint offer_edge;
    bit     exact_latency;
    int     reads_seen;
  } fill_record_t;

  typedef struct {
    entry_t    entry;
    register_t data;
    longint    not_before;
  } spill_item_t;

  typedef struct {
    entry_t entry;
    longint not_before;
  } fill_item_t;

  typedef struct {
    int spill_id;
    int beat;
  } write_expect_t;

  typedef struct {
    int     spill_id;
    longint accept_edge;
  } free_record_t;

  typedef struct {
    logic [WAVE_BITS-1:0] wave;
    longint               leave_edge;
  } filled_report_t;

  typedef struct {
    longint                         due_edge;
    logic                           write;
    logic [L1_BANK_ADDR_BITS-1:0]   address;
    logic [L1_DATA_BITS-1:0]        data;
  } l1_response_t;

  // clock, reset and pins
  logic                         clk;
  logic                         rst_n;
  logic                         rf_spill_valid;
  logic                         rf_spill_ready;
  logic [WAVE_BITS-1:0]         rf_spill_wave;
  logic [INDEX_BITS-1:0]        rf_spill_index;
  logic [REG_BITS-1:0]          rf_spill_data;
  logic                         rf_fill_valid;
  logic                         rf_fill_ready;
  logic [WAVE_BITS-1:0]         rf_fill_wave;
  logic [INDEX_BITS-1:0]        rf_fill_index;
  logic [REG_BITS-1:0]          rf_fill_data;
  logic                         seq_fill_valid;
  logic                         seq_fill_ready;
  logic [WAVE_BITS-1:0]         seq_fill_wave;
  logic [INDEX_BITS-1:0]        seq_fill_index;
  logic                         seq_stored_valid;
  logic [WAVE_BITS-1:0]         seq_stored_wave;
  logic                         seq_filled_valid;
  logic [WAVE_BITS-1:0]         seq_filled_wave;
  logic                         l1_req_valid;
  logic                         l1_req_ready;
  logic                         l1_req_write;
  logic [L1_BANK_ADDR_BITS-1:0] l1_req_addr;
  logic [L1_DATA_BITS-1:0]      l1_req_data;
  logic                         l1_rsp_valid;
  logic                         l1_rsp_write;
  logic [L1_DATA_BITS-1:0]      l1_rsp_data;
  logic                         cfg_store_enable;
  logic                         cfg_compress_enable;
  logic                         cfg_stored_pulse;
  logic                         cfg_overflow_pulse;
  logic                         cfg_filled_pulse;
  logic                         cfg_held_error;
  logic                         cfg_empty_error;
  logic [10:0]                  cfg_free_granules;
  logic                         scan_en;
  logic [BANK_SCAN_CHAINS-1:0]  scan_in;
  logic [BANK_SCAN_CHAINS-1:0]  scan_out;

  spc_bank dut (.*);

  // run settings
  string  test_name;
  bit     trace;
  int     seed;
  real    period_ns;
  longint cycle;
  int     error_count;
  event   tick;

  // link behaviour
  int  rf_ready_percent;
  int  spill_gap_percent;
  int  fill_gap_percent;
  int  l1_ready_percent;
  int  l1_stall_low;
  int  l1_stall_high;
  int  l1_delay_min;
  int  l1_delay_max;
  int  l1_stall_count;
  bit  l1_stalled;
  bit  rf_ready_always;

  // reset state
  bit     frozen;
  longint reset_edge;
  longint release_edge;

  // link drivers
  spill_item_t spill_items [$];
  fill_item_t  fill_items [$];
  bit          spill_presenting;
  bit          fill_presenting;
  longint      fill_offer_edge;

  // scoreboard
  spill_record_t spills [int];
  int            next_spill_id;
  int            entry_spill [ENTRIES];
  int            pending_decisions [$];
  fill_record_t  outstanding_fills [$];
  write_expect_t expected_writes [$];
  filled_report_t filled_reports [$];
  int            report_credit [1 << WAVE_BITS];
  int            onchip_granules;
  int            expected_held_errors;
  int            expected_empty_errors;
  int            held_error_pulses;
  int            empty_error_pulses;
  int            filled_pulses;
  int            stored_reports;
  int            fills_out;
  int            spills_accepted;
  int            fills_accepted;
  int            onchip_decisions;
  int            overflow_decisions;
  int            max_onchip_latency;
  int            exact_latency_fills;
  longint        last_fill_accept_edge;
  longint        fill_accept_edges [$];
  longint        last_spill_accept_edge;
  bit            previous_fill_stalled;
  bit            previous_request_stalled;
  logic [WAVE_BITS+INDEX_BITS+REG_BITS-1:0] previous_fill_payload;
  logic [L1_BANK_ADDR_BITS+L1_DATA_BITS:0]  previous_request_payload;

  // slot prediction
  bit            predict_slots;
  slot_allocator allocator;
  free_record_t  pending_frees [$];

  // L1 model
  l1_response_t              l1_responses [$];
  l1_response_t              presented_response;
  logic [L1_DATA_BITS-1:0]   l1_memory [int];
  longint                    l1_last_due;

  // traffic generator
  bit             traffic_on;
  int             spill_rate;
  int             fill_rate;
  int             held_spill_rate;
  int             empty_fill_rate;
  int             form_weights [4];
  traffic_state_t traffic_state [ENTRIES];
  entry_t         locked_entries [$];

  // throughput window
  bit     measuring;
  longint window_edges;
  longint window_gaps;
  longint window_ops;
  longint window_spills;
  longint window_fills;

  // random numbers
  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % $unsigned(limit));
  endfunction

  function automatic logic [L1_DATA_BITS-1:0] random_beat();
    logic [L1_DATA_BITS-1:0] value;
    for (int word = 0; word < L1_DATA_BITS / 32; word++)
      value[32*word +: 32] = rand32();
    return value;
  endfunction

  function automatic register_t random_bits();
    register_t value;
    for (int word = 0; word < LANES; word++)
      value[32*word +: 32] = rand32();
    return value;
  endfunction

  // draw a delta in the range of a signed width
  function automatic logic [31:0] signed_delta(int bits);
    logic [31:0] value;
    value = rand32();
    value = value << (32 - bits);
    return $unsigned($signed(value) >>> (32 - bits));
  endfunction

  // draw a delta that needs exactly this form
  function automatic logic [31:0] edge_delta(form_t form);
    case (form)
      FORM_DELTA8:  return below(2) != 0 ? 32'(1 + below(127)) : -32'(1 + below(128));
      FORM_DELTA16: return below(2) != 0 ? 32'(128 + below(32640)) : -32'(129 + below(32640));
      default:      return below(2) != 0 ? 32'(32768 + below(1 << 30)) : -32'(32769 + below(1 << 30));
    endcase
  endfunction

  function automatic register_t make_register(form_t form);
    register_t   value;
    logic [31:0] base;
    logic [31:0] delta;
    int          special;

    base = below(4) == 0 ? 32'(below(3)) - 32'd1 : rand32();
    special = 1 + below(LANES - 1);
    value[31:0] = base;
    for (int lane = 1; lane < LANES; lane++) begin
      case (form)
        FORM_UNIFORM: delta = '0;
        FORM_DELTA8:  delta = signed_delta(8);
        FORM_DELTA16: delta = signed_delta(16);
        default:      delta = rand32();
      endcase
      if (lane == special && form != FORM_UNIFORM)
        delta = edge_delta(form);
      value[32*lane +: 32] = base + delta;
    end
    return value;
  endfunction

  function automatic form_t pick_form();
    int total;
    int draw;
    total = form_weights[0] + form_weights[1] + form_weights[2] + form_weights[3];
    draw = below(total);
    for (int form = 0; form < 4; form++) begin
      if (draw < form_weights[form])
        return form_t'(form);
      draw -= form_weights[form];
    end
    return FORM_RAW;
  endfunction

  function automatic entry_t entry_of(int wave, int index);
    return entry_t'(wave * 8 + index);
  endfunction

  function automatic string entry_name(entry_t entry);
    return $sformatf("wave %0d index %0d", entry[8:3], entry[2:0]);
  endfunction

  // report a mismatch and stop after a few
  function automatic void fail(string message);
    error_count++;
    $display("[edge %0d] ERROR %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic string register_difference(register_t seen, register_t expected);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (seen[32*lane +: 32] !== expected[32*lane +: 32])
        text = {text, $sformatf(" lane %0d %08h/%08h", lane, seen[32*lane +: 32], expected[32*lane +: 32])};
    return text;
  endfunction

  // clear the scoreboard and the L1 model
  function automatic void clear_scoreboard();
    spills.delete();
    next_spill_id = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_spill[entry] = -1;
      traffic_state[entry] = TRAFFIC_FREE;
    end
    pending_decisions.delete();
    outstanding_fills.delete();
    expected_writes.delete();
    filled_reports.delete();
    for (int wave = 0; wave < (1 << WAVE_BITS); wave++)
      report_credit[wave] = 0;
    onchip_granules = 0;
    expected_held_errors = 0;
    expected_empty_errors = 0;
    held_error_pulses = 0;
    empty_error_pulses = 0;
    filled_pulses = 0;
    stored_reports = 0;
    fills_out = 0;
    locked_entries.delete();
    pending_frees.delete();
    allocator.clear();
    l1_responses.delete();
    l1_last_due = 0;
    previous_fill_stalled = 1'b0;
    previous_request_stalled = 1'b0;
  endfunction

  // apply the frees that a search at this P3 edge can see
  function automatic void apply_frees(longint limit_edge);
    int index;
    longint free_edge;
    int id;
    index = 0;
    while (index < pending_frees.size()) begin
      id = pending_frees[index].spill_id;
      if (spills[id].decision == DECISION_NONE) begin
        index++;
        continue;
      end
      free_edge = pending_frees[index].accept_edge + 3;
      if (spills[id].decide_edge + 3 > free_edge)
        free_edge = spills[id].decide_edge + 3;
      if (free_edge <= limit_edge) begin
        if (spills[id].decision == DECISION_ONCHIP && spills[id].granules > 0)
          allocator.mark(spills[id].row, spills[id].column, spills[id].granules, 1'b0);
        pending_frees.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // take the decision of the oldest undecided spill
  function automatic void decide(decision_t decision, longint p3_edge);
    int    id;
    form_t form;
    bit    fits;
    int    row;
    int    column;

    if (pending_decisions.size() == 0) begin
      fail(decision == DECISION_ONCHIP ? "cfg_stored_pulse with no spill in flight"
                                       : "cfg_overflow_pulse with no spill in flight");
      return;
    end
    id = pending_decisions.pop_front();
    if (trace)
      $display("[edge %0d] spill %0d %s", cycle, id, decision.name());
    form = reference_form(spills[id].data, cfg_compress_enable);
    spills[id].decision = decision;
    spills[id].decide_edge = p3_edge;
    spills[id].granules = decision == DECISION_ONCHIP ? form_granules(form) : 0;

    if (predict_slots) begin
      apply_frees(p3_edge - 1);
      fits = cfg_store_enable;
      row = 0;
      column = 0;
      if (fits && form_granules(form) > 0)
        fits = allocator.find(form_granules(form), row, column);
      if (fits != (decision == DECISION_ONCHIP))
        fail($sformatf("%s (%s, %0d granules, %0d free in the reference) was %s, expected %s",
                       entry_name(spills[id].entry), form.name(), form_granules(form), allocator.free_count(),
                       decision == DECISION_ONCHIP ? "stored" : "overflowed",
                       fits ? "stored" : "overflowed"));
      if (fits && decision == DECISION_ONCHIP) begin
        allocator.mark(row, column, form_granules(form), 1'b1);
        spills[id].row = row;
        spills[id].column = column;
      end
    end

    if (decision == DECISION_ONCHIP) begin
      onchip_decisions++;
      onchip_granules += spills[id].granules;
      report_credit[spills[id].entry[8:3]]++;
    end else begin
      overflow_decisions++;
      expected_writes.push_back('{spill_id: id, beat: 0});
      expected_writes.push_back('{spill_id: id, beat: 1});
    end
    if (traffic_state[spills[id].entry] == TRAFFIC_SPILLING)
      traffic_state[spills[id].entry] = TRAFFIC_STORED;
  endfunction

  function automatic decision_t fill_kind(fill_record_t record);
    if (record.spill_id < 0)
      return DECISION_ONCHIP;
    return spills[record.spill_id].decision;
  endfunction

  // check the L1 request beat taken at this edge
  function automatic void observe_l1_request();
    entry_t        entry;
    int            beat;
    write_expect_t expected;
    int            due;
    bit            found;
    register_t     data;
    l1_response_t  response;

    if (!(l1_req_valid && l1_req_ready))
      return;
    entry = l1_req_addr[L1_BANK_ADDR_BITS-1:1];
    beat = l1_req_addr[0];
    response.write = l1_req_write;
    response.address = l1_req_addr;

    if (l1_req_write) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("unexpected L1 write of %s beat %0d", entry_name(entry), beat));
        return;
      end
      expected = expected_writes.pop_front();
      data = spills[expected.spill_id].data;
      if (entry != spills[expected.spill_id].entry || beat != expected.beat)
        fail($sformatf("L1 write of %s beat %0d, expected %s beat %0d", entry_name(entry), beat,
                       entry_name(spills[expected.spill_id].entry), expected.beat));
      else if (l1_req_data !== data[256*beat +: 256])
        fail($sformatf("L1 write data of %s beat %0d differs", entry_name(entry), beat));

      // keep a new spill's writes behind the reads of an older L1 fill of its entry
      foreach (outstanding_fills[i])
        if (outstanding_fills[i].entry == entry && outstanding_fills[i].spill_id != expected.spill_id
            && fill_kind(outstanding_fills[i]) == DECISION_OVERFLOW && outstanding_fills[i].reads_seen < 2)
          fail($sformatf("L1 write of %s beat %0d came before read beat %0d of the waiting fill of that entry",
                         entry_name(entry), beat, outstanding_fills[i].reads_seen));
      l1_memory[int'(l1_req_addr)] = l1_req_data;
      response.data = random_beat();
    end else begin
      found = 1'b0;
      foreach (outstanding_fills[i]) begin
        if (!found && outstanding_fills[i].entry == entry && fill_kind(outstanding_fills[i]) == DECISION_OVERFLOW
            && outstanding_fills[i].reads_seen < 2) begin
          found = 1'b1;
          if (outstanding_fills[i].reads_seen != beat)
            fail($sformatf("L1 read of %s beat %0d out of order", entry_name(entry), beat));
          outstanding_fills[i].reads_seen++;
        end
      end
      if (!found)
        fail($sformatf("unexpected L1 read of %s beat %0d", entry_name(entry), beat));
      response.data = l1_memory.exists(int'(l1_req_addr)) ? l1_memory[int'(l1_req_addr)] : random_beat();
    end

    // answer in request order after a random delay
    due = l1_delay_min + below(l1_delay_max - l1_delay_min + 1);
    response.due_edge = cycle + due;
    if (response.due_edge <= l1_last_due)
      response.due_edge = l1_last_due + 1;
    l1_last_due = response.due_edge;
    l1_responses.push_back(response);
    if (trace)
      $display("[edge %0d] L1 %s %s beat %0d, answer at %0d", cycle, l1_req_write ? "write" : "read",
               entry_name(entry), beat, response.due_edge);
  endfunction

  // count the write acknowledgement that the bank sees at this edge
  function automatic void observe_l1_response();
    entry_t entry;
    if (!l1_rsp_valid)
      return;
    entry = presented_response.address[L1_BANK_ADDR_BITS-1:1];
    if (presented_response.write && presented_response.address[0])
      report_credit[entry[8:3]]++;
  endfunction

  function automatic void observe_fill_accept();
    fill_record_t record;
    entry_t       entry;
    if (!(seq_fill_valid && seq_fill_ready))
      return;
    entry = {seq_fill_wave, seq_fill_index};
    record.entry = entry;
    record.spill_id = entry_spill[entry];
    record.accept_edge = cycle;
    record.offer_edge = fill_offer_edge;
    record.reads_seen = 0;
    record.exact_latency = rf_ready_always
                           && (record.spill_id < 0 || spills[record.spill_id].decision == DECISION_ONCHIP);
    if (record.spill_id < 0)
      expected_empty_errors++;
    else if (predict_slots)
      pending_frees.push_back('{spill_id: record.spill_id, accept_edge: cycle});
    entry_spill[entry] = -1;
    if (trace)
      $display("[edge %0d] fill taken %s (spill %0d, %s)", cycle, entry_name(entry), record.spill_id,
               record.spill_id < 0 ? "empty" : spills[record.spill_id].decision.name());
    outstanding_fills.push_back(record);
    fills_accepted++;
    last_fill_accept_edge = cycle;
    fill_accept_edges.push_back(cycle);
    if (fill_accept_edges.size() > 16)
      void'(fill_accept_edges.pop_front());
  endfunction

  function automatic void observe_spill_accept();
    spill_record_t record;
    entry_t        entry;
    if (!(rf_spill_valid && rf_spill_ready))
      return;
    entry = {rf_spill_wave, rf_spill_index};
    spills_accepted++;
    last_spill_accept_edge = cycle;
    if (entry_spill[entry] >= 0) begin
      expected_held_errors++;
      if (trace)
        $display("[edge %0d] spill taken %s, held by spill %0d", cycle, entry_name(entry), entry_spill[entry]);
      return;
    end
    record.entry = entry;
    record.data = rf_spill_data;
    record.accept_edge = cycle;
    record.decide_edge = 0;
    record.decision = DECISION_NONE;
    record.granules = 0;
    record.row = 0;
    record.column = 0;
    spills[next_spill_id] = record;
    if (trace)
      $display("[edge %0d] spill taken %s as %0d", cycle, entry_name(entry), next_spill_id);
    entry_spill[entry] = next_spill_id;
    pending_decisions.push_back(next_spill_id);
    next_spill_id++;
  endfunction

  // match a register on the fill link to its request
  function automatic void observe_fill_output();
    bit           transfer;
    entry_t       entry;
    int           index;
    decision_t    kind;
    register_t    expected;
    int           latency;
    fill_record_t record;

    transfer = rf_fill_valid && rf_fill_ready;
    if (!transfer)
      return;
    filled_reports.push_back('{wave: rf_fill_wave, leave_edge: cycle});

    entry = {rf_fill_wave, rf_fill_index};
    index = -1;
    foreach (outstanding_fills[i])
      if (index < 0 && outstanding_fills[i].entry == entry)
        index = i;
    if (index < 0) begin
      fail($sformatf("register of %s left with no fill request", entry_name(entry)));
      return;
    end
    record = outstanding_fills[index];
    kind = fill_kind(record);
    if (kind == DECISION_NONE) begin
      fail($sformatf("register of %s left before its spill was decided", entry_name(entry)));
      return;
    end
    expected = record.spill_id < 0 ? '0 : spills[record.spill_id].data;
    if (rf_fill_data !== expected)
      fail($sformatf("register of %s differs:%s", entry_name(entry), register_difference(rf_fill_data, expected)));
    if (kind == DECISION_OVERFLOW && record.reads_seen != 2)
      fail($sformatf("overflowed register of %s left after %0d L1 reads", entry_name(entry), record.reads_seen));

    // check order within the pipeline and within L1 returns
    for (int i = 0; i < index; i++)
      if ((fill_kind(outstanding_fills[i]) == DECISION_OVERFLOW) == (kind == DECISION_OVERFLOW))
        fail($sformatf("register of %s overtook the fill of %s", entry_name(entry),
                       entry_name(outstanding_fills[i].entry)));

    latency = int'(cycle - record.accept_edge);
    if (trace)
      $display("[edge %0d] register of %s left after %0d edges", cycle, entry_name(entry), latency);
    if (kind == DECISION_ONCHIP && record.spill_id >= 0 && latency > max_onchip_latency)
      max_onchip_latency = latency;
    if (record.exact_latency) begin
      exact_latency_fills++;
      if (latency != FILL_LATENCY)
        fail($sformatf("register of %s left %0d edges after its request, expected %0d", entry_name(entry),
                       latency, FILL_LATENCY));
    end
    if (kind == DECISION_ONCHIP && record.spill_id >= 0)
      onchip_granules -= spills[record.spill_id].granules;
    outstanding_fills.delete(index);
    fills_out++;
    if (traffic_state[entry] == TRAFFIC_FILLING)
      traffic_state[entry] = TRAFFIC_FREE;
  endfunction

  function automatic void observe_reports();
    filled_report_t report;
    if (seq_filled_valid) begin
      if (filled_reports.size() == 0) begin
        fail($sformatf("filled report of wave %0d with no register returned", seq_filled_wave));
      end else begin
        report = filled_reports.pop_front();
        if (seq_filled_wave !== report.wave)
          fail($sformatf("filled report of wave %0d for a register of wave %0d", seq_filled_wave, report.wave));
      end
    end
    if (filled_reports.size() > 0 && cycle - filled_reports[0].leave_edge > FILLED_REPORT_LAG)
      fail($sformatf("no filled report %0d edges after a register of wave %0d left", cycle - filled_reports[0].leave_edge,
                     filled_reports[0].wave));
    if (seq_stored_valid) begin
      stored_reports++;
      report_credit[seq_stored_wave]--;
      if (report_credit[seq_stored_wave] < 0)
        fail($sformatf("stored report of wave %0d with no register of it stored", seq_stored_wave));
    end
    if (cfg_held_error) begin
      held_error_pulses++;
      if (held_error_pulses > expected_held_errors)
        fail("cfg_held_error with no spill to a stored entry");
      else if (locked_entries.size() > 0)
        traffic_state[locked_entries.pop_front()] = TRAFFIC_STORED;
    end
    if (cfg_empty_error) begin
      empty_error_pulses++;
      if (empty_error_pulses > expected_empty_errors)
        fail("cfg_empty_error with no fill of an empty entry");
    end
    if (cfg_filled_pulse) begin
      filled_pulses++;
      if (filled_pulses > fills_out)
        fail("cfg_filled_pulse with no register on the fill link");
    end
  endfunction

  // check the link rules that hold in every cycle
  function automatic void observe_links();
    if (previous_fill_stalled && (!rf_fill_valid || {rf_fill_wave, rf_fill_index, rf_fill_data} !== previous_fill_payload))
      fail("fill link register dropped or changed while rf_fill_ready was low");
    if (previous_request_stalled
        && (!l1_req_valid || {l1_req_write, l1_req_addr, l1_req_data} !== previous_request_payload))
      fail("L1 request dropped or changed while l1_req_ready was low");
    previous_fill_stalled = rf_fill_valid && !rf_fill_ready;
    previous_fill_payload = {rf_fill_wave, rf_fill_index, rf_fill_data};
    previous_request_stalled = l1_req_valid && !l1_req_ready;
    previous_request_payload = {l1_req_write, l1_req_addr, l1_req_data};
    if (cycle < release_edge + RESET_FIRST_EDGE && (rf_spill_ready || seq_fill_ready))
      fail($sformatf("a ready rose %0d edges after the reset release", cycle - release_edge));
  endfunction

  // hold every ready and valid low inside the reset
  function automatic void observe_reset();
    if (cycle < reset_edge + RESET_OUTPUT_EDGE)
      return;
    if (rf_spill_ready || seq_fill_ready || rf_fill_valid || l1_req_valid || seq_stored_valid || seq_filled_valid)
      fail("a ready or valid output is high during reset");
    if (cycle < reset_edge + RESET_OUTPUT_EDGE + 1)
      return;
    if (cfg_stored_pulse || cfg_overflow_pulse || cfg_filled_pulse || cfg_held_error || cfg_empty_error)
      fail("a status pulse is high during reset");
    if (cfg_free_granules != 11'(TOTAL_GRANULES))
      fail($sformatf("cfg_free_granules %0d during reset", cfg_free_granules));
  endfunction

  function automatic int pick_entry(traffic_state_t state);
    int start;
    int entry;
    start = below(ENTRIES);
    for (int step = 0; step < ENTRIES; step++) begin
      entry = (start + step) % ENTRIES;
      if (traffic_state[entry] == state)
        return entry;
    end
    return -1;
  endfunction

  // keep both links supplied with legal operations
  function automatic void generate_traffic();
    int entry;
    if (spill_items.size() < 2 && below(100) < spill_rate) begin
      if (below(100) < held_spill_rate) begin
        entry = pick_entry(TRAFFIC_STORED);
        if (entry >= 0) begin
          traffic_state[entry] = TRAFFIC_LOCKED;
          locked_entries.push_back(entry_t'(entry));
        end
      end else begin
        entry = pick_entry(TRAFFIC_FREE);
        if (entry >= 0)
          traffic_state[entry] = TRAFFIC_SPILLING;
      end
      if (entry >= 0)
        spill_items.push_back('{entry: entry_t'(entry), data: make_register(pick_form()), not_before: 0});
    end
    if (fill_items.size() < 2 && below(100) < fill_rate) begin
      entry = below(100) < empty_fill_rate ? pick_entry(TRAFFIC_FREE) : pick_entry(TRAFFIC_STORED);
      if (entry >= 0) begin
        traffic_state[entry] = TRAFFIC_FILLING;
        fill_items.push_back('{entry: entry_t'(entry), not_before: 0});
      end
    end
  endfunction

  task automatic drive_links(bit spill_taken, bit fill_taken);
    if (spill_taken) begin
      void'(spill_items.pop_front());
      spill_presenting = 1'b0;
    end
    if (!spill_presenting) begin
      if (spill_items.size() > 0 && spill_items[0].not_before <= cycle + 1 && below(100) >= spill_gap_percent) begin
        rf_spill_valid <= 1'b1;
        {rf_spill_wave, rf_spill_index} <= spill_items[0].entry;
        rf_spill_data <= spill_items[0].data;
        spill_presenting = 1'b1;
      end else begin
        rf_spill_valid <= 1'b0;
        {rf_spill_wave, rf_spill_index} <= entry_t'(rand32());
        rf_spill_data <= random_bits();
      end
    end

    if (fill_taken) begin
      void'(fill_items.pop_front());
      fill_presenting = 1'b0;
    end
    if (!fill_presenting) begin
      if (fill_items.size() > 0 && fill_items[0].not_before <= cycle + 1 && below(100) >= fill_gap_percent) begin
        seq_fill_valid <= 1'b1;
        {seq_fill_wave, seq_fill_index} <= fill_items[0].entry;
        fill_presenting = 1'b1;
        fill_offer_edge = cycle + 1;
      end else begin
        seq_fill_valid <= 1'b0;
        {seq_fill_wave, seq_fill_index} <= entry_t'(rand32());
      end
    end

    rf_fill_ready <= rf_ready_always || below(100) < rf_ready_percent;
  endtask

  // present the next L1 response, one per cycle in order
  task automatic drive_l1();
    if (l1_responses.size() > 0 && l1_responses[0].due_edge <= cycle + 1) begin
      presented_response = l1_responses.pop_front();
      l1_rsp_valid <= 1'b1;
      l1_rsp_write <= presented_response.write;
      l1_rsp_data <= presented_response.data;
    end else begin
      l1_rsp_valid <= 1'b0;
      l1_rsp_write <= rand32() % 2 == 0;
      l1_rsp_data <= random_beat();
    end

    if (l1_stall_low > 0) begin
      l1_stall_count--;
      if (l1_stall_count <= 0) begin
        l1_stalled = !l1_stalled;
        l1_stall_count = l1_stalled ? l1_stall_low : l1_stall_high;
      end
      l1_req_ready <= !l1_stalled;
    end else begin
      l1_req_ready <= below(100) < l1_ready_percent;
    end
  endtask

  // sample every pin at the edge, then drive the next cycle
  always @(posedge clk) begin
    bit spill_taken;
    bit fill_taken;

    cycle = cycle + 1;
    spill_taken = rf_spill_valid && rf_spill_ready;
    fill_taken = seq_fill_valid && seq_fill_ready;

    if (frozen) begin
      observe_reset();
      l1_responses.delete();
      l1_rsp_valid <= 1'b0;
      l1_req_ready <= 1'b0;
      drive_links(1'b0, 1'b0);
    end else begin
      if (measuring) begin
        window_edges++;
        if (!(rf_spill_valid && seq_fill_valid))
          window_gaps++;
        window_ops += longint'(spill_taken) + longint'(fill_taken);
        window_spills += longint'(spill_taken);
        window_fills += longint'(fill_taken);
      end
      observe_links();
      if (cfg_stored_pulse)
        decide(DECISION_ONCHIP, cycle - 1);
      if (cfg_overflow_pulse)
        decide(DECISION_OVERFLOW, cycle);
      observe_l1_response();
      observe_l1_request();
      observe_fill_accept();
      observe_spill_accept();
      observe_fill_output();
      observe_reports();
      if (traffic_on)
        generate_traffic();
      drive_links(spill_taken, fill_taken);
      drive_l1();
    end
    -> tick;
  end

  // clock
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_EDGES) begin
      $display("[edge %0d] ERROR watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  function automatic bit idle_now();
    if (spill_items.size() > 0 || fill_items.size() > 0 || spill_presenting || fill_presenting)
      return 1'b0;
    if (pending_decisions.size() > 0 || outstanding_fills.size() > 0 || expected_writes.size() > 0
        || filled_reports.size() > 0)
      return 1'b0;
    if (l1_responses.size() > 0 || l1_rsp_valid || rf_fill_valid || l1_req_valid || seq_stored_valid)
      return 1'b0;
    if (held_error_pulses != expected_held_errors || empty_error_pulses != expected_empty_errors)
      return 1'b0;
    foreach (report_credit[wave])
      if (report_credit[wave] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  // wait for the bank to drain, then check its counts
  task automatic settle(string label);
    longint start;
    int     expected_free;
    start = cycle;
    traffic_on = 1'b0;
    while (!idle_now()) begin
      @(tick);
      if (cycle - start > SETTLE_LIMIT) begin
        fail($sformatf("%s: bank did not drain (%0d decisions, %0d fills, %0d writes, %0d held and %0d empty errors seen of %0d and %0d)",
                       label, pending_decisions.size(), outstanding_fills.size(), expected_writes.size(),
                       held_error_pulses, empty_error_pulses, expected_held_errors, expected_empty_errors));
        foreach (report_credit[wave])
          if (report_credit[wave] != 0)
            $display("  wave %0d owes %0d stored reports", wave, report_credit[wave]);
        $display("BENCH FAIL drain");
        $finish;
      end
    end
    wait_edges(12);
    if (!idle_now())
      fail($sformatf("%s: bank became busy while idle", label));
    if (predict_slots)
      apply_frees(cycle + 100);
    expected_free = TOTAL_GRANULES - onchip_granules;
    if (cfg_free_granules != 11'(expected_free))
      fail($sformatf("%s: cfg_free_granules %0d, expected %0d", label, cfg_free_granules, expected_free));
    if (predict_slots && allocator.free_count() != expected_free)
      fail($sformatf("%s: reference bitmap has %0d free granules, expected %0d", label, allocator.free_count(),
                     expected_free));
    if (filled_pulses != fills_out)
      fail($sformatf("%s: %0d cfg_filled_pulse for %0d registers returned", label, filled_pulses, fills_out));
    $display("[edge %0d] %s: %0d spills, %0d fills, %0d stored, %0d overflowed, %0d free granules", cycle, label,
             spills_accepted, fills_accepted, onchip_decisions, overflow_decisions, cfg_free_granules);
  endtask

  task automatic assert_reset();
    rst_n <= 1'b0;
    frozen = 1'b1;
    reset_edge = cycle;
    traffic_on = 1'b0;
    measuring = 1'b0;
    spill_items.delete();
    fill_items.delete();
    spill_presenting = 1'b0;
    fill_presenting = 1'b0;
  endtask

  task automatic release_reset();
    rst_n <= 1'b1;
    clear_scoreboard();
    release_edge = cycle;
    frozen = 1'b0;
  endtask

  task automatic reset_bank(int edges);
    assert_reset();
    wait_edges(edges);
    release_reset();
    wait_edges(RESET_FIRST_EDGE);
  endtask

  task automatic queue_spill(entry_t entry, register_t data, longint not_before = 0);
    spill_items.push_back('{entry: entry, data: data, not_before: not_before});
  endtask

  task automatic queue_fill(entry_t entry, longint not_before = 0);
    fill_items.push_back('{entry: entry, not_before: not_before});
  endtask

  // place an operation right behind the one on the link
  task automatic insert_spill_next(entry_t entry, register_t data, longint not_before);
    spill_items.insert(spill_presenting ? 1 : 0, '{entry: entry, data: data, not_before: not_before});
  endtask

  task automatic insert_fill_next(entry_t entry, longint not_before);
    fill_items.insert(fill_presenting ? 1 : 0, '{entry: entry, not_before: not_before});
  endtask

  task automatic wait_decided_id(int id);
    while (spills[id].decision == DECISION_NONE)
      @(tick);
  endtask

  task automatic wait_spills_taken();
    while (spill_items.size() > 0)
      @(tick);
  endtask

  task automatic wait_fills_taken();
    while (fill_items.size() > 0)
      @(tick);
  endtask

  task automatic wait_decided(entry_t entry);
    while (entry_spill[entry] >= 0 && spills[entry_spill[entry]].decision == DECISION_NONE)
      @(tick);
  endtask

  // make the traffic generator agree with the scoreboard after directed steps
  function automatic void rebuild_traffic_state();
    for (int entry = 0; entry < ENTRIES; entry++)
      traffic_state[entry] = entry_spill[entry] >= 0 ? TRAFFIC_STORED : TRAFFIC_FREE;
    locked_entries.delete();
  endfunction

  // keep the generator's own states while its operations are still in flight
  task automatic run_traffic(int edges);
    if (idle_now())
      rebuild_traffic_state();
    traffic_on = 1'b1;
    wait_edges(edges);
    traffic_on = 1'b0;
  endtask

  task automatic set_form_weights(int uniform, int delta8, int delta16, int raw);
    form_weights[0] = uniform;
    form_weights[1] = delta8;
    form_weights[2] = delta16;
    form_weights[3] = raw;
  endtask

  // spill one register alone and check the granules it took
  task automatic spill_alone(entry_t entry, register_t data, form_t form, string label);
    int free_before;
    int id;
    settle_quick();
    free_before = cfg_free_granules;
    queue_spill(entry, data);
    wait_spills_taken();
    wait_decided(entry);
    id = entry_spill[entry];
    wait_edges(4);
    if (reference_form(data, cfg_compress_enable) != form)
      fail($sformatf("%s: reference form %s, expected %s", label,
                     reference_form(data, cfg_compress_enable).name(), form.name()));
    if (spills[id].decision == DECISION_ONCHIP
        && int'(cfg_free_granules) != free_before - form_granules(cfg_compress_enable ? form : FORM_RAW))
      fail($sformatf("%s: free granules went from %0d to %0d for form %s", label, free_before, cfg_free_granules,
                     form.name()));
  endtask

  task automatic settle_quick();
    while (!idle_now())
      @(tick);
  endtask

  // workload: sustained traffic on both links for the figures and the power activity
  task automatic test_workload();
    real ops_per_cycle;
    rf_ready_always = 1'b1;
    l1_delay_min = 6;
    l1_delay_max = 24;
    l1_ready_percent = 90;
    set_form_weights(15, 30, 30, 25);
    $display("workload: preloading 340 registers, the last 60 with the store disabled");
    for (int entry = 0; entry < 340; entry++) begin
      if (entry == 280) begin
        wait_spills_taken();
        wait_edges(6);
        cfg_store_enable <= 1'b0;
      end
      queue_spill(entry_t'(entry), make_register(pick_form()));
    end
    wait_spills_taken();
    wait_edges(6);
    cfg_store_enable <= 1'b1;
    settle("workload preload");

    $display("workload: both links offering every cycle");
    spill_rate = 100;
    fill_rate = 100;
    held_spill_rate = 0;
    empty_fill_rate = 0;
    rebuild_traffic_state();
    traffic_on = 1'b1;
    wait_edges(4);
    window_edges = 0;
    window_gaps = 0;
    window_ops = 0;
    window_spills = 0;
    window_fills = 0;
    measuring = 1'b1;
    wait_edges(400);
    measuring = 1'b0;
    traffic_on = 1'b0;
    settle("workload");

    if (window_gaps != 0)
      fail($sformatf("workload: a link did not offer in %0d of %0d cycles", window_gaps, window_edges));
    if (max_onchip_latency > LATENCY_LIMIT)
      fail($sformatf("workload: fill latency %0d over %0d", max_onchip_latency, LATENCY_LIMIT));
    ops_per_cycle = real'(window_ops) / real'(window_edges);
    $display("workload: %0d spills and %0d fills taken in %0d cycles, %0d fills checked at exact latency",
             window_spills, window_fills, window_edges, exact_latency_fills);
    $display("FIGURE fill_latency_cycles %0d", max_onchip_latency);
    $display("FIGURE ops_per_cycle %.3f", ops_per_cycle);
  endtask

  // rst_n in mid-traffic, then a transfer in the first allowed cycle
  task automatic test_reset();
    entry_t old_entry;
    entry_t new_entry;
    register_t data;
    int spill_edge;
    int fill_edge;

    rf_ready_always = 1'b0;
    rf_ready_percent = 70;
    l1_delay_min = 5;
    l1_delay_max = 30;
    l1_ready_percent = 80;
    spill_rate = 80;
    fill_rate = 60;
    held_spill_rate = 0;
    empty_fill_rate = 0;
    set_form_weights(20, 30, 30, 20);
    cfg_store_enable <= 1'b1;
    run_traffic(150);
    cfg_store_enable <= 1'b0;
    run_traffic(60);
    cfg_store_enable <= 1'b1;
    run_traffic(120);

    old_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry_spill[entry] >= 0 && spills[entry_spill[entry]].decision == DECISION_ONCHIP)
        old_entry = entry_t'(entry);
    $display("reset: asserting rst_n in mid-traffic with %0d fills and %0d decisions in flight, %s stored",
             outstanding_fills.size(), pending_decisions.size(), entry_name(old_entry));
    assert_reset();
    wait_edges(6);

    // offer both links from the first edge after the release
    new_entry = old_entry ^ 9'h1ff;
    data = make_register(FORM_DELTA16);
    rf_ready_always = 1'b1;
    queue_spill(new_entry, data);
    queue_fill(old_entry);
    wait_edges(1);
    release_reset();
    spill_edge = -1;
    fill_edge = -1;
    while (spill_edge < 0 || fill_edge < 0) begin
      @(tick);
      if (trace)
        $display("[edge %0d] spill %b/%b fill %b/%b", cycle, rf_spill_valid, rf_spill_ready, seq_fill_valid,
                 seq_fill_ready);
      if (spill_edge < 0 && last_spill_accept_edge > release_edge)
        spill_edge = int'(last_spill_accept_edge - release_edge);
      if (fill_edge < 0 && last_fill_accept_edge > release_edge)
        fill_edge = int'(last_fill_accept_edge - release_edge);
      if (cfg_free_granules != 11'(TOTAL_GRANULES) && spill_edge < 0)
        fail($sformatf("cfg_free_granules %0d after reset", cfg_free_granules));
      if (cycle - release_edge > 20) begin
        fail("reset: transfers offered after the release were not taken");
        break;
      end
    end
    $display("reset: spill taken at edge %0d and fill at edge %0d after the release", spill_edge, fill_edge);
    if (spill_edge != RESET_FIRST_EDGE || fill_edge != RESET_FIRST_EDGE)
      fail($sformatf("reset: first transfers at edges %0d and %0d, expected %0d", spill_edge, fill_edge,
                     RESET_FIRST_EDGE));
    settle("reset, old entry filled as empty");
    if (expected_empty_errors != 1 || empty_error_pulses != 1)
      fail("reset: the old entry did not fill as empty");

    rf_ready_always = 1'b0;
    run_traffic(200);
    settle("reset, traffic after the release");
  endtask

  // R1: seven overflowed registers and one on chip, with a slow L1
  task automatic test_overflow_latency();
    int onchip_index [2];
    int wave [2];
    int checked;
    entry_t target;
    entry_t ahead [2];
    register_t old_data;
    register_t new_data;
    int blockers;
    int offset;
    int id;
    int held_before;
    int empty_before;
    int overflow_before;
    int onchip_before;
    int reports_before;
    bit onchip;
    longint base_edge;
    longint fill_edge;
    longint first_onchip_edge;
    longint last_onchip_edge;

    predict_slots = 1'b1;
    rf_ready_always = 1'b1;
    l1_delay_min = 40;
    l1_delay_max = 60;
    l1_ready_percent = 100;
    wave[0] = 5;
    wave[1] = 41;
    onchip_index[0] = 3;
    onchip_index[1] = 7;

    cfg_store_enable <= 1'b0;
    wait_edges(2);
    for (int w = 0; w < 2; w++)
      for (int index = 0; index < 8; index++)
        if (index != onchip_index[w])
          queue_spill(entry_of(wave[w], index), make_register(form_t'(index % 4)));
    settle("R1 overflowed registers");
    cfg_store_enable <= 1'b1;
    wait_edges(2);
    for (int w = 0; w < 2; w++)
      queue_spill(entry_of(wave[w], onchip_index[w]), make_register(FORM_DELTA8));
    settle("R1 on-chip registers");

    $display("overflow latency: resuming waves %0d and %0d with the L1 answering after 40 to 60 cycles",
             wave[0], wave[1]);
    checked = exact_latency_fills;
    for (int w = 0; w < 2; w++)
      for (int index = 0; index < 8; index++)
        queue_fill(entry_of(wave[w], index));
    settle("R1 resume");
    if (exact_latency_fills - checked != 2)
      fail($sformatf("R1: %0d on-chip fills checked at exact latency, expected 2", exact_latency_fills - checked));
    $display("overflow latency: on-chip registers left %0d edges after their requests were taken",
             max_onchip_latency);

    // Eight L1 fills fill the wait queue while the return buffer serves one at a time. The on-chip fills right
    // behind them must still be taken one per edge.
    $display("overflow latency: eight on-chip fills behind eight L1 fills, the L1 answering after 12 cycles");
    l1_delay_min = 12;
    l1_delay_max = 12;
    overflow_before = overflow_decisions;
    cfg_store_enable <= 1'b0;
    wait_edges(2);
    for (int index = 0; index < 8; index++)
      queue_spill(entry_of(12, index), random_bits());
    settle("eight overflowed registers");
    if (overflow_decisions - overflow_before != 8)
      fail($sformatf("%0d of the eight registers of wave 12 overflowed", overflow_decisions - overflow_before));
    cfg_store_enable <= 1'b1;
    wait_edges(2);
    for (int index = 0; index < 8; index++)
      queue_spill(entry_of(13, index), random_bits());
    settle("eight on-chip registers");

    for (int index = 0; index < 8; index++)
      queue_fill(entry_of(12, index));
    for (int index = 0; index < 8; index++)
      queue_fill(entry_of(13, index));
    wait_fills_taken();
    first_onchip_edge = fill_accept_edges[fill_accept_edges.size() - 8];
    last_onchip_edge = fill_accept_edges[fill_accept_edges.size() - 1];
    $display("overflow latency: the eight on-chip fills were taken over %0d edges",
             last_onchip_edge - first_onchip_edge + 1);
    if (last_onchip_edge - first_onchip_edge != 7)
      fail($sformatf("eight on-chip fills behind eight L1 fills took %0d edges, expected 8",
                     last_onchip_edge - first_onchip_edge + 1));
    settle("on-chip fills behind L1 fills");
    l1_delay_min = 40;
    l1_delay_max = 60;

    // A spill to an entry whose L1 fill still waits for the return buffer must issue after that fill. The rounds
    // take one or two fills ahead, so that the waiting fill sits at every place of the wait queue in turn.
    $display("overflow latency: spills to entries whose L1 fills wait for the return buffer");
    for (int round = 0; round < 10; round++) begin
      onchip = round >= 8;
      blockers = 1 + round % 2;
      offset = round % 5;
      target = entry_t'(17 + round * 53);
      ahead[0] = target ^ 9'h140;
      ahead[1] = target ^ 9'h0a8;

      // park the target and the fills ahead of it in the L1
      cfg_store_enable <= 1'b0;
      wait_edges(2);
      for (int k = 0; k < blockers; k++)
        queue_spill(ahead[k], make_register(pick_form()));
      old_data = make_register(form_t'(round % 4));
      queue_spill(target, old_data);
      settle($sformatf("%s and %0d more parked in the L1", entry_name(target), blockers));
      cfg_store_enable <= onchip;
      wait_edges(2);

      // fill them back to back and spill the target again once its fill is taken
      held_before = held_error_pulses;
      empty_before = empty_error_pulses;
      overflow_before = overflow_decisions;
      onchip_before = onchip_decisions;
      reports_before = stored_reports;
      base_edge = cycle + 3;
      for (int k = 0; k < blockers; k++)
        queue_fill(ahead[k], base_edge + k);
      queue_fill(target, base_edge + blockers);
      new_data = make_register(form_t'((round + 1) % 4));
      queue_spill(target, new_data, base_edge + blockers + offset);
      wait_spills_taken();

      // check that the spill came behind the fill and was kept
      id = entry_spill[target];
      fill_edge = -1;
      foreach (outstanding_fills[i])
        if (outstanding_fills[i].entry == target)
          fill_edge = outstanding_fills[i].accept_edge;
      if (id < 0 || spills[id].data !== new_data)
        fail($sformatf("round %0d: spill to %s was not taken as a new register", round, entry_name(target)));
      else if (fill_edge < 0 || spills[id].accept_edge - fill_edge != offset)
        fail($sformatf("round %0d: spill to %s taken at edge %0d, fill at %0d, expected %0d edges apart", round,
                       entry_name(target), spills[id].accept_edge, fill_edge, offset));
      settle($sformatf("spill %0d edges behind the waiting fill of %s", offset, entry_name(target)));

      // expect the old register back, one stored report and no error
      if (held_error_pulses != held_before)
        fail($sformatf("round %0d: cfg_held_error for a spill to %s behind its fill", round, entry_name(target)));
      if (empty_error_pulses != empty_before)
        fail($sformatf("round %0d: cfg_empty_error for a fill of %s", round, entry_name(target)));
      if (onchip_decisions - onchip_before != int'(onchip) || overflow_decisions - overflow_before != int'(!onchip))
        fail($sformatf("round %0d: %0d stored and %0d overflowed for one spill to %s, expected it %s", round,
                       onchip_decisions - onchip_before, overflow_decisions - overflow_before, entry_name(target),
                       onchip ? "stored" : "overflowed"));
      if (stored_reports - reports_before != 1)
        fail($sformatf("round %0d: %0d stored reports for one spill to %s", round, stored_reports - reports_before,
                       entry_name(target)));

      // fill the target again for the new register
      cfg_store_enable <= 1'b1;
      queue_fill(target);
      settle($sformatf("new register of %s returned", entry_name(target)));
    end
  endtask

  // R6 and the header buffer ordering case on one header SRAM
  task automatic test_header_buffer();
    longint    base_edge;
    longint    spill_edge;
    longint    fill_edge;
    longint    issue_edge;
    entry_t    target;
    register_t second_data;
    int        id;
    int        next_spill;
    int        next_fill;

    predict_slots = 1'b1;
    rf_ready_always = 1'b1;
    l1_delay_min = 3;
    l1_delay_max = 8;
    l1_ready_percent = 100;
    set_form_weights(10, 40, 30, 20);

    // spill, spill, spill, fill, fill on each SRAM, filling older and fresh entries
    for (int sram = 0; sram < 2; sram++) begin
      for (int offset = 0; offset < 4; offset++) begin
        int wave;
        wave = sram * 32 + 1 + offset * 2;
        queue_spill(entry_of(wave, 0), make_register(pick_form()));
        queue_spill(entry_of(wave, 1), make_register(pick_form()));
        settle_quick();
        base_edge = cycle + 4;
        queue_spill(entry_of(wave + 1, 0), make_register(pick_form()), base_edge);
        queue_spill(entry_of(wave + 1, 1), make_register(pick_form()), base_edge + 1);
        queue_spill(entry_of(wave + 1, 2), make_register(pick_form()), base_edge + 2);
        if (offset % 2 == 0) begin
          queue_fill(entry_of(wave, 0), base_edge + 3 + offset / 2);
          queue_fill(entry_of(wave, 1), base_edge + 4 + offset / 2);
        end else begin
          queue_fill(entry_of(wave + 1, 0), base_edge + 3 + offset / 2);
          queue_fill(entry_of(wave + 1, 1), base_edge + 4 + offset / 2);
        end
        settle_quick();
        queue_fill(entry_of(wave + 1, 2));
        if (offset % 2 == 0) begin
          queue_fill(entry_of(wave + 1, 0));
          queue_fill(entry_of(wave + 1, 1));
        end
        settle_quick();
      end
    end
    settle("R6 spill, spill, spill, fill, fill");

    // preload waves 0 to 7 for the fills of the alternating phase
    for (int entry = 0; entry < 64; entry++)
      queue_spill(entry_t'(entry), make_register(pick_form()));
    settle("case 1 preload");

    // spill on odd edges and fill on even edges, then resume and re-park a target entry
    $display("header buffer: spills on odd and fills on even edges with re-parked entries");
    next_spill = 64;
    next_fill = 0;
    for (int round = 0; round < 12; round++) begin
      target = entry_t'(69 + round * 16);
      second_data = make_register(pick_form());
      base_edge = cycle + 3;
      if (base_edge % 2 == 0)
        base_edge++;
      for (int slot = 0; slot < 14; slot++) begin
        if (slot == 1) begin
          queue_spill(target, make_register(pick_form()), base_edge + 2 * slot);
        end else begin
          while (next_spill >= 69 && (next_spill - 69) % 16 == 0)
            next_spill++;
          if (next_spill < 256)
            queue_spill(entry_t'(next_spill), make_register(pick_form()), base_edge + 2 * slot);
          next_spill++;
        end
        if (next_fill < 64)
          queue_fill(entry_t'(next_fill), base_edge + 2 * slot + 1);
        next_fill++;
      end

      // resume the target once its spill is taken, unless a fill was taken on the same edge
      while (entry_spill[target] < 0)
        @(tick);
      id = entry_spill[target];
      spill_edge = spills[id].accept_edge;
      if (last_fill_accept_edge == spill_edge)
        wait_decided(target);
      insert_fill_next(target, cycle + 1 + round % 4);
      while (entry_spill[target] >= 0)
        @(tick);
      fill_edge = last_fill_accept_edge;

      // re-park it once the resume has issued
      wait_decided_id(id);
      issue_edge = fill_edge + 1;
      if (spills[id].decide_edge + 1 > issue_edge)
        issue_edge = spills[id].decide_edge + 1;
      insert_spill_next(target, second_data, issue_edge + 1 + round / 4);
      wait_spills_taken();
      wait_fills_taken();
      settle_quick();
      wait_edges(5);
      queue_fill(target);
      settle_quick();
      if (next_fill >= 64) begin
        for (int entry = 0; entry < 64; entry++)
          if (entry_spill[entry] < 0)
            queue_spill(entry_t'(entry), make_register(pick_form()));
        settle_quick();
        next_fill = 0;
      end
    end
    settle("case 1 re-parks");
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry_spill[entry] >= 0)
        queue_fill(entry_t'(entry));
    settle("header buffer drained");
  endtask

  // R7: park, resume and park the same wave again with other data
  task automatic test_repark();
    int wave;
    predict_slots = 1'b1;
    rf_ready_always = 1'b0;
    rf_ready_percent = 80;
    l1_delay_min = 4;
    l1_delay_max = 12;
    l1_ready_percent = 100;
    wave = 20;
    for (int round = 0; round < 6; round++) begin
      cfg_store_enable <= round != 4;
      wait_edges(2);
      for (int index = 0; index < 8; index++)
        queue_spill(entry_of(wave, index), make_register(form_t'((index + round / 2) % 4)));
      settle($sformatf("R7 park %0d of wave %0d", round, wave));
      for (int index = 0; index < 8; index++)
        queue_fill(entry_of(wave, index));
      settle($sformatf("R7 resume %0d of wave %0d", round, wave));
      if (round % 2 == 1)
        wave += 19;
    end
    cfg_store_enable <= 1'b1;
  endtask

  // R9: a spill to a stored entry changes nothing
  task automatic test_held();
    int free_before;
    int pulses;
    entry_t entry;
    longint edge_at;
    predict_slots = 1'b1;
    rf_ready_always = 1'b1;
    l1_delay_min = 4;
    l1_delay_max = 10;
    l1_ready_percent = 100;
    set_form_weights(10, 30, 30, 30);

    for (int index = 0; index < 8; index++)
      queue_spill(entry_of(7, index), make_register(pick_form()));
    settle("R9 first park");
    free_before = cfg_free_granules;
    pulses = held_error_pulses;
    for (int index = 0; index < 8; index++)
      queue_spill(entry_of(7, index), make_register(pick_form()));
    settle("R9 second park");
    if (int'(cfg_free_granules) != free_before)
      fail($sformatf("R9: free granules went from %0d to %0d", free_before, cfg_free_granules));
    if (held_error_pulses - pulses != 8)
      fail($sformatf("R9: %0d held errors for 8 spills to stored entries", held_error_pulses - pulses));

    // a spill behind an undecided spill to the same entry
    entry = entry_of(30, 2);
    queue_spill(entry, make_register(FORM_RAW));
    queue_spill(entry, make_register(FORM_DELTA8));
    settle("R9 spill in flight");

    // a spill to an overflowed entry
    cfg_store_enable <= 1'b0;
    wait_edges(2);
    queue_spill(entry_of(44, 6), make_register(FORM_DELTA16));
    settle("R9 overflowed entry");
    cfg_store_enable <= 1'b1;
    wait_edges(2);
    queue_spill(entry_of(44, 6), make_register(FORM_DELTA8));
    settle("R9 spill to the overflowed entry");
    if (held_error_pulses - pulses != 10)
      fail($sformatf("R9: %0d held errors, expected 10", held_error_pulses - pulses));

    for (int index = 0; index < 8; index++)
      queue_fill(entry_of(7, index));
    queue_fill(entry);
    queue_fill(entry_of(44, 6));
    settle("R9 resume returns the first data");

    // fill an entry while a spill to it or to a neighbouring entry sets or clears its held bit
    $display("held: fills of entries next to a spill in flight");
    for (int bit_index = 0; bit_index <= ENTRY_BITS; bit_index++) begin
      for (int state = 0; state < 3; state++) begin
        for (int store = 0; store < 2; store++) begin
          for (int ahead = 0; ahead < 2; ahead++) begin
            for (int offset = -1; offset < 4; offset++) begin
              entry_t near;
              entry_t other;
              entry_t blocker;
              entry_t waiting;
              bit     same;
              same = bit_index == ENTRY_BITS;
              if (same && (state > 0 || ahead > 0))
                continue;
              near = entry_t'(below(ENTRIES));
              other = same ? near : near ^ entry_t'(1 << bit_index);
              blocker = near ^ 9'h1c0;
              waiting = near ^ 9'h0c3;
              if (state > 0) begin
                cfg_store_enable <= state == 1;
                wait_edges(2);
                queue_spill(other, make_register(pick_form()));
                settle_quick();
              end

              // park the spill behind another one with a fill ahead of both
              cfg_store_enable <= 1'b1;
              wait_edges(2);
              if (ahead > 0) begin
                queue_spill(blocker, make_register(pick_form()));
                settle_quick();
              end
              cfg_store_enable <= store == 1;
              wait_edges(2);
              edge_at = cycle + 3;
              if (ahead > 0) begin
                queue_fill(blocker, edge_at - 1);
                queue_spill(waiting, make_register(pick_form()), edge_at - 1);
              end
              queue_spill(near, make_register(pick_form()), edge_at);
              queue_fill(other, edge_at + offset + (same ? 2 : 0));
              settle_quick();
              cfg_store_enable <= 1'b1;
              if (!same)
                queue_fill(near);
              if (ahead > 0)
                queue_fill(waiting);
              settle_quick();
            end
          end
        end
      end
    end
    settle("held neighbours");

    // spill twice while the first spill waits behind another one
    $display("held: second spills behind a waiting spill");
    for (int bit_index = 0; bit_index <= ENTRY_BITS; bit_index++) begin
      for (int gap = 0; gap < 3; gap++) begin
        entry_t near;
        entry_t other;
        entry_t blocker;
        entry_t waiting;
        near = entry_t'(below(ENTRIES));
        other = bit_index == ENTRY_BITS ? near : near ^ entry_t'(1 << bit_index);
        blocker = near ^ 9'h1c0;
        waiting = near ^ 9'h0c3;
        queue_spill(blocker, make_register(pick_form()));
        settle_quick();
        edge_at = cycle + 3;
        queue_fill(blocker, edge_at - 1);
        queue_spill(waiting, make_register(pick_form()), edge_at - 1);
        queue_spill(near, make_register(pick_form()), edge_at);
        queue_spill(other, make_register(pick_form()), edge_at + gap);
        settle_quick();
        queue_fill(near);
        queue_fill(waiting);
        if (other != near)
          queue_fill(other);
        settle_quick();
      end
    end
    settle("held second spills");
  endtask

  // store full and disabled under L1 backpressure
  task automatic test_overflow();
    int order [$];
    int count;
    predict_slots = 1'b1;
    rf_ready_always = 1'b0;
    rf_ready_percent = 60;
    l1_delay_min = 2;
    l1_delay_max = 40;
    l1_ready_percent = 100;

    $display("overflow: filling the store with 256 raw registers");
    for (int entry = 0; entry < 256; entry++)
      queue_spill(entry_t'(entry), make_register(FORM_RAW));
    settle("overflow store full");
    if (cfg_free_granules != 0)
      fail("overflow: store not full after 256 raw registers");

    $display("overflow: spilling into the full store with l1_req_ready low for long stretches");
    l1_stall_low = 60;
    l1_stall_high = 6;
    l1_stall_count = 1;
    set_form_weights(10, 30, 30, 30);
    for (int entry = 256; entry < 352; entry++)
      queue_spill(entry_t'(entry), make_register(pick_form()));
    settle("overflow spills");

    for (int entry = 0; entry < 352; entry++)
      order.push_back(entry);
    order.shuffle();
    foreach (order[i])
      queue_fill(entry_t'(order[i]));
    settle("overflow fills");
    l1_stall_low = 0;
    l1_ready_percent = 70;

    $display("overflow: store disabled");
    cfg_store_enable <= 1'b0;
    wait_edges(2);
    for (int entry = 0; entry < 24; entry++)
      queue_spill(entry_t'(entry * 3), make_register(form_t'(entry % 4)));
    settle("overflow store disabled");
    cfg_store_enable <= 1'b1;

    $display("overflow: compression disabled");
    cfg_compress_enable <= 1'b0;
    wait_edges(2);
    for (int entry = 0; entry < 32; entry++)
      queue_spill(entry_t'(entry * 3 + 1), make_register(form_t'(entry % 4)));
    settle("overflow compression disabled");
    if (cfg_free_granules != 11'(TOTAL_GRANULES - 128))
      fail($sformatf("overflow: %0d free granules with 32 raw registers", cfg_free_granules));
    cfg_compress_enable <= 1'b1;
    for (int entry = 0; entry < 24; entry++)
      queue_fill(entry_t'(entry * 3));
    for (int entry = 0; entry < 32; entry++)
      queue_fill(entry_t'(entry * 3 + 1));
    settle("overflow returns");

    $display("overflow: fills of empty entries");
    count = empty_error_pulses;
    for (int entry = 0; entry < 12; entry++)
      queue_fill(entry_t'(entry * 41 + 2));
    settle("overflow empty fills");
    if (empty_error_pulses - count != 12)
      fail($sformatf("overflow: %0d empty errors for 12 empty fills", empty_error_pulses - count));
  endtask

  // every form, delta edges and the allocator's order
  task automatic test_forms();
    register_t data;
    logic [31:0] base;
    int entry;
    int deltas [8];
    form_t forms [8];
    longint edge_at;

    predict_slots = 1'b1;
    rf_ready_always = 1'b1;
    l1_delay_min = 3;
    l1_delay_max = 9;
    l1_ready_percent = 100;

    $display("forms: delta edges in every lane");
    deltas = '{127, -128, 128, -129, 32767, -32768, 32768, -32769};
    forms = '{FORM_DELTA8, FORM_DELTA8, FORM_DELTA16, FORM_DELTA16, FORM_DELTA16, FORM_DELTA16, FORM_RAW, FORM_RAW};
    entry = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int kind = 0; kind < 8; kind++) begin
        base = below(3) == 0 ? 32'hffff_ffff - 32'(below(200)) : (below(2) == 0 ? 32'h8000_0000 + 32'(below(200)) - 32'd100 : rand32());
        for (int other = 0; other < LANES; other++)
          data[32*other +: 32] = base;
        data[32*lane +: 32] = base + 32'(deltas[kind]);
        spill_alone(entry_t'(entry), data, forms[kind], $sformatf("lane %0d delta %0d", lane, deltas[kind]));
        entry++;
      end
    end

    $display("forms: uniform registers and wrap-around");
    data = '0;
    spill_alone(entry_t'(entry), data, FORM_UNIFORM, "all zero");
    entry++;
    data = '1;
    spill_alone(entry_t'(entry), data, FORM_UNIFORM, "all ones");
    entry++;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = 32'h7fff_ffff + 32'(lane % 2);
    spill_alone(entry_t'(entry), data, FORM_DELTA8, "base 7fffffff with +1 across the sign");
    entry++;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = lane == 0 ? 32'hffff_ff80 : 32'h0000_007e - 32'(lane);
    spill_alone(entry_t'(entry), data, FORM_DELTA16, "base ffffff80 with deltas past +127");
    entry++;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = lane == 0 ? 32'hffff_ffff : 32'h0000_007e;
    spill_alone(entry_t'(entry), data, FORM_DELTA8, "base ffffffff with +127 by wrap-around");
    entry++;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = lane == 0 ? 32'h0000_0000 : 32'h8000_0000;
    spill_alone(entry_t'(entry), data, FORM_RAW, "delta 80000000");
    entry++;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = lane == 0 ? 32'hffff_8000 : 32'h0000_7fff;
    spill_alone(entry_t'(entry), data, FORM_RAW, "base ffff8000 with delta +65535");
    entry++;
    for (int form = 0; form < 4; form++)
      for (int count = 0; count < 6; count++) begin
        spill_alone(entry_t'(entry), make_register(form_t'(form)), form_t'(form), "random register");
        entry++;
      end
    for (int other = 0; other < entry; other++)
      queue_fill(entry_t'(other));
    settle("forms returned");

    $display("forms: allocator order on a full store");
    for (int raw = 0; raw < 256; raw++)
      queue_spill(entry_t'(raw), make_register(FORM_RAW));
    settle("allocator full store");
    queue_spill(entry_t'(300), make_register(FORM_DELTA8));
    queue_spill(entry_t'(301), make_register(FORM_UNIFORM));
    settle("allocator full store overflow and uniform");

    // free row 10 and fill it one column at a time
    queue_fill(entry_t'(10));
    settle_quick();
    for (int column = 0; column < 5; column++)
      queue_spill(entry_t'(310 + column), make_register(FORM_DELTA8));
    settle("allocator single granules");
    queue_fill(entry_t'(311));
    queue_fill(entry_t'(312));
    settle_quick();
    queue_spill(entry_t'(320), make_register(FORM_DELTA16));
    settle("allocator pair not aligned");
    queue_fill(entry_t'(310));
    settle_quick();
    queue_spill(entry_t'(321), make_register(FORM_DELTA16));
    queue_spill(entry_t'(322), make_register(FORM_DELTA8));
    settle("allocator aligned pair");

    // a lower row with two free columns against a higher free row
    queue_fill(entry_t'(20));
    queue_fill(entry_t'(321));
    settle_quick();
    queue_spill(entry_t'(323), make_register(FORM_DELTA8));
    queue_spill(entry_t'(324), make_register(FORM_RAW));
    queue_spill(entry_t'(325), make_register(FORM_DELTA8));
    queue_spill(entry_t'(326), make_register(FORM_DELTA8));
    settle("allocator lowest row");

    // a free column below a used one and a free pair above it
    queue_fill(entry_t'(322));
    queue_fill(entry_t'(313));
    queue_fill(entry_t'(323));
    settle_quick();
    queue_spill(entry_t'(327), make_register(FORM_DELTA8));
    queue_spill(entry_t'(328), make_register(FORM_DELTA16));
    settle("allocator lowest column");

    // free and allocate on neighbouring edges with the store full
    $display("forms: free and allocation on neighbouring edges");
    for (int step = 0; step < 6; step++) begin
      if (cfg_free_granules != 0) begin
        queue_spill(entry_t'(350 + step), make_register(FORM_RAW));
        settle_quick();
      end
      edge_at = cycle + 4;
      queue_fill(entry_t'(60 + step), edge_at);
      queue_spill(entry_t'(340 + step), make_register(FORM_RAW), edge_at + (step % 3) - 1);
      settle($sformatf("allocator free and allocation, spill offset %0d", (step % 3) - 1));
    end

    // free each row in turn and fill it with singles and a pair
    $display("forms: every row filled by singles and a pair");
    for (int raw = 0; raw < ENTRIES; raw++)
      if (entry_spill[raw] >= 0)
        queue_fill(entry_t'(raw));
    settle_quick();
    for (int raw = 0; raw < 256; raw++)
      queue_spill(entry_t'(raw), make_register(FORM_RAW));
    settle("every row, store full");
    for (int row = 0; row < 256; row++) begin
      edge_at = cycle + 2;
      queue_fill(entry_t'(row), edge_at);
      queue_spill(entry_t'(300), make_register(row % 2 == 0 ? FORM_DELTA8 : FORM_DELTA16), edge_at + 1);
      queue_spill(entry_t'(301), make_register(row % 2 == 0 ? FORM_DELTA16 : FORM_DELTA8), edge_at + 2);
      queue_spill(entry_t'(302), make_register(FORM_DELTA8), edge_at + 3);
      queue_fill(entry_t'(300), edge_at + 8);
      queue_fill(entry_t'(301), edge_at + 9);
      queue_fill(entry_t'(302), edge_at + 10);
      queue_spill(entry_t'(row), make_register(FORM_RAW), edge_at + 11);
      wait_spills_taken();
      wait_fills_taken();
    end
    settle("every row");

    $display("forms: random fragmentation");
    set_form_weights(5, 40, 35, 20);
    for (int round = 0; round < 16; round++) begin
      int picked;
      for (int count = 0; count < 40; count++) begin
        picked = below(ENTRIES);
        if (entry_spill[picked] >= 0)
          queue_fill(entry_t'(picked));
      end
      settle_quick();
      for (int count = 0; count < 40; count++) begin
        picked = below(ENTRIES);
        if (entry_spill[picked] < 0)
          queue_spill(entry_t'(picked), make_register(pick_form()));
      end
      settle($sformatf("fragmentation round %0d", round));
    end
    for (int other = 0; other < ENTRIES; other++)
      if (entry_spill[other] >= 0)
        queue_fill(entry_t'(other));
    settle("forms drained");
    if (cfg_free_granules != 11'(TOTAL_GRANULES))
      fail("forms: granules left after every register returned");
  endtask

  // registers and forms written by the reference model
  task automatic test_vectors();
    int file;
    int count;
    string line;
    logic [REG_BITS+3:0] value;
    register_t data;
    form_t form;

    predict_slots = 1'b1;
    rf_ready_always = 1'b1;
    l1_delay_min = 3;
    l1_delay_max = 9;
    l1_ready_percent = 100;
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", VECTOR_FILE));
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 129 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("unreadable vector line: %s", line));
        continue;
      end
      data = value[REG_BITS+3:4];
      form = form_t'(value[1:0]);
      if (value[3:2] != 0)
        fail($sformatf("vector %0d has form digit %0d", count, value[3:0]));
      spill_alone(entry_t'(count), data, form, $sformatf("vector %0d", count));
      count++;
      if (count == ENTRIES)
        break;
    end
    $fclose(file);
    $display("vectors: %0d registers read from %s", count, VECTOR_FILE);
    if (count < 256)
      fail($sformatf("only %0d vectors in %s", count, VECTOR_FILE));
    for (int entry = count - 1; entry >= 0; entry--)
      queue_fill(entry_t'(entry));
    settle("vectors returned");
  endtask

  // random legal traffic with backpressure everywhere
  task automatic test_random();
    rf_ready_always = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      rf_ready_percent = 40 + below(61);
      l1_delay_min = 1 + below(6);
      l1_delay_max = l1_delay_min + below(40);
      l1_ready_percent = 30 + below(71);
      l1_stall_low = below(3) == 0 ? 20 + below(40) : 0;
      l1_stall_high = 4 + below(10);
      l1_stall_count = 1;
      spill_gap_percent = below(40);
      fill_gap_percent = below(40);
      spill_rate = 50 + below(51);
      fill_rate = phase % 2 == 0 ? 5 + below(25) : 60 + below(41);
      held_spill_rate = 4;
      empty_fill_rate = 4;
      set_form_weights(below(20), 10 + below(40), 10 + below(40), 5 + below(40));
      cfg_store_enable <= below(4) != 0;
      cfg_compress_enable <= below(4) != 0;
      wait_edges(2);
      $display("random: phase %0d, spill rate %0d%%, fill rate %0d%%, fill ready %0d%%, L1 delay %0d to %0d, store %0d, compress %0d",
               phase, spill_rate, fill_rate, rf_ready_percent, l1_delay_min, l1_delay_max, cfg_store_enable,
               cfg_compress_enable);
      run_traffic(500);
      settle($sformatf("random phase %0d", phase));
    end
    spill_gap_percent = 0;
    fill_gap_percent = 0;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry_spill[entry] >= 0)
        queue_fill(entry_t'(entry));
    settle("random drained");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    allocator = new();

    // hold every input quiet through the first reset
    cycle = 0;
    error_count = 0;
    rst_n = 1'b0;
    frozen = 1'b1;
    reset_edge = 0;
    release_edge = 0;
    rf_spill_valid = 1'b0;
    rf_spill_wave = '0;
    rf_spill_index = '0;
    rf_spill_data = '0;
    rf_fill_ready = 1'b0;
    seq_fill_valid = 1'b0;
    seq_fill_wave = '0;
    seq_fill_index = '0;
    l1_req_ready = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_write = 1'b0;
    l1_rsp_data = '0;
    cfg_store_enable = 1'b1;
    cfg_compress_enable = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rf_ready_always = 1'b1;
    rf_ready_percent = 100;
    spill_gap_percent = 0;
    fill_gap_percent = 0;
    l1_ready_percent = 100;
    l1_stall_low = 0;
    l1_stall_high = 0;
    l1_stall_count = 0;
    l1_stalled = 1'b0;
    l1_delay_min = 4;
    l1_delay_max = 12;
    traffic_on = 1'b0;
    measuring = 1'b0;
    predict_slots = 1'b0;
    spills_accepted = 0;
    fills_accepted = 0;
    onchip_decisions = 0;
    overflow_decisions = 0;
    max_onchip_latency = 0;
    exact_latency_fills = 0;
    last_fill_accept_edge = -1;
    last_spill_accept_edge = -1;
    set_form_weights(25, 25, 25, 25);
    clear_scoreboard();

    $display("test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
    wait_edges(8);
    release_reset();
    wait_edges(RESET_FIRST_EDGE);

    case (test_name)
      "workload":        test_workload();
      "reset":           test_reset();
      "overflow_latency": test_overflow_latency();
      "header_buffer":   test_header_buffer();
      "repark":          test_repark();
      "held":            test_held();
      "overflow":        test_overflow();
      "forms":           test_forms();
      "vectors":         test_vectors();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    settle($sformatf("end of %s", test_name));
    if (error_count == 0) begin
      $display("test %s passed after %0d edges", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
