// Top-level testbench
module spc_top_tb;
  import spc_pkg::*;

  localparam int WAVES = 1 << WAVE_BITS;
  localparam int INDEXES = 1 << INDEX_BITS;
  localparam int WAVE_REGS = BANKS * INDEXES;
  localparam int FREE_RESET = GRANULE_ROWS * COLUMNS;
  localparam int HALF_BITS = REG_BITS / 2;
  localparam int L1_OUTSTANDING = 32;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_L1_BASE = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_STORED = 8'h0C;
  localparam logic [7:0] ADDR_OVERFLOWED = 8'h10;
  localparam logic [7:0] ADDR_FILLED = 8'h14;
  localparam logic [7:0] ADDR_FREE = 8'h20;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERROR register bits
  localparam int ERROR_PARK = 16;
  localparam int ERROR_RESUME = 17;
  localparam int ERROR_REPORT = 18;

  // First edge at which each port transfers, counted from the rising edge of its reset pin (edge 1 is the first
  // rising clock edge after it). After rst_n the AXI ports open at aclk edge FIRST_ACLK_EDGE_AXI_CORE in either
  // phase of aclk.
  localparam int FIRST_EDGE_SCH = 6;
  localparam int FIRST_EDGE_RF = 7;
  localparam int FIRST_EDGE_L1 = 6;
  localparam int FIRST_ACLK_EDGE_AXI_CORE = 4;
  localparam int FIRST_ACLK_EDGE_AXI = 4;

  // First edge, counted from the fall of a reset pin, from which no transfer may happen
  localparam int QUIET_EDGE_TOP = 5;
  localparam int QUIET_EDGE_RF = 6;
  localparam int QUIET_EDGE_AXI_CORE = 8;
  localparam int QUIET_ACLK_EDGE_AXI = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real period_ns = 1.111;

  // register file links
  logic [BANKS-1:0]             rf_spill_valid = '0;
  logic [BANKS-1:0]             rf_spill_ready;
  logic [BANKS*WAVE_BITS-1:0]   rf_spill_wave = '0;
  logic [BANKS*INDEX_BITS-1:0]  rf_spill_index = '0;
  logic [BANKS*REG_BITS-1:0]    rf_spill_data = '0;
  logic [BANKS-1:0]             rf_fill_valid;
  logic [BANKS-1:0]             rf_fill_ready = '1;
  logic [BANKS*WAVE_BITS-1:0]   rf_fill_wave;
  logic [BANKS*INDEX_BITS-1:0]  rf_fill_index;
  logic [BANKS*REG_BITS-1:0]    rf_fill_data;

  // scheduler link
  logic                         sch_park_valid = 1'b0;
  logic                         sch_park_ready;
  logic [WAVE_BITS-1:0]         sch_park_wave = '0;
  logic                         sch_resume_valid = 1'b0;
  logic                         sch_resume_ready;
  logic [WAVE_BITS-1:0]         sch_resume_wave = '0;
  logic                         sch_park_done_valid;
  logic [WAVE_BITS-1:0]         sch_park_done_wave;
  logic                         sch_resume_done_valid;
  logic [WAVE_BITS-1:0]         sch_resume_done_wave;
  logic                         sch_error_valid;
  logic                         sch_error_resume;
  logic [WAVE_BITS-1:0]         sch_error_wave;

  // L1 port
  logic                         l1_req_valid;
  logic                         l1_req_ready = 1'b0;
  logic                         l1_req_write;
  logic [L1_ADDR_BITS-1:0]      l1_req_addr;
  logic [L1_DATA_BITS-1:0]      l1_req_data;
  logic                         l1_rsp_valid = 1'b0;
  logic                         l1_rsp_ready;
  logic                         l1_rsp_write = 1'b0;
  logic [L1_DATA_BITS-1:0]      l1_rsp_data = '0;

  // AXI4-Lite
  logic                         axi_awvalid = 1'b0;
  logic                         axi_awready;
  logic [7:0]                   axi_awaddr = '0;
  logic [2:0]                   axi_awprot = '0;
  logic                         axi_wvalid = 1'b0;
  logic                         axi_wready;
  logic [31:0]                  axi_wdata = '0;
  logic [3:0]                   axi_wstrb = '0;
  logic                         axi_bvalid;
  logic                         axi_bready = 1'b0;
  logic [1:0]                   axi_bresp;
  logic                         axi_arvalid = 1'b0;
  logic                         axi_arready;
  logic [7:0]                   axi_araddr = '0;
  logic [2:0]                   axi_arprot = '0;
  logic                         axi_rvalid;
  logic                         axi_rready = 1'b0;
  logic [31:0]                  axi_rdata;
  logic [1:0]                   axi_rresp;

  // scan
  logic                         scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

  // AXI master drives at the pins
  logic                         axi_awvalid_pin = 1'b0;
  logic [7:0]                   axi_awaddr_pin = '0;
  logic                         axi_wvalid_pin = 1'b0;
  logic [31:0]                  axi_wdata_pin = '0;
  logic [3:0]                   axi_wstrb_pin = '0;
  logic                         axi_bready_pin = 1'b0;
  logic                         axi_arvalid_pin = 1'b0;
  logic [7:0]                   axi_araddr_pin = '0;
  logic                         axi_rready_pin = 1'b0;

  // Pass the AXI master's drives to the pins at the falling clk edge. Verilator runs a '<=' in the tasks called from
  // an initial block as '=', so a drive at the aclk edge would race the slave's flops.
  always @(negedge clk) begin
    axi_awvalid_pin <= axi_awvalid;
    axi_awaddr_pin <= axi_awaddr;
    axi_wvalid_pin <= axi_wvalid;
    axi_wdata_pin <= axi_wdata;
    axi_wstrb_pin <= axi_wstrb;
    axi_bready_pin <= axi_bready;
    axi_arvalid_pin <= axi_arvalid;
    axi_araddr_pin <= axi_araddr;
    axi_rready_pin <= axi_rready;
  end

  spc_top dut (
    .*,
    .axi_awvalid (axi_awvalid_pin),
    .axi_awaddr  (axi_awaddr_pin),
    .axi_wvalid  (axi_wvalid_pin),
    .axi_wdata   (axi_wdata_pin),
    .axi_wstrb   (axi_wstrb_pin),
    .axi_bready  (axi_bready_pin),
    .axi_arvalid (axi_arvalid_pin),
    .axi_araddr  (axi_araddr_pin),
    .axi_rready  (axi_rready_pin)
  );

  // Generate aclk from clk so that both rising edges fall in one time step, because the registers cross between
  // the domains without synchronizers.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // cycle and edge counters
  int cycle = 0;
  int core_edges = 0;
  int core_aclk_edges = 0;
  int axi_aclk_edges = 0;
  int core_reset_edges = 0;
  int axi_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_edges <= rst_n ? core_edges + 1 : 0;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  // note the clk edge of the first aclk edge after rst_n, which tells the aclk phase
  int axi_open_aclk_edge = FIRST_ACLK_EDGE_AXI_CORE;
  int first_aclk_clk_edge = -1;

  always @(posedge aclk) begin
    if (rst_n && core_aclk_edges == 0) begin
      first_aclk_clk_edge = core_edges + 1;
    end
  end

  always @(posedge aclk) begin
    core_aclk_edges <= rst_n ? core_aclk_edges + 1 : 0;
    axi_aclk_edges <= aresetn ? axi_aclk_edges + 1 : 0;
    axi_reset_edges <= aresetn ? 0 : axi_reset_edges + 1;
  end

  // error log
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling the model loops.
  int lane_count = LANES;
  int index_count = INDEXES;
  int bank_count = BANKS;
  int wave_count = WAVES;
  int entry_count = ENTRIES;

  // xorshift generator, seeded from +seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Register patterns

  function automatic logic [REG_BITS-1:0] make_register(int form);
    logic [REG_BITS-1:0] value;
    logic [LANE_BITS-1:0] base;
    logic [LANE_BITS-1:0] delta;

    base = random32();
    if (chance(25)) begin
      base = 32'hFFFF_FFC0 + (random32() % 64);
    end
    value[LANE_BITS-1:0] = base;
    for (int lane = 1; lane < lane_count; lane++) begin
      case (form)
        0: delta = '0;
        1: delta = 32'(random_range(-128, 127));
        2: delta = 32'(random_range(-32768, 32767));
        default: delta = random32();
      endcase
      value[lane*LANE_BITS +: LANE_BITS] = base + delta;
    end

    // place edge values in some lanes
    case (form)
      1: begin
        value[1*LANE_BITS +: LANE_BITS] = base + 32'd127;
        value[2*LANE_BITS +: LANE_BITS] = base - 32'd128;
      end
      2: begin
        value[1*LANE_BITS +: LANE_BITS] = base + 32'd32767;
        value[2*LANE_BITS +: LANE_BITS] = base - 32'd32768;
        value[3*LANE_BITS +: LANE_BITS] = base + 32'd128;
      end
      3: begin
        value[5*LANE_BITS +: LANE_BITS] = base + 32'h0001_0000;
      end
      default: begin
      end
    endcase
    return value;
  endfunction

  // Pick a form at random, or the one that spill_form names. Form 4 is uniform or raw, to mix on-chip stores with
  // overflows in a full store.
  int spill_form = -1;

  function automatic logic [REG_BITS-1:0] random_register();
    int pick;
    if (spill_form == 4) begin
      return make_register(chance(50) ? 0 : 3);
    end
    if (spill_form >= 0) begin
      return make_register(spill_form);
    end
    pick = random_range(0, 99);
    if (pick < 15) begin
      return make_register(0);
    end
    if (pick < 50) begin
      return make_register(1);
    end
    if (pick < 75) begin
      return make_register(2);
    end
    return make_register(3);
  endfunction

  // granules taken on chip by a register, by the smallest fitting form
  function automatic int granules_of(logic [REG_BITS-1:0] value, bit compress);
    logic [LANE_BITS-1:0] base;
    logic signed [LANE_BITS-1:0] delta;
    bit uniform;
    bit fits8;
    bit fits16;

    if (!compress) begin
      return 4;
    end
    base = value[LANE_BITS-1:0];
    uniform = 1'b1;
    fits8 = 1'b1;
    fits16 = 1'b1;
    for (int lane = 1; lane < lane_count; lane++) begin
      delta = value[lane*LANE_BITS +: LANE_BITS] - base;
      if (delta != 0) begin
        uniform = 1'b0;
      end
      if (delta < -128 || delta > 127) begin
        fits8 = 1'b0;
      end
      if (delta < -32768 || delta > 32767) begin
        fits16 = 1'b0;
      end
    end
    if (uniform) begin
      return 0;
    end
    if (fits8) begin
      return 1;
    end
    if (fits16) begin
      return 2;
    end
    return 4;
  endfunction

  // Slot allocator: the lowest row that fits, the lowest free column or aligned pair in it
  function automatic bit allocate_slot(int bank, int granules, output int row, output int column);
    logic [COLUMNS-1:0] used;
    logic [COLUMNS-1:0] mask;
    row = -1;
    column = -1;
    for (int r = 0; r < row_count; r++) begin
      used = slot_used[bank][r];
      if (granules == 1) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (column < 0 && !used[c]) begin
            column = c;
          end
        end
      end else if (granules == 2) begin
        if (used[1:0] == 2'b00) begin
          column = 0;
        end else if (used[3:2] == 2'b00) begin
          column = 2;
        end
      end else if (used == '0) begin
        column = 0;
      end
      if (column >= 0) begin
        row = r;
        mask = granules == 4 ? 4'b1111 : granules == 2 ? 4'b0011 << column : 4'b0001 << column;
        slot_used[bank][r] = used | mask;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void free_slot(int bank, int entry);
    int granules;
    logic [COLUMNS-1:0] mask;
    granules = entry_granules[bank][entry];
    if (granules > 0) begin
      mask = granules == 4 ? 4'b1111 : granules == 2 ? 4'b0011 << entry_column[bank][entry] :
             4'b0001 << entry_column[bank][entry];
      slot_used[bank][entry_row[bank][entry]] &= ~mask;
    end
  endfunction

  // Scoreboard state

  typedef enum int {
    WAVE_IDLE,
    WAVE_PARKING,
    WAVE_PARKED,
    WAVE_RESUMING
  } wave_state_t;

  logic [REG_BITS-1:0] entry_data [BANKS][ENTRIES];
  bit entry_stored [BANKS][ENTRIES];
  bit entry_overflowed [BANKS][ENTRIES];
  int entry_granules [BANKS][ENTRIES];
  int entry_row [BANKS][ENTRIES];
  int entry_column [BANKS][ENTRIES];
  int expected_free [BANKS];
  logic [COLUMNS-1:0] slot_used [BANKS][GRANULE_ROWS];
  int row_count = GRANULE_ROWS;

  bit fill_pending [BANKS][ENTRIES];
  logic [REG_BITS-1:0] fill_data [BANKS][ENTRIES];
  bit fill_from_l1 [BANKS][ENTRIES];
  int pipeline_order [BANKS][$];
  int fills_outstanding = 0;
  bit l1_write_beat [BANKS][ENTRIES];
  bit l1_read_beat [BANKS][ENTRIES];

  wave_state_t wave_state [WAVES];
  int wave_spilled [WAVES];
  int wave_fills_left [WAVES];
  int wave_writes_sent [WAVES];
  int wave_write_acks [WAVES];
  int wave_overflows [WAVES];
  int park_accept_cycle [WAVES];
  int park_done_cycle [WAVES];
  int resume_accept_cycle [WAVES];
  int resume_done_cycle [WAVES];
  int parks_accepted = 0;
  int parks_done = 0;
  int resumes_accepted = 0;
  int resumes_done = 0;
  int sch_errors_seen = 0;
  int expected_sch_errors [$];

  // register models
  logic [1:0] ctrl_model = 2'b11;
  logic [31:0] l1_base_model = '0;
  logic [31:0] error_model = '0;
  logic [31:0] stored_model = '0;
  logic [31:0] overflowed_model = '0;
  logic [31:0] filled_model = '0;

  // traffic statistics
  int spills_taken = 0;
  int spills_dropped = 0;
  int fills_taken = 0;
  int l1_writes = 0;
  int l1_reads = 0;
  bit measure_park = 1'b0;
  bit measure_resume = 1'b0;
  int park_measured = 0;
  int park_first = -1;
  int park_last = -1;
  int resume_measured = 0;
  int resume_first = -1;
  int resume_last = -1;

  // agent controls
  bit core_in_reset = 1'b1;
  bit auto_spill = 1'b1;
  bit flush_core = 1'b0;
  int spill_gap_percent = 0;
  int fill_ready_percent = 100;
  logic [BANKS-1:0] fill_hold = '0;
  int l1_ready_percent = 100;
  bit l1_hold = 1'b0;
  bit l1_rsp_hold = 1'b0;
  int l1_outstanding_peak = 0;
  int l1_latency_min = 2;
  int l1_latency_max = 6;

  // After an edge with scan_en high the banks no longer hold what the scoreboard expects, so the checks of the
  // links stand aside and the fill links are only recorded until the next core reset.
  bit scan_window = 1'b0;

  // first transfers after a reset
  bit report_release = 1'b0;
  int first_park_edge = -1;
  int first_resume_edge = -1;
  int first_spill_edge = -1;
  int first_l1_ready_edge = -1;

  function automatic void clear_core_model();
    for (int b = 0; b < bank_count; b++) begin
      expected_free[b] = FREE_RESET;
      for (int r = 0; r < row_count; r++) begin
        slot_used[b][r] = '0;
      end
      for (int e = 0; e < entry_count; e++) begin
        entry_stored[b][e] = 1'b0;
        entry_overflowed[b][e] = 1'b0;
        entry_granules[b][e] = 0;
        fill_pending[b][e] = 1'b0;
        fill_from_l1[b][e] = 1'b0;
        l1_write_beat[b][e] = 1'b0;
        l1_read_beat[b][e] = 1'b0;
      end
      pipeline_order[b].delete();
    end
    fills_outstanding = 0;
    for (int w = 0; w < wave_count; w++) begin
      wave_state[w] = WAVE_IDLE;
      wave_spilled[w] = 0;
      wave_fills_left[w] = 0;
      wave_writes_sent[w] = 0;
      wave_write_acks[w] = 0;
      wave_overflows[w] = 0;
    end
    expected_sch_errors.delete();
    ctrl_model = 2'b11;
    l1_base_model = '0;
    error_model = '0;
    stored_model = '0;
    overflowed_model = '0;
    filled_model = '0;
  endfunction

  // Expected sequencer behaviour

  function automatic void expect_sch_error(bit resume, int wave);
    expected_sch_errors.push_back({resume, wave[WAVE_BITS-1:0]});
    error_model[resume ? ERROR_RESUME : ERROR_PARK] = 1'b1;
  endfunction

  // Fill expectations start at the resume, whose broadcast takes every entry of the wave out of the store.
  function automatic void start_fills(int wave);
    for (int b = 0; b < bank_count; b++) begin
      for (int index = 0; index < index_count; index++) begin
        int entry;
        entry = wave * INDEXES + index;
        if (fill_pending[b][entry]) begin
          fail($sformatf("resume of wave %0d while bank %0d index %0d is still due", wave, b, index));
        end
        fill_pending[b][entry] = 1'b1;
        fills_outstanding++;
        fill_from_l1[b][entry] = entry_stored[b][entry] && entry_overflowed[b][entry];
        if (!fill_from_l1[b][entry]) begin
          pipeline_order[b].push_back(entry);
        end
        if (entry_stored[b][entry]) begin
          fill_data[b][entry] = entry_data[b][entry];
          expected_free[b] += entry_granules[b][entry];
          free_slot(b, entry);
        end else begin
          fill_data[b][entry] = '0;
          error_model[8 + b] = 1'b1;
        end
        entry_stored[b][entry] = 1'b0;
        entry_overflowed[b][entry] = 1'b0;
        entry_granules[b][entry] = 0;
      end
    end
    wave_fills_left[wave] = WAVE_REGS;
  endfunction

  typedef struct packed {
    logic [WAVE_BITS-1:0]  wave;
    logic [INDEX_BITS-1:0] index;
    logic [REG_BITS-1:0]   data;
  } spill_t;

  spill_t spill_queue [BANKS][$];
  spill_t scan_returns [BANKS][$];

  function automatic void queue_wave_spills(int wave);
    for (int index = 0; index < index_count; index++) begin
      for (int b = 0; b < bank_count; b++) begin
        spill_t spill;
        spill.wave = wave[WAVE_BITS-1:0];
        spill.index = index[INDEX_BITS-1:0];
        spill.data = random_register();
        spill_queue[b].push_back(spill);
      end
    end
  endfunction

  function automatic void on_park_accepted(int wave);
    parks_accepted++;
    park_accept_cycle[wave] = cycle;
    case (wave_state[wave])
      WAVE_IDLE: begin
        wave_state[wave] = WAVE_PARKING;
        wave_spilled[wave] = 0;
        wave_writes_sent[wave] = 0;
        wave_write_acks[wave] = 0;
        wave_overflows[wave] = 0;
        if (auto_spill) begin
          queue_wave_spills(wave);
        end
      end
      WAVE_PARKING, WAVE_PARKED: begin
        expect_sch_error(1'b0, wave);
      end
      default: begin
        fail($sformatf("park of wave %0d taken while resuming, with %0d registers due", wave, wave_fills_left[wave]));
      end
    endcase
  endfunction

  function automatic bit park_complete(int wave);
    return wave_spilled[wave] == WAVE_REGS && wave_writes_sent[wave] == 2 * wave_overflows[wave] &&
           wave_write_acks[wave] == 2 * wave_overflows[wave];
  endfunction

  function automatic void on_resume_accepted(int wave);
    resumes_accepted++;
    resume_accept_cycle[wave] = cycle;
    case (wave_state[wave])
      WAVE_PARKED: begin
        wave_state[wave] = WAVE_RESUMING;
        start_fills(wave);
      end
      WAVE_IDLE, WAVE_RESUMING: begin
        expect_sch_error(1'b1, wave);
      end
      default: begin
        fail($sformatf("resume of wave %0d taken while parking, %0d registers spilled", wave, wave_spilled[wave]));
      end
    endcase
  endfunction

  function automatic void on_park_done(int wave);
    parks_done++;
    park_done_cycle[wave] = cycle;
    if (wave_state[wave] != WAVE_PARKING) begin
      fail($sformatf("park done of wave %0d in state %s", wave, wave_state[wave].name()));
    end else if (!park_complete(wave)) begin
      fail($sformatf("park done of wave %0d after %0d spills and %0d of %0d write acknowledgements", wave,
                     wave_spilled[wave], wave_write_acks[wave], 2 * wave_overflows[wave]));
      wave_state[wave] = WAVE_PARKED;
    end else begin
      wave_state[wave] = WAVE_PARKED;
    end
  endfunction

  function automatic void on_resume_done(int wave);
    resumes_done++;
    resume_done_cycle[wave] = cycle;
    if (wave_state[wave] != WAVE_RESUMING) begin
      fail($sformatf("resume done of wave %0d in state %s", wave, wave_state[wave].name()));
    end else if (wave_fills_left[wave] != 0) begin
      fail($sformatf("resume done of wave %0d with %0d registers still due", wave, wave_fills_left[wave]));
      wave_state[wave] = WAVE_IDLE;
    end else begin
      wave_state[wave] = WAVE_IDLE;
    end
  endfunction

  function automatic void on_sch_error(bit resume, int wave);
    int found;
    sch_errors_seen++;
    found = -1;
    foreach (expected_sch_errors[k]) begin
      if (found < 0 && expected_sch_errors[k] == {resume, wave[WAVE_BITS-1:0]}) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected scheduler error, resume %0d wave %0d", resume, wave));
    end else begin
      expected_sch_errors.delete(found);
    end
  endfunction

  function automatic void on_spill_taken(int bank, spill_t spill);
    int wave;
    int entry;
    int granules;
    int row;
    int column;
    bit found;
    wave = int'(spill.wave);
    entry = int'({spill.wave, spill.index});
    spills_taken++;
    if (measure_park) begin
      park_measured++;
      if (park_first < 0) begin
        park_first = cycle;
      end
      park_last = cycle;
    end

    // drop a spill to a stored entry
    if (entry_stored[bank][entry]) begin
      spills_dropped++;
      error_model[bank] = 1'b1;
      return;
    end

    // store on chip where a slot is found, else overflow
    entry_stored[bank][entry] = 1'b1;
    entry_data[bank][entry] = spill.data;
    granules = granules_of(spill.data, ctrl_model[1]);
    found = 1'b0;
    if (ctrl_model[0]) begin
      found = granules == 0 || allocate_slot(bank, granules, row, column);
    end
    if (found) begin
      entry_overflowed[bank][entry] = 1'b0;
      entry_granules[bank][entry] = granules;
      entry_row[bank][entry] = row;
      entry_column[bank][entry] = column;
      expected_free[bank] -= granules;
      stored_model++;
    end else begin
      entry_overflowed[bank][entry] = 1'b1;
      entry_granules[bank][entry] = 0;
      overflowed_model++;
      wave_overflows[wave]++;
    end

    // count it for the park, or expect an unexpected report
    if (wave_state[wave] == WAVE_PARKING) begin
      wave_spilled[wave]++;
    end else begin
      error_model[ERROR_REPORT] = 1'b1;
    end
  endfunction

  function automatic void on_fill_taken(int bank, int wave, int index, logic [REG_BITS-1:0] data);
    int entry;
    entry = wave * INDEXES + index;
    fills_taken++;
    filled_model++;
    if (measure_resume) begin
      resume_measured++;
      if (resume_first < 0) begin
        resume_first = cycle;
      end
      resume_last = cycle;
    end
    if (!fill_pending[bank][entry]) begin
      fail($sformatf("bank %0d returned wave %0d index %0d, which is not due", bank, wave, index));
      return;
    end
    if (data !== fill_data[bank][entry]) begin
      fail($sformatf("bank %0d wave %0d index %0d returned %h, expected %h", bank, wave, index, data,
                     fill_data[bank][entry]));
    end

    // registers from the pipeline leave in broadcast order
    if (!fill_from_l1[bank][entry]) begin
      if (pipeline_order[bank].size() == 0 || pipeline_order[bank][0] != entry) begin
        fail($sformatf("bank %0d returned wave %0d index %0d out of broadcast order", bank, wave, index));
        foreach (pipeline_order[bank][k]) begin
          if (pipeline_order[bank][k] == entry) begin
            pipeline_order[bank].delete(k);
            break;
          end
        end
      end else begin
        void'(pipeline_order[bank].pop_front());
      end
    end
    fill_pending[bank][entry] = 1'b0;
    fills_outstanding--;
    wave_fills_left[wave]--;
  endfunction

  // a transfer while the logic behind a port is in reset
  function automatic void reset_transfer(string port, int quiet_edge);
    if (core_reset_edges + 1 >= quiet_edge) begin
      fail($sformatf("%s transferred at edge %0d of its reset", port, core_reset_edges + 1));
    end
  endfunction

  // Register file model, spill side

  bit spill_busy [BANKS];
  spill_t spill_current [BANKS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rf_spill_valid[b] && rf_spill_ready[b]) begin
        if (!rst_n || core_in_reset) begin
          reset_transfer($sformatf("rf_spill[%0d]", b), QUIET_EDGE_RF);
        end else begin
          if (first_spill_edge < 0) begin
            first_spill_edge = core_edges + 1;
          end
          on_spill_taken(b, spill_current[b]);
        end
        spill_busy[b] = 1'b0;
      end
      if (flush_core) begin
        spill_busy[b] = 1'b0;
      end
      if (!spill_busy[b] && spill_queue[b].size() > 0 && !chance(spill_gap_percent)) begin
        spill_current[b] = spill_queue[b].pop_front();
        spill_busy[b] = 1'b1;
      end
      rf_spill_valid[b] <= spill_busy[b];
      rf_spill_wave[b*WAVE_BITS +: WAVE_BITS] <= spill_busy[b] ? spill_current[b].wave : '0;
      rf_spill_index[b*INDEX_BITS +: INDEX_BITS] <= spill_busy[b] ? spill_current[b].index : '0;
      rf_spill_data[b*REG_BITS +: REG_BITS] <= spill_busy[b] ? spill_current[b].data : '0;
    end
  end

  // Register file model, fill side

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rf_fill_valid[b] && rf_fill_ready[b] && rst_n && !core_in_reset) begin
        if (scan_window) begin
          scan_returns[b].push_back({rf_fill_wave[b*WAVE_BITS +: WAVE_BITS], rf_fill_index[b*INDEX_BITS +: INDEX_BITS],
                                     rf_fill_data[b*REG_BITS +: REG_BITS]});
        end else begin
          on_fill_taken(b, int'(rf_fill_wave[b*WAVE_BITS +: WAVE_BITS]),
                        int'(rf_fill_index[b*INDEX_BITS +: INDEX_BITS]), rf_fill_data[b*REG_BITS +: REG_BITS]);
        end
      end
      rf_fill_ready[b] <= !fill_hold[b] && chance(fill_ready_percent);
    end
  end

  // Scheduler model

  typedef struct {
    int wave;
    int at_cycle;
  } sch_request_t;

  sch_request_t park_queue [$];
  sch_request_t resume_queue [$];
  bit park_busy = 1'b0;
  bit resume_busy = 1'b0;
  sch_request_t park_current;
  sch_request_t resume_current;
  bit park_taken;
  bit resume_taken;
  bit resume_before_park;
  bit record_resumes = 1'b0;
  int resume_cycles [$];

  always @(posedge clk) begin
    // take done and error pulses before new requests of the same edge
    if (rst_n && !core_in_reset && !scan_window) begin
      if (sch_park_done_valid) begin
        on_park_done(int'(sch_park_done_wave));
      end
      if (sch_resume_done_valid) begin
        on_resume_done(int'(sch_resume_done_wave));
      end
      if (sch_error_valid) begin
        on_sch_error(sch_error_resume, int'(sch_error_wave));
      end
    end

    park_taken = sch_park_valid && sch_park_ready;
    resume_taken = sch_resume_valid && sch_resume_ready;
    if (resume_taken && record_resumes) begin
      resume_cycles.push_back(cycle);
    end
    if ((park_taken || resume_taken) && (!rst_n || core_in_reset)) begin
      reset_transfer("scheduler link", QUIET_EDGE_TOP);
    end else begin
      if (park_taken && first_park_edge < 0) begin
        first_park_edge = core_edges + 1;
      end
      if (resume_taken && first_resume_edge < 0) begin
        first_resume_edge = core_edges + 1;
      end

      // Both requests of one edge are judged by the state before it, so an idle wave refuses the resume first.
      resume_before_park = resume_taken && park_taken && resume_current.wave == park_current.wave &&
                     wave_state[park_current.wave] == WAVE_IDLE;
      if (resume_before_park) begin
        on_resume_accepted(resume_current.wave);
      end
      if (park_taken) begin
        on_park_accepted(park_current.wave);
      end
      if (resume_taken && !resume_before_park) begin
        on_resume_accepted(resume_current.wave);
      end
    end
    if (park_taken) begin
      park_busy = 1'b0;
    end
    if (resume_taken) begin
      resume_busy = 1'b0;
    end
    if (flush_core) begin
      park_busy = 1'b0;
      resume_busy = 1'b0;
    end

    // present the next requests when their cycle comes
    if (!park_busy && park_queue.size() > 0 && cycle + 1 >= park_queue[0].at_cycle) begin
      park_current = park_queue.pop_front();
      park_busy = 1'b1;
    end
    if (!resume_busy && resume_queue.size() > 0 && cycle + 1 >= resume_queue[0].at_cycle) begin
      resume_current = resume_queue.pop_front();
      resume_busy = 1'b1;
    end
    sch_park_valid <= park_busy;
    sch_park_wave <= park_busy ? park_current.wave[WAVE_BITS-1:0] : '0;
    sch_resume_valid <= resume_busy;
    sch_resume_wave <= resume_busy ? resume_current.wave[WAVE_BITS-1:0] : '0;
  end

  // L1 model

  typedef struct {
    bit write;
    logic [L1_DATA_BITS-1:0] data;
    int due;
    int wave;
  } l1_response_t;

  logic [L1_DATA_BITS-1:0] l1_memory [logic [L1_ADDR_BITS-1:0]];
  l1_response_t l1_responses [$];
  bit l1_rsp_busy = 1'b0;
  l1_response_t l1_rsp_current;
  int l1_last_due = 0;

  function automatic void on_l1_request(bit write, logic [L1_ADDR_BITS-1:0] address, logic [L1_DATA_BITS-1:0] data);
    int bank;
    int entry;
    int wave;
    int beat;
    l1_response_t response;

    bank = int'(address[17:15]);
    entry = int'(address[14:6]);
    beat = int'(address[5]);
    wave = entry / INDEXES;
    if (address[31:18] != l1_base_model[31:18] || address[4:0] != 5'd0) begin
      fail($sformatf("L1 address %h does not match base %h", address, l1_base_model));
    end

    // check a write against the spilled register
    if (write) begin
      if (beat != int'(l1_write_beat[bank][entry])) begin
        fail($sformatf("L1 write beat %0d of bank %0d entry %0d out of order", beat, bank, entry));
      end
      l1_write_beat[bank][entry] = !beat[0];
      l1_writes++;
      wave_writes_sent[wave]++;
      if (!entry_stored[bank][entry] || !entry_overflowed[bank][entry]) begin
        fail($sformatf("L1 write to bank %0d entry %0d, which did not overflow", bank, entry));
      end else if (data !== entry_data[bank][entry][beat*HALF_BITS +: HALF_BITS]) begin
        fail($sformatf("L1 write beat %0d of bank %0d entry %0d carries wrong data", beat, bank, entry));
      end
      l1_memory[address] = data;
      response.data = '0;
    end else begin
      if (beat != int'(l1_read_beat[bank][entry])) begin
        fail($sformatf("L1 read beat %0d of bank %0d entry %0d out of order", beat, bank, entry));
      end
      l1_read_beat[bank][entry] = !beat[0];
      l1_reads++;
      if (!fill_pending[bank][entry] || !fill_from_l1[bank][entry]) begin
        fail($sformatf("L1 read of bank %0d entry %0d, which is not being filled", bank, entry));
      end
      if (l1_memory.exists(address)) begin
        response.data = l1_memory[address];
      end else begin
        fail($sformatf("L1 read of address %h, never written", address));
        response.data = '0;
      end
    end

    // answer in request order after a random delay
    response.write = write;
    response.wave = wave;
    response.due = cycle + random_range(l1_latency_min, l1_latency_max);
    if (response.due < l1_last_due) begin
      response.due = l1_last_due;
    end
    l1_last_due = response.due;
    l1_responses.push_back(response);
  endfunction

  always @(posedge clk) begin
    if (first_l1_ready_edge < 0 && rst_n && !core_in_reset && l1_rsp_ready) begin
      first_l1_ready_edge = core_edges + 1;
    end

    if (l1_req_valid && l1_req_ready) begin
      if (!rst_n || core_in_reset) begin
        reset_transfer("l1_req", QUIET_EDGE_TOP);
      end else begin
        on_l1_request(l1_req_write, l1_req_addr, l1_req_data);
      end
    end
    l1_req_ready <= !l1_hold && chance(l1_ready_percent);

    if (l1_rsp_valid && l1_rsp_ready) begin
      if (l1_rsp_current.write && !flush_core) begin
        wave_write_acks[l1_rsp_current.wave]++;
      end
      l1_rsp_busy = 1'b0;
    end
    if (flush_core) begin
      l1_rsp_busy = 1'b0;
      l1_responses.delete();
      l1_last_due = 0;
    end
    if (l1_responses.size() > l1_outstanding_peak) begin
      l1_outstanding_peak = l1_responses.size();
    end
    if (l1_responses.size() + int'(l1_rsp_busy) > L1_OUTSTANDING) begin
      fail($sformatf("%0d L1 requests outstanding, more than %0d", l1_responses.size() + int'(l1_rsp_busy),
                     L1_OUTSTANDING));
    end
    if (!l1_rsp_busy && !l1_rsp_hold && l1_responses.size() > 0 && cycle + 1 >= l1_responses[0].due) begin
      l1_rsp_current = l1_responses.pop_front();
      l1_rsp_busy = 1'b1;
    end
    l1_rsp_valid <= l1_rsp_busy;
    l1_rsp_write <= l1_rsp_busy && l1_rsp_current.write;
    l1_rsp_data <= l1_rsp_busy ? l1_rsp_current.data : '0;
  end

  // A flush lasts one edge and stands for the reset of the register file, scheduler and L1 sides.
  always @(posedge clk) begin
    if (flush_core) begin
      flush_core <= 1'b0;
    end
  end

  // Valid and payload held until taken

  bit fill_waiting [BANKS];
  logic [WAVE_BITS+INDEX_BITS+REG_BITS-1:0] fill_waiting_payload [BANKS];
  bit l1_waiting = 1'b0;
  logic [L1_ADDR_BITS+L1_DATA_BITS:0] l1_waiting_payload;

  always @(posedge clk) begin
    if (!rst_n || core_in_reset || scan_window) begin
      l1_waiting = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fill_waiting[b] = 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (fill_waiting[b] && (!rf_fill_valid[b] || fill_waiting_payload[b] !== {rf_fill_wave[b*WAVE_BITS +: WAVE_BITS],
            rf_fill_index[b*INDEX_BITS +: INDEX_BITS], rf_fill_data[b*REG_BITS +: REG_BITS]})) begin
          fail($sformatf("bank %0d fill link dropped or changed a register before it was taken", b));
        end
        fill_waiting[b] = rf_fill_valid[b] && !rf_fill_ready[b];
        fill_waiting_payload[b] = {rf_fill_wave[b*WAVE_BITS +: WAVE_BITS], rf_fill_index[b*INDEX_BITS +: INDEX_BITS],
                                   rf_fill_data[b*REG_BITS +: REG_BITS]};
      end
      if (l1_waiting && (!l1_req_valid || l1_waiting_payload !== {l1_req_write, l1_req_addr, l1_req_data})) begin
        fail("L1 request dropped or changed before it was taken");
      end
      l1_waiting = l1_req_valid && !l1_req_ready;
      l1_waiting_payload = {l1_req_write, l1_req_addr, l1_req_data};

      // l1_rsp_ready stays high out of reset
      if (!l1_rsp_ready && core_edges >= FIRST_EDGE_L1 + 4) begin
        fail("l1_rsp_ready low out of reset");
      end
    end
  end

  // print the AXI channels around a reset
  bit report_axi = 1'b0;

  always @(posedge aclk) begin
    if (report_axi) begin
      $display("  aclk: aw %b%b %h w %b%b %h b %b%b %b ar %b%b %h r %b%b %h %b", axi_awvalid, axi_awready, axi_awaddr,
               axi_wvalid, axi_wready, axi_wdata, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready,
               axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
    end
  end

  // Reset monitors

  // print the readies at the first edges after a release
  always @(posedge clk) begin
    if (rst_n && core_edges < 8 && report_release) begin
      $display("  core edge %0d: sch_park_ready %b sch_resume_ready %b l1_rsp_ready %b rf_spill_ready %b axi_awready %b axi_wready %b",
               core_edges + 1, sch_park_ready, sch_resume_ready, l1_rsp_ready, rf_spill_ready, axi_awready, axi_wready);
    end
  end

  always @(posedge clk) begin
    if (!rst_n && core_reset_edges + 1 >= QUIET_EDGE_RF) begin
      if (rf_spill_ready != '0 || rf_fill_valid != '0) begin
        fail("register file link ready or valid during rst_n");
      end
    end
    if (!rst_n && core_reset_edges + 1 >= QUIET_EDGE_TOP) begin
      if (sch_park_ready || sch_resume_ready || sch_park_done_valid || sch_resume_done_valid || sch_error_valid) begin
        fail("scheduler link ready or valid during rst_n");
      end
      if (l1_req_valid || l1_rsp_ready) begin
        fail("L1 valid or ready during rst_n");
      end
    end

    // The write flag is reset with the port register, so it is low from the edge after the logic takes rst_n.
    if (!rst_n && core_reset_edges + 1 >= QUIET_EDGE_TOP + 1 && l1_req_write) begin
      fail("l1_req_write high during rst_n");
    end
  end

  always @(posedge aclk) begin
    if (!rst_n && core_reset_edges + 1 >= QUIET_EDGE_AXI_CORE) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI ready during rst_n");
      end
    end
    if (!aresetn && axi_reset_edges + 1 >= QUIET_ACLK_EDGE_AXI) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI ready or valid during aresetn");
      end
    end
  end

  // Common sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for a wave state, with a bound
  task automatic wait_parked(int wave, int limit);
    int waited;
    waited = 0;
    while (wave_state[wave] != WAVE_PARKED && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (wave_state[wave] != WAVE_PARKED) begin
      fail($sformatf("wave %0d not parked after %0d cycles (%s, %0d spilled, %0d acks)", wave, limit,
                     wave_state[wave].name(), wave_spilled[wave], wave_write_acks[wave]));
    end
  endtask

  task automatic wait_idle(int wave, int limit);
    int waited;
    waited = 0;
    while (wave_state[wave] != WAVE_IDLE && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (wave_state[wave] != WAVE_IDLE) begin
      fail($sformatf("wave %0d not idle after %0d cycles (%s, %0d registers due)", wave, limit,
                     wave_state[wave].name(), wave_fills_left[wave]));
    end
  endtask

  function automatic bit core_busy();
    bit busy;
    busy = fills_outstanding != 0 || park_queue.size() != 0 || resume_queue.size() != 0 || park_busy ||
           resume_busy || l1_responses.size() != 0 || l1_rsp_busy;
    for (int b = 0; b < bank_count; b++) begin
      busy |= spill_queue[b].size() != 0 || spill_busy[b];
    end
    for (int w = 0; w < wave_count; w++) begin
      busy |= wave_state[w] == WAVE_PARKING || wave_state[w] == WAVE_RESUMING;
    end
    return busy;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (core_busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (core_busy()) begin
      fail($sformatf("traffic still busy after %0d cycles: %0d fills due", limit, fills_outstanding));
      for (int w = 0; w < wave_count; w++) begin
        if (wave_state[w] == WAVE_PARKING || wave_state[w] == WAVE_RESUMING) begin
          $display("  wave %0d %s: %0d spilled, %0d acks of %0d, %0d registers due", w, wave_state[w].name(),
                   wave_spilled[w], wave_write_acks[w], 2 * wave_overflows[w], wave_fills_left[w]);
        end
      end
    end
    wait_cycles(24);
  endtask

  task automatic request_park(int wave, int at_cycle = 0);
    sch_request_t request;
    request.wave = wave;
    request.at_cycle = at_cycle;
    park_queue.push_back(request);
  endtask

  task automatic request_resume(int wave, int at_cycle = 0);
    sch_request_t request;
    request.wave = wave;
    request.at_cycle = at_cycle;
    resume_queue.push_back(request);
  endtask

  // AXI4-Lite master

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;

    @(posedge aclk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 200) begin
      @(posedge aclk);
      waited++;
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
    end
    axi_bready <= 1'b1;
    waited = 0;
    response = 2'b01;
    while (waited < 200) begin
      @(posedge aclk);
      waited++;
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
    end
    axi_bready <= 1'b0;
    if (waited >= 200) begin
      fail($sformatf("AXI write to %h got no response", address));
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    @(posedge aclk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    waited = 0;
    while (waited < 200) begin
      @(posedge aclk);
      waited++;
      if (axi_arvalid && axi_arready) begin
        break;
      end
    end
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    data = 32'hDEAD_BEEF;
    response = 2'b01;
    while (waited < 400) begin
      @(posedge aclk);
      waited++;
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
    end
    axi_rready <= 1'b0;
    if (waited >= 400) begin
      fail($sformatf("AXI read of %h got no response", address));
    end
  endtask

  function automatic logic [31:0] expected_register(logic [7:0] byte_address, output logic [1:0] response);
    logic [7:0] address;
    address = {byte_address[7:2], 2'b00};
    response = RESP_OKAY;
    case (address)
      ADDR_CTRL: return {30'd0, ctrl_model};
      ADDR_L1_BASE: return {l1_base_model[31:18], 18'd0};
      ADDR_ERROR: return error_model;
      ADDR_STORED: return stored_model;
      ADDR_OVERFLOWED: return overflowed_model;
      ADDR_FILLED: return filled_model;
      default: begin
        if (address >= ADDR_FREE && address < ADDR_FREE + 4 * BANKS && address[1:0] == 2'b00) begin
          return 32'(expected_free[(address - ADDR_FREE) / 4]);
        end
        response = RESP_SLVERR;
        return '0;
      end
    endcase
  endfunction

  task automatic check_read(logic [7:0] address, string name);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [1:0] expected_response;

    axi_read(address, data, response);
    expected = expected_register(address, expected_response);
    if (response !== expected_response) begin
      fail($sformatf("read of %s (%h) answered %b, expected %b", name, address, response, expected_response));
    end
    if (data !== expected) begin
      fail($sformatf("read of %s (%h) gave %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic write_register(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected_response;
    logic [31:0] merged;
    logic [31:0] mask;
    logic [7:0] address;

    axi_write(byte_address, data, strobe, response);
    address = {byte_address[7:2], 2'b00};
    for (int k = 0; k < 4; k++) begin
      mask[8*k +: 8] = {8{strobe[k]}};
    end

    // apply the write to the register models
    expected_response = RESP_OKAY;
    case (address)
      ADDR_CTRL: begin
        merged = {30'd0, ctrl_model};
        for (int k = 0; k < 4; k++) begin
          if (strobe[k]) begin
            merged[8*k +: 8] = data[8*k +: 8];
          end
        end
        ctrl_model = merged[1:0];
      end
      ADDR_L1_BASE: begin
        merged = l1_base_model;
        for (int k = 0; k < 4; k++) begin
          if (strobe[k]) begin
            merged[8*k +: 8] = data[8*k +: 8];
          end
        end
        l1_base_model = {merged[31:18], 18'd0};
      end
      ADDR_ERROR: error_model &= ~(data & mask);
      ADDR_STORED: stored_model = '0;
      ADDR_OVERFLOWED: overflowed_model = '0;
      ADDR_FILLED: filled_model = '0;
      default: begin
        if (!(address >= ADDR_FREE && address < ADDR_FREE + 4 * BANKS && address[1:0] == 2'b00)) begin
          expected_response = RESP_SLVERR;
        end
      end
    endcase
    if (response !== expected_response) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected_response));
    end
  endtask

  string register_names [14] = '{"CTRL", "L1_BASE", "ERROR", "STORED", "OVERFLOWED", "FILLED", "FREE_GRANULES0",
                                  "FREE_GRANULES1", "FREE_GRANULES2", "FREE_GRANULES3", "FREE_GRANULES4",
                                  "FREE_GRANULES5", "FREE_GRANULES6", "FREE_GRANULES7"};
  logic [7:0] register_addresses [14] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30,
                                          8'h34, 8'h38, 8'h3C};
  int register_count = 14;

  task automatic check_registers();
    $display("cycle %0d: checking the registers", cycle);
    for (int k = 0; k < register_count; k++) begin
      check_read(register_addresses[k], register_names[k]);
    end
  endtask

  task automatic start_up();
    clear_core_model();
    flush_core = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      spill_busy[b] = 1'b0;
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_in_reset = 1'b1;
    wait_cycles(16);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_in_reset = 1'b0;
    wait_cycles(12);
  endtask

  task automatic finish();
    wait_quiet(4000);
    if (expected_sch_errors.size() != 0) begin
      fail($sformatf("%0d expected scheduler errors never came", expected_sch_errors.size()));
    end
    $display("spills %0d (dropped %0d), fills %0d, L1 writes %0d, L1 reads %0d, parks %0d/%0d, resumes %0d/%0d",
             spills_taken, spills_dropped, fills_taken, l1_writes, l1_reads, parks_done, parks_accepted,
             resumes_done, resumes_accepted);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Tests

  // Park 16 waves back to back, then resume them back to back, with no stall anywhere.
  task automatic test_workload();
    real park_rate;
    real resume_rate;

    $display("park 16 waves back to back");
    write_register(ADDR_L1_BASE, 32'h5A5C_0000);
    measure_park = 1'b1;
    for (int w = 0; w < 16; w++) begin
      request_park(w);
    end
    for (int w = 0; w < 16; w++) begin
      wait_parked(w, 2000);
    end
    measure_park = 1'b0;
    check_registers();

    $display("resume 16 waves back to back");
    measure_resume = 1'b1;
    record_resumes = 1'b1;
    resume_cycles.delete();
    for (int w = 0; w < 16; w++) begin
      request_resume(w);
    end
    for (int w = 0; w < 16; w++) begin
      wait_idle(w, 2000);
    end
    measure_resume = 1'b0;
    record_resumes = 1'b0;
    check_registers();

    // with no park about and no resume waiting, the first five resumes transfer in consecutive cycles
    $display("resume transfers in cycles %p", resume_cycles);
    for (int r = 1; r < 5; r++) begin
      if (resume_cycles.size() <= r || resume_cycles[r] != resume_cycles[0] + r) begin
        fail($sformatf("back-to-back resume %0d did not transfer %0d cycles after the first", r, r));
      end
    end

    park_rate = park_measured / real'(park_last - park_first + 1);
    resume_rate = resume_measured / real'(resume_last - resume_first + 1);
    $display("parks: %0d registers in cycles %0d to %0d", park_measured, park_first, park_last);
    $display("resumes: %0d registers in cycles %0d to %0d", resume_measured, resume_first, resume_last);
    $display("FIGURE park_regs_per_cycle %0.3f", park_rate);
    $display("FIGURE resume_regs_per_cycle %0.3f", resume_rate);
    if (park_measured < 16 * WAVE_REGS || resume_measured < 16 * WAVE_REGS) begin
      fail("workload moved fewer than 16 waves each way");
    end

    // Fills win over spills at issue, so resumes keep eight registers a cycle while parks stream in.
    $display("resume 8 waves while 8 others park");
    for (int w = 0; w < 8; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    resume_measured = 0;
    resume_first = -1;
    resume_last = -1;
    measure_resume = 1'b1;
    for (int w = 0; w < 8; w++) begin
      request_resume(w);
      request_park(32 + w);
    end
    wait_quiet(3000);
    measure_resume = 1'b0;
    $display("resumes beside parks: %0d registers in cycles %0d to %0d", resume_measured, resume_first, resume_last);
    if (resume_measured != 8 * WAVE_REGS || resume_last - resume_first + 1 != 8 * INDEXES) begin
      fail("resumes slowed down by parks streaming beside them");
    end
    for (int w = 32; w < 40; w++) begin
      request_resume(w);
    end
    wait_quiet(2000);

    // mix parks, resumes and overflow under light backpressure
    $display("mixed traffic with backpressure");
    spill_gap_percent = 10;
    fill_ready_percent = 90;
    l1_ready_percent = 80;
    for (int w = 0; w < 8; w++) begin
      request_park(w);
    end
    for (int w = 0; w < 8; w++) begin
      wait_parked(w, 2000);
    end
    for (int w = 0; w < 8; w++) begin
      request_resume(w);
      request_park(16 + w);
    end
    wait_quiet(4000);
    write_register(ADDR_CTRL, 32'h2);
    for (int w = 24; w < 28; w++) begin
      request_park(w);
    end
    wait_quiet(4000);
    write_register(ADDR_CTRL, 32'h3);
    for (int w = 16; w < 28; w++) begin
      request_resume(w);
    end
    wait_quiet(4000);
    check_registers();
  endtask

  // Assert rst_n between edges and reset the register file, scheduler and L1 sides with it.
  task automatic assert_core_reset();
    #(period_ns * 0.4);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    flush_core = 1'b1;
    scan_window = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      spill_queue[b].delete();
    end
    park_queue.delete();
    resume_queue.delete();
    clear_core_model();
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    wait_cycles(12);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_cycles(12);
  endtask

  // The first register of each bank after a scan edge must be index 1, which the output register took from the
  // head of the queue, and the next six, from the queue places, must all be one value. A netlist with the top's
  // chains stitched shifts them on that edge, which can reset a bank; a bank that returns no register of the
  // resume first is left out for that reason.
  function automatic void check_scan_returns(int wave);
    spill_t kept;
    spill_t moved;
    int checked;
    int size;

    checked = 0;
    for (int b = 0; b < bank_count; b++) begin
      kept.wave = wave[WAVE_BITS-1:0];
      kept.index = 3'd0;
      kept.data = fill_data[b][wave * INDEXES];
      moved.wave = wave[WAVE_BITS-1:0];
      moved.index = 3'd1;
      moved.data = fill_data[b][wave * INDEXES + 1];
      size = scan_returns[b].size();
      if (size > 0 && scan_returns[b][0] === kept) begin
        fail($sformatf("bank %0d output register kept index 0 through the scan edge", b));
      end else if (size > 0 && scan_returns[b][0] === moved) begin
        checked++;
        if (size < 7) begin
          fail($sformatf("bank %0d returned %0d registers after the scan edge, expected 7 or more", b, size));
        end
        for (int k = 2; k < 7 && k < size; k++) begin
          if (scan_returns[b][k] !== scan_returns[b][1]) begin
            fail($sformatf("bank %0d register %0d from the queue differs from the first after the scan edge", b, k));
          end
        end
      end else begin
        $display("  bank %0d returned %0d registers after the scan edge, none of wave %0d first", b, size, wave);
      end
      scan_returns[b].delete();
    end
    $display("cycle %0d: %0d of %0d banks checked after the scan edge", cycle, checked, BANKS);
  endfunction

  // Core reset in mid-traffic, with an AXI write caught between address and data.
  task automatic test_reset_core();
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_answered;
    bit read_answered;
    bit aclk_after_edge;
    int write_edge;
    int read_edge;
    int waited;
    int writes_before;

    $display("traffic before the core reset");
    write_register(ADDR_CTRL, 32'h2);
    l1_latency_min = 10;
    l1_latency_max = 30;
    for (int w = 0; w < 4; w++) begin
      request_park(w);
    end
    for (int w = 0; w < 4; w++) begin
      wait_parked(w, 3000);
    end
    write_register(ADDR_CTRL, 32'h3);
    request_resume(0);
    request_resume(1);
    for (int w = 8; w < 12; w++) begin
      request_park(w);
    end
    wait_cycles(12);

    // accept an AXI write address and hold its data back
    @(posedge aclk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= ADDR_L1_BASE;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!axi_awready && waited < 100);
    axi_awvalid <= 1'b0;
    if (!axi_awready) begin
      fail("write address not accepted before the core reset");
    end

    $display("cycle %0d: rst_n falls in mid-traffic", cycle);
    assert_core_reset();
    l1_latency_min = 2;
    l1_latency_max = 6;

    // offer the write data and a read once the core is held in reset
    wait_cycles(QUIET_EDGE_AXI_CORE + 2);
    @(posedge aclk);
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h8004_0000;
    axi_wstrb <= 4'hF;
    axi_arvalid <= 1'b1;
    axi_araddr <= ADDR_CTRL;
    wait_cycles(16);

    // offer the first transfers of each port before the release
    first_park_edge = -1;
    first_resume_edge = -1;
    first_spill_edge = -1;
    first_l1_ready_edge = -1;
    auto_spill = 1'b0;
    request_park(20);
    request_resume(21);
    queue_wave_spills(20);
    report_release = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    $display("cycle %0d: rst_n rises", cycle);

    // see the write data and the read taken in the first allowed aclk edge, and both answered
    write_edge = -1;
    read_edge = -1;
    write_answered = 1'b0;
    read_answered = 1'b0;
    response = 2'b01;
    read_response = 2'b01;
    read_data = 32'hDEAD_BEEF;
    waited = 0;
    while (!(write_answered && read_answered) && waited < 60) begin
      @(posedge aclk);
      waited++;
      if (axi_bvalid && axi_bready) begin
        write_answered = 1'b1;
        response = axi_bresp;
        axi_bready <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_answered = 1'b1;
        read_response = axi_rresp;
        read_data = axi_rdata;
        axi_rready <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        write_edge = core_aclk_edges + 1;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        read_edge = core_aclk_edges + 1;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b1;
      end
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    l1_base_model = 32'h8004_0000;
    if (response !== RESP_OKAY) begin
      fail($sformatf("held write answered %b after the core reset", response));
    end
    if (read_response !== RESP_OKAY || read_data !== 32'h3) begin
      fail($sformatf("read of CTRL after the core reset gave %h (%b)", read_data, read_response));
    end
    if (write_edge != axi_open_aclk_edge) begin
      fail($sformatf("held write data taken at aclk edge %0d after rst_n, expected %0d", write_edge,
                     axi_open_aclk_edge));
    end
    if (read_edge != axi_open_aclk_edge) begin
      fail($sformatf("read address taken at aclk edge %0d after rst_n, expected %0d", read_edge,
                     axi_open_aclk_edge));
    end
    wait_cycles(20);
    $display("first transfers after rst_n: park edge %0d, resume edge %0d, spill edge %0d, l1_rsp_ready edge %0d, write data aclk edge %0d, read aclk edge %0d",
             first_park_edge, first_resume_edge, first_spill_edge, first_l1_ready_edge, write_edge, read_edge);
    if (first_park_edge != FIRST_EDGE_SCH) begin
      fail($sformatf("park taken at edge %0d after rst_n, expected %0d", first_park_edge, FIRST_EDGE_SCH));
    end
    if (first_resume_edge != FIRST_EDGE_SCH) begin
      fail($sformatf("resume taken at edge %0d after rst_n, expected %0d", first_resume_edge, FIRST_EDGE_SCH));
    end
    if (first_l1_ready_edge != FIRST_EDGE_L1) begin
      fail($sformatf("l1_rsp_ready first high at edge %0d after rst_n, expected %0d", first_l1_ready_edge,
                     FIRST_EDGE_L1));
    end
    if (first_spill_edge != FIRST_EDGE_RF) begin
      fail($sformatf("spill taken at edge %0d after rst_n, expected %0d", first_spill_edge, FIRST_EDGE_RF));
    end
    auto_spill = 1'b1;
    report_release = 1'b0;

    // finish the wave whose spills went first
    wait_parked(20, 2000);
    check_registers();
    request_resume(20);
    wait_quiet(2000);
    check_registers();

    // release a second core reset in the other aclk phase
    aclk_after_edge = first_aclk_clk_edge == 1;
    $display("cycle %0d: rst_n falls again, to rise with aclk edge 1 on clk edge %0d", cycle, aclk_after_edge ? 2 : 1);
    request_park(22);
    wait_cycles(10);
    assert_core_reset();
    wait_cycles(QUIET_EDGE_AXI_CORE + 2);
    @(posedge aclk);
    axi_arvalid <= 1'b1;
    axi_araddr <= ADDR_ERROR;
    first_park_edge = -1;
    request_park(23);
    do begin
      @(posedge clk);
    end while (aclk != aclk_after_edge);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    read_edge = -1;
    read_answered = 1'b0;
    waited = 0;
    while (!read_answered && waited < 60) begin
      @(posedge aclk);
      waited++;
      if (axi_rvalid && axi_rready) begin
        read_answered = 1'b1;
        read_response = axi_rresp;
        read_data = axi_rdata;
        axi_rready <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        read_edge = core_aclk_edges + 1;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b1;
      end
    end
    $display("first transfers after rst_n: park edge %0d, read aclk edge %0d with aclk edge 1 on clk edge %0d",
             first_park_edge, read_edge, first_aclk_clk_edge);
    if (read_edge != axi_open_aclk_edge) begin
      fail($sformatf("read address taken at aclk edge %0d after rst_n, expected %0d", read_edge, axi_open_aclk_edge));
    end
    if (!read_answered || read_response !== RESP_OKAY || read_data !== 32'h0) begin
      fail($sformatf("read of ERROR after the second core reset gave %h (%b)", read_data, read_response));
    end
    wait_parked(23, 2000);
    if (first_park_edge != FIRST_EDGE_SCH) begin
      fail($sformatf("park taken at edge %0d after rst_n, expected %0d", first_park_edge, FIRST_EDGE_SCH));
    end
    request_resume(23);
    wait_quiet(2000);
    check_registers();

    // park again the waves that were parking when the first reset came
    for (int w = 8; w < 12; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    for (int w = 8; w < 12; w++) begin
      request_resume(w);
    end
    wait_quiet(2000);
    check_registers();

    // stall the L1 port under overflow writes, so that write beats wait in the arbiter when rst_n falls
    $display("core reset with write beats waiting at a stalled L1 port");
    write_register(ADDR_CTRL, 32'h2);
    request_park(24);
    request_park(25);
    writes_before = l1_writes;
    waited = 0;
    while (l1_writes < writes_before + 40 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    l1_hold = 1'b1;
    wait_cycles(16);
    $display("cycle %0d: rst_n falls after %0d L1 writes of waves 24 and 25", cycle, l1_writes - writes_before);
    pulse_core_reset();
    l1_hold = 1'b0;

    // One clk edge of shift mode while every bank holds seven registers of a resume. Every gated pipeline register
    // takes its input on that edge, so the output register takes the head of the queue and the six queue places
    // all take the one result at the expander.
    $display("one scan_en edge in mid-resume with every fill link held");
    spill_form = 2;
    request_park(26);
    wait_parked(26, 2000);
    spill_form = -1;
    fill_hold = '1;
    request_resume(26);
    wait_cycles(40);

    // Keep the L1 port stalled until the reset, because a netlist's arbiter presents whatever the shift left in it.
    l1_hold = 1'b1;
    scan_window = 1'b1;

    // Raise scan_en after a falling clk edge with aclk high, so that the one rising edge it covers is a clk edge on
    // which aclk falls and the AXI slave is left out.
    do begin
      @(negedge clk);
    end while (!aclk);
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    fill_hold = '0;
    wait_cycles(30);
    check_scan_returns(26);
    l1_hold = 1'b0;
    pulse_core_reset();

    // park and resume after the reset
    for (int w = 27; w < 29; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    for (int w = 27; w < 29; w++) begin
      request_resume(w);
    end
    wait_quiet(2000);
    check_registers();
  endtask

  // AXI reset in mid-traffic, with a write caught between address and data and a read left unanswered.
  task automatic test_reset_axi();
    int waited;
    int address_edge;
    int data_edge;
    int read_edge;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_answered;
    bit read_answered;

    write_register(ADDR_CTRL, 32'h3);
    for (int w = 0; w < 6; w++) begin
      request_park(w);
    end
    wait_parked(0, 2000);
    request_resume(0);

    // leave a read unanswered, then accept a write address and hold its data back
    @(posedge aclk);
    axi_arvalid <= 1'b1;
    axi_araddr <= ADDR_STORED;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!axi_arready && waited < 100);
    axi_arvalid <= 1'b0;
    axi_awvalid <= 1'b1;
    axi_awaddr <= ADDR_CTRL;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!axi_awready && waited < 100);
    axi_awvalid <= 1'b0;
    wait_cycles(6);
    if (!axi_rvalid) begin
      fail("read response not waiting before aresetn");
    end

    $display("cycle %0d: aresetn falls in mid-traffic", cycle);
    #(period_ns * 0.4);
    aresetn = 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    wait_cycles(30);

    // offer a write and a read in the first allowed aclk edge
    report_axi = 1'b1;
    @(posedge aclk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= ADDR_L1_BASE;
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h4444_0000;
    axi_wstrb <= 4'hF;
    axi_arvalid <= 1'b1;
    axi_araddr <= ADDR_CTRL;
    #(period_ns * 0.3);
    aresetn = 1'b1;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    waited = 0;
    while ((axi_awvalid || axi_wvalid || axi_arvalid) && waited < 40) begin
      @(posedge aclk);
      waited++;
      if (axi_bvalid) begin
        fail("write response for a write lost to aresetn");
      end
      if (axi_rvalid) begin
        fail("read response kept through aresetn");
      end
      if (axi_awvalid && axi_awready) begin
        address_edge = axi_aclk_edges + 1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_edge = axi_aclk_edges + 1;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        read_edge = axi_aclk_edges + 1;
        axi_arvalid <= 1'b0;
      end
    end
    $display("first transfers after aresetn: write address aclk edge %0d, write data %0d, read address %0d",
             address_edge, data_edge, read_edge);
    if (address_edge != FIRST_ACLK_EDGE_AXI || data_edge != FIRST_ACLK_EDGE_AXI || read_edge != FIRST_ACLK_EDGE_AXI) begin
      fail($sformatf("first AXI transfers after aresetn at aclk edges %0d, %0d and %0d, expected %0d", address_edge,
                     data_edge, read_edge, FIRST_ACLK_EDGE_AXI));
    end
    axi_bready <= 1'b1;
    axi_rready <= 1'b1;
    write_answered = 1'b0;
    read_answered = 1'b0;
    response = 2'b01;
    read_response = 2'b01;
    data = 32'hDEAD_BEEF;
    waited = 0;
    while (!(write_answered && read_answered) && waited < 40) begin
      @(posedge aclk);
      waited++;
      if (axi_bvalid && axi_bready) begin
        write_answered = 1'b1;
        response = axi_bresp;
        axi_bready <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_answered = 1'b1;
        read_response = axi_rresp;
        data = axi_rdata;
        axi_rready <= 1'b0;
      end
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    report_axi = 1'b0;
    if (response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h3) begin
      fail($sformatf("after aresetn the write answered %b and the read of CTRL %h (%b)", response, data, read_response));
    end
    l1_base_model = 32'h4444_0000;

    // the core ran on, and CTRL never saw the lost write
    request_resume(1);
    wait_quiet(3000);
    check_registers();
    for (int w = 2; w < 6; w++) begin
      request_resume(w);
    end
    wait_quiet(3000);
    check_registers();
  endtask

  // All eight banks overflow at once while the L1 holds its ready low.
  task automatic test_overflow();
    int accepted_before;

    write_register(ADDR_L1_BASE, 32'hC004_0000);
    write_register(ADDR_CTRL, 32'h2);
    l1_hold = 1'b1;
    for (int w = 0; w < 8; w++) begin
      request_park(w);
    end
    wait_cycles(150);
    accepted_before = spills_taken;
    wait_cycles(150);
    $display("cycle %0d: %0d spills taken with the L1 stalled", cycle, spills_taken);
    if (spills_taken != accepted_before) begin
      fail("spills still taken after 150 cycles of a stalled L1");
    end
    if (parks_done != 0) begin
      fail("park done with the L1 writes unanswered");
    end
    l1_hold = 1'b0;
    l1_ready_percent = 70;
    for (int w = 0; w < 8; w++) begin
      wait_parked(w, 4000);
    end
    check_registers();

    // resume through L1 reads, with a second stall
    write_register(ADDR_CTRL, 32'h3);
    for (int w = 0; w < 8; w++) begin
      request_resume(w);
    end
    wait_cycles(40);
    l1_hold = 1'b1;
    wait_cycles(120);
    l1_hold = 1'b0;
    wait_quiet(4000);
    check_registers();

    // hold the responses back until the top stops granting at its bound
    write_register(ADDR_CTRL, 32'h2);
    l1_ready_percent = 100;
    l1_rsp_hold = 1'b1;
    for (int w = 10; w < 14; w++) begin
      request_park(w);
    end
    wait_cycles(200);
    $display("cycle %0d: %0d L1 requests waiting for a response, at most %0d", cycle, l1_responses.size(),
             l1_outstanding_peak);
    if (l1_responses.size() >= 8 * 64) begin
      fail("the top granted every request with no response back");
    end
    l1_rsp_hold = 1'b0;
    wait_quiet(4000);
    write_register(ADDR_CTRL, 32'h3);
    for (int w = 10; w < 14; w++) begin
      request_resume(w);
    end
    wait_cycles(30);
    l1_rsp_hold = 1'b1;
    wait_cycles(100);
    l1_rsp_hold = 1'b0;
    wait_quiet(4000);
    check_registers();

    // compression off, on chip
    write_register(ADDR_CTRL, 32'h1);
    for (int w = 30; w < 34; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    check_registers();
    for (int w = 30; w < 34; w++) begin
      request_resume(w);
    end
    wait_quiet(2000);
    check_registers();
  endtask

  // Fill the granule store exactly, after a core reset that leaves granules in use, then mix uniform registers that
  // still fit with registers that overflow.
  task automatic test_store_full();
    $display("granules in use when rst_n falls");
    for (int w = 0; w < 4; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    request_park(4);
    wait_cycles(6);
    assert_core_reset();
    wait_cycles(12);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_cycles(12);

    $display("fill every row with raw registers");
    write_register(ADDR_CTRL, 32'h1);
    for (int w = 32; w < 64; w++) begin
      request_park(w);
    end
    wait_quiet(4000);
    check_registers();

    $display("uniform registers fit a full store, the others overflow");
    write_register(ADDR_CTRL, 32'h3);
    l1_ready_percent = 60;
    spill_form = 4;
    for (int w = 0; w < 8; w++) begin
      request_park(w);
    end
    wait_quiet(4000);
    check_registers();

    $display("free some rows and fill them with one-granule registers");
    spill_form = -1;
    for (int w = 32; w < 36; w++) begin
      request_resume(w);
    end
    wait_quiet(3000);
    spill_form = 1;
    for (int w = 8; w < 14; w++) begin
      request_park(w);
    end
    wait_quiet(3000);
    check_registers();

    $display("fill the freed rows exactly with one-granule registers, then overflow two-granule ones");
    for (int w = 14; w < 24; w++) begin
      request_park(w);
    end
    wait_quiet(3000);
    check_registers();
    $display("bank 0 has %0d free granules", expected_free[0]);
    spill_form = 2;
    request_park(24);
    wait_quiet(3000);
    check_registers();
    $display("bank 0 has %0d free granules, %0d registers overflowed", expected_free[0], overflowed_model);

    $display("resume every wave");
    spill_form = -1;
    for (int w = 0; w < 25; w++) begin
      request_resume(w);
    end
    for (int w = 36; w < 64; w++) begin
      request_resume(w);
    end
    wait_quiet(6000);
    check_registers();
  endtask

  // One fill link held not ready in mid-resume while a park streams into the same bank.
  task automatic test_fill_stall();
    for (int w = 0; w < 4; w++) begin
      request_park(w);
    end
    for (int w = 0; w < 4; w++) begin
      wait_parked(w, 2000);
    end
    for (int w = 0; w < 4; w++) begin
      request_resume(w);
    end
    while (fills_taken < 20) begin
      @(posedge clk);
    end
    $display("cycle %0d: bank 3 fill link held not ready", cycle);
    fill_hold[3] = 1'b1;
    request_park(8);
    request_park(9);
    wait_cycles(80);
    fill_hold[3] = 1'b0;
    wait_quiet(3000);
    check_registers();

    // the same with random backpressure on every fill link
    fill_ready_percent = 60;
    spill_gap_percent = 20;
    for (int w = 8; w < 10; w++) begin
      request_resume(w);
    end
    request_park(12);
    request_park(13);
    wait_cycles(10);
    fill_hold[5] = 1'b1;
    wait_cycles(50);
    fill_hold[5] = 1'b0;
    wait_quiet(3000);
    request_resume(12);
    request_resume(13);
    wait_quiet(3000);
    check_registers();

    // queue more resumes than the broadcast can hold while every fill link is held
    fill_ready_percent = 100;
    spill_gap_percent = 0;
    for (int w = 16; w < 26; w++) begin
      request_park(w);
    end
    wait_quiet(3000);
    fill_hold = '1;
    for (int w = 16; w < 26; w++) begin
      request_resume(w);
    end
    wait_cycles(80);
    $display("cycle %0d: %0d of 10 resumes taken with every fill link held", cycle, resumes_accepted - 8);
    fill_hold = '0;
    wait_quiet(3000);
    check_registers();
  endtask

  // Resume a wave in every cycle from its park request to its park done.
  task automatic test_resume_sweep();
    int offset;
    int start;
    int wave;
    int span;

    offset = 0;
    span = 1000;
    wave = 0;
    while (offset <= span + 1) begin
      start = cycle + 4;
      request_park(wave, start);
      request_resume(wave, start + offset);
      wait_parked(wave, 2000);

      // a resume in the cycle of the park finds the wave idle and is refused
      if (offset == 0) begin
        while (resumes_accepted == 0 || resume_busy || resume_queue.size() != 0) begin
          @(posedge clk);
        end
        wait_cycles(4);
        if (wave_state[wave] == WAVE_PARKED) begin
          request_resume(wave);
        end
      end
      wait_idle(wave, 2000);
      if (park_accept_cycle[wave] != start) begin
        fail($sformatf("park of wave %0d taken at cycle %0d, offered at %0d", wave, park_accept_cycle[wave], start));
      end
      if (resume_accept_cycle[wave] <= park_done_cycle[wave]) begin
        fail($sformatf("resume of wave %0d taken at cycle %0d, before its park done at %0d", wave,
                       resume_accept_cycle[wave], park_done_cycle[wave]));
      end
      if (span == 1000) begin
        span = park_done_cycle[wave] - start;
        $display("park done %0d cycles after the park request", span);
      end
      offset++;
      wave = (wave + 1) % WAVES;
    end
    $display("swept %0d resume offsets", offset);
    wait_quiet(2000);
    check_registers();
  endtask

  // Park a parked wave twice, park a parking wave, and park during a resume.
  task automatic test_repark();
    int start;

    request_park(5);
    wait_parked(5, 2000);
    check_registers();

    $display("second park of a parked wave, and its registers sent anyway");
    auto_spill = 1'b0;
    request_park(5);
    wait_cycles(10);
    queue_wave_spills(5);
    wait_cycles(40);
    auto_spill = 1'b1;
    wait_quiet(2000);
    check_registers();

    $display("second park of a parking wave");
    request_park(6);
    request_park(6);
    wait_parked(6, 2000);

    $display("resume twice, and a resume of an idle wave");
    request_resume(5);
    request_resume(5);
    request_resume(7);
    wait_quiet(2000);
    check_registers();

    $display("park during resume waits for the last register");
    fill_ready_percent = 30;
    request_resume(6);
    wait_cycles(2);
    request_park(6);
    wait_parked(6, 3000);
    if (park_accept_cycle[6] <= resume_accept_cycle[6]) begin
      fail("park of a resuming wave taken before its resume ended");
    end
    fill_ready_percent = 100;
    request_resume(6);
    wait_quiet(2000);
    check_registers();

    $display("park and resume of one wave in one cycle, parked, parking and resuming");
    for (int w = 10; w < 13; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    start = cycle + 4;
    request_park(10, start);
    request_resume(10, start);
    wait_quiet(2000);
    start = cycle + 4;
    request_park(13, start);
    request_park(13, start + 1);
    request_resume(13, start + 1);
    request_park(14, start + 2);
    request_resume(11, start + 2);
    wait_quiet(2000);
    start = cycle + 4;
    request_resume(12, start);
    request_park(12, start + 1);
    request_resume(12, start + 1);
    wait_quiet(2000);
    request_resume(12);
    request_resume(14);
    wait_quiet(2000);
    check_registers();

    // write W1C bits of the errors raised above
    write_register(ADDR_ERROR, 32'h0001_0000);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    check_read(ADDR_ERROR, "ERROR");
  endtask

  // Every register, byte strobes, W1C bits, counter clear, unmapped addresses and scheduler errors.
  task automatic test_axi();
    logic [1:0] response;

    $display("reset values");
    check_registers();
    check_read(8'h18, "unmapped 18");
    check_read(8'h1C, "unmapped 1C");
    check_read(8'h40, "unmapped 40");
    check_read(8'hFC, "unmapped FC");

    $display("byte strobes");
    write_register(ADDR_CTRL, 32'h0000_0000, 4'h0);
    check_read(ADDR_CTRL, "CTRL");
    write_register(ADDR_CTRL, 32'hFFFF_FF02, 4'hE);
    check_read(ADDR_CTRL, "CTRL");
    write_register(ADDR_CTRL, 32'h0000_0002, 4'h1);
    check_read(ADDR_CTRL, "CTRL");
    write_register(ADDR_CTRL, 32'h0000_0001, 4'h1);
    check_read(ADDR_CTRL, "CTRL");
    write_register(ADDR_CTRL, 32'h0000_0003, 4'hF);
    check_read(ADDR_CTRL, "CTRL");
    write_register(ADDR_L1_BASE, 32'hFFFF_FFFF, 4'hF);
    check_read(ADDR_L1_BASE, "L1_BASE");
    write_register(ADDR_L1_BASE, 32'h1234_5678, 4'h8);
    check_read(ADDR_L1_BASE, "L1_BASE");
    write_register(ADDR_L1_BASE, 32'h0000_0000, 4'h4);
    check_read(ADDR_L1_BASE, "L1_BASE");
    write_register(ADDR_L1_BASE, 32'h0008_0000, 4'h4);
    check_read(ADDR_L1_BASE, "L1_BASE");

    $display("unmapped writes, read-only registers and unaligned addresses");
    write_register(8'h18, 32'hFFFF_FFFF);
    write_register(8'h44, 32'hFFFF_FFFF);
    write_register(8'h1F, 32'hFFFF_FFFF);
    write_register(ADDR_FREE + 8'd4, 32'h0);
    write_register(ADDR_FREE + 8'd31, 32'h0);
    check_read(8'h05, "L1_BASE at 05");
    check_read(8'h27, "FREE_GRANULES1 at 27");
    check_read(8'h3E, "FREE_GRANULES7 at 3E");
    check_read(8'h41, "unmapped 41");
    write_register(8'h02, 32'h0000_0000);
    check_read(ADDR_CTRL, "CTRL");
    write_register(8'h01, 32'h0000_0003);
    check_registers();

    $display("traffic for the counters and errors");
    for (int w = 0; w < 3; w++) begin
      request_park(w);
    end
    wait_quiet(2000);
    write_register(ADDR_CTRL, 32'h2);
    request_park(3);
    wait_quiet(2000);
    write_register(ADDR_CTRL, 32'h3);
    request_resume(0);
    request_resume(3);
    request_park(1);
    request_resume(9);
    wait_quiet(2000);
    check_registers();

    $display("spills to stored entries of bank 2 and 6, and a report of an idle wave");
    begin
      spill_t spill;
      spill.wave = 6'd1;
      spill.index = 3'd4;
      spill.data = random_register();
      spill_queue[2].push_back(spill);
      spill_queue[6].push_back(spill);
      spill.wave = 6'd63;
      spill.index = 3'd0;
      spill_queue[4].push_back(spill);
    end
    wait_quiet(500);
    check_registers();

    $display("W1C of single bits, and a write of zero");
    write_register(ADDR_ERROR, 32'h0000_0000);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'h0000_0004);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'h0004_0000);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'h0002_0040);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'hFFFF_FFFF, 4'h4);
    check_read(ADDR_ERROR, "ERROR");
    write_register(ADDR_ERROR, 32'hFFFF_FFFF, 4'hB);
    check_read(ADDR_ERROR, "ERROR");

    $display("counter clear");
    write_register(ADDR_STORED, 32'h0, 4'h1);
    check_registers();
    write_register(ADDR_OVERFLOWED, 32'h1234);
    write_register(ADDR_FILLED, 32'h0);
    check_registers();

    // the counters count again after a clear
    request_resume(1);
    request_resume(2);
    wait_quiet(2000);
    check_registers();
  endtask

  // Random mixed traffic over many waves.
  task automatic test_random();
    int next_wave;
    int action;

    spill_gap_percent = 15;
    fill_ready_percent = 85;
    l1_ready_percent = 75;
    l1_latency_max = 12;
    next_wave = 0;
    for (int round = 0; round < 6; round++) begin
      write_register(ADDR_CTRL, {30'd0, chance(70), chance(80)});
      for (int k = 0; k < 6; k++) begin
        request_park((next_wave + k) % WAVES);
      end
      wait_quiet(3000);
      for (int k = 0; k < 6; k++) begin
        action = random_range(0, 9);
        if (action < 8) begin
          request_resume((next_wave + k) % WAVES);
        end
        if (action == 9) begin
          request_park((next_wave + k) % WAVES);
        end
      end
      if (chance(50)) begin
        fill_hold[random_range(0, BANKS - 1)] = 1'b1;
        wait_cycles(random_range(5, 40));
        fill_hold = '0;
      end
      if (chance(50)) begin
        l1_hold = 1'b1;
        wait_cycles(random_range(5, 60));
        l1_hold = 1'b0;
      end
      wait_quiet(3000);
      check_registers();
      next_wave = next_wave + 5;
    end
  endtask

  // Hold the L1 responses until the top stops granting, from every bank at once, then answer in bursts.
  task automatic hold_l1_responses(int first_wave, int waves);
    int taken_before;
    int quiet;

    l1_rsp_hold = 1'b1;
    l1_outstanding_peak = 0;
    for (int w = first_wave; w < first_wave + waves; w++) begin
      request_park(w);
    end

    // wait until no request has been taken for 40 cycles
    quiet = 0;
    taken_before = l1_writes;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = l1_writes == taken_before ? quiet + 1 : 0;
      taken_before = l1_writes;
    end
    $display("cycle %0d: %0d L1 requests outstanding with every response held, %0d L1 writes so far", cycle,
             l1_responses.size(), l1_writes);
    if (l1_responses.size() == 0) begin
      fail("no L1 request taken with the responses held");
    end

    // answer in bursts of one to eight responses
    while (l1_responses.size() != 0 || l1_rsp_busy) begin
      l1_rsp_hold = 1'b0;
      wait_cycles(random_range(1, 8));
      l1_rsp_hold = 1'b1;
      wait_cycles(random_range(1, 6));
    end
    l1_rsp_hold = 1'b0;
    for (int w = first_wave; w < first_wave + waves; w++) begin
      wait_parked(w, 4000);
    end
  endtask

  // L1 bound with the response queue at several pointer phases, and slot search over every row and column.
  task automatic test_bounds();
    $display("every spill overflows, L1 responses held");
    write_register(ADDR_L1_BASE, 32'h6B48_0000);
    write_register(ADDR_CTRL, 32'h2);
    l1_latency_min = 1;
    l1_latency_max = 3;
    hold_l1_responses(0, 8);
    hold_l1_responses(8, 3);
    hold_l1_responses(11, 5);
    check_registers();

    $display("resume through L1 reads with the responses held");
    l1_rsp_hold = 1'b1;
    for (int w = 0; w < 16; w++) begin
      request_resume(w);
    end
    wait_cycles(120);
    $display("cycle %0d: %0d L1 reads outstanding", cycle, l1_responses.size());
    while (l1_responses.size() != 0 || l1_rsp_busy || resume_queue.size() != 0) begin
      l1_rsp_hold = 1'b0;
      wait_cycles(random_range(1, 8));
      l1_rsp_hold = 1'b1;
      wait_cycles(random_range(1, 6));
    end
    l1_rsp_hold = 1'b0;
    wait_quiet(4000);
    check_registers();

    // Two-granule registers of every wave fill each row with pair 0-1 and then pair 2-3, so every row of every
    // bank is found once with only its upper pair free.
    $display("fill every row of every bank with two pairs");
    write_register(ADDR_CTRL, 32'h3);
    spill_form = 2;
    for (int w = 0; w < WAVES; w++) begin
      request_park(w);
    end
    wait_quiet(8000);
    check_registers();

    // resume every fourth wave and refill the rows with single granules
    $display("refill freed rows with single granules");
    for (int w = 1; w < WAVES; w += 4) begin
      request_resume(w);
    end
    wait_quiet(4000);
    spill_form = 1;
    for (int w = 1; w < WAVES; w += 4) begin
      request_park(w);
    end
    wait_quiet(4000);
    check_registers();

    // free scattered slots, then refill them with mixed forms
    $display("refill scattered holes with mixed forms");
    for (int w = 0; w < WAVES; w += 3) begin
      request_resume(w);
    end
    wait_quiet(6000);
    spill_form = -1;
    for (int w = 0; w < WAVES; w += 3) begin
      request_park(w);
    end
    wait_quiet(6000);
    check_registers();

    $display("resume every wave");
    for (int w = 0; w < WAVES; w++) begin
      request_resume(w);
    end
    wait_quiet(8000);
    check_registers();

    // A bank writes a header around the fills that read its SRAM, so headers of the last spills of a wave can still
    // wait in the buffer when the resumes ahead of it keep the SRAM busy up to its own fills. Sweep the start of
    // those resumes against the park to reach that case.
    $display("resume a wave right behind fills that hold its last headers back");
    for (int offset = 0; offset < 24; offset++) begin
      for (int w = 2; w < 5; w++) begin
        request_park(w);
      end
      wait_quiet(2000);
      request_park(1, cycle + 4);
      request_resume(2, cycle + 4 + offset);
      request_resume(3);
      request_resume(4);
      request_resume(1);
      wait_quiet(2000);
    end
    check_registers();
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    start_up();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "overflow": test_overflow();
      "store_full": test_store_full();
      "fill_stall": test_fill_stall();
      "resume_sweep": test_resume_sweep();
      "repark": test_repark();
      "axi": test_axi();
      "random": test_random();
      "bounds": test_bounds();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish();
  end

  // Stop a hung run.
  initial begin
    #(period_ns * 60000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
