-- Bank pipeline, one rule per clock cycle

const
  ENTRIES: 4;
  SRAM0_ENTRIES: 3;
  COLUMNS: 4;
  WAITING: 3;
  PAIRS: 1;
  OUTSTANDING: 2;
  SLOTS: 2;
  REPORTS: 2;
  DRAIN_OLDEST: true;
  GRANULES: true;
  BACKPRESSURE: true;
  DRAIN_CHECK: true;
  DRAIN_CYCLES: 40;

type
  entry_t: 0..ENTRIES-1;
  offer_t: 0..ENTRIES;
  column_t: 0..COLUMNS-1;
  beat_t: 0..1;
  version_t: 0..1;
  form_t: enum { UNIFORM, DELTA8, DELTA16, RAW };
  fill_kind_t: enum { HELD, L1, EMPTY };

  -- form of a spill at P3, or cfg_store_enable low
  placement_t: enum { UNIFORM_FORM, DELTA8_FORM, DELTA16_FORM, RAW_FORM, STORE_DISABLED };

  header_t: record
    version: version_t;
    form: form_t;
    column: column_t;
    overflow: boolean;
  end;

  stage_t: record
    valid: boolean;
    spill: boolean;
    kind: fill_kind_t;
    entry: entry_t;
    version: version_t;
    header: header_t;
  end;

  waiting_t: record
    entry: entry_t;
    header: header_t;
  end;

  pair_t: record
    write: boolean;
    entry: entry_t;
    version: version_t;
  end;

  sent_t: record
    write: boolean;
    entry: entry_t;
    beat: beat_t;
    data: version_t;
  end;

  slot_t: record
    valid: boolean;
    form: form_t;
    column: column_t;
  end;

  bank_state_t: record
    -- port registers
    spill_port: record valid: boolean; entry: entry_t; end;
    fill_port: record valid: boolean; entry: entry_t; end;

    -- entry vectors, with the version of the newest spill of each entry
    held: array [entry_t] of boolean;
    overflow: array [entry_t] of boolean;
    version: array [entry_t] of version_t;
    unreported: array [entry_t] of boolean;

    -- pipeline stages after issue
    check: stage_t;
    pack: stage_t;
    access: stage_t;
    read_valid: boolean;
    expand_valid: boolean;

    -- header store and its buffer, oldest first
    header_sram: array [entry_t] of header_t;
    waiting: array [0..WAITING-1] of waiting_t;
    waiting_count: 0..WAITING;

    -- allocator and data store, one row
    bitmap: array [column_t] of boolean;
    granule: array [column_t] of record entry: entry_t; version: version_t; end;
    slot: array [entry_t] of slot_t;

    -- fill output queue and its reservations
    slots_reserved: 0..SLOTS;
    results: 0..SLOTS;

    -- L1 queue, requests in flight and the return buffer
    pairs_reserved: 0..PAIRS;
    pair_queue: array [0..PAIRS-1] of pair_t;
    pairs_queued: 0..PAIRS;
    head_beat: beat_t;
    sent: array [0..OUTSTANDING-1] of sent_t;
    sent_count: 0..OUTSTANDING;
    l1_memory: array [entry_t] of array [beat_t] of version_t;
    return_busy: boolean;
    return_entry: entry_t;
    return_version: version_t;
    return_beats: 0..2;

    -- stored reports waiting behind an on-chip report
    reports_queued: 0..REPORTS;
  end;

var
  bank: bank_state_t;

-- Sizes and SRAM of an entry

function sram_of(e: entry_t): 0..1;
begin
  return (e < SRAM0_ENTRIES) ? 0 : 1;
end;

function columns_of(form: form_t): 0..COLUMNS;
begin
  switch form
  case UNIFORM: return 0;
  case DELTA8: return 1;
  case DELTA16: return 2;
  else return 4;
  end;
end;

function covers(s: slot_t; c: column_t): boolean;
begin
  return s.valid & c >= s.column & c < s.column + columns_of(s.form);
end;

-- Idle stage

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.spill;
  undefine s.kind;
  undefine s.entry;
  undefine s.version;
  undefine s.header;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.form;
  undefine s.column;
end;

procedure reset_bank(var b: bank_state_t);
begin
  b.spill_port.valid := false;
  undefine b.spill_port.entry;
  b.fill_port.valid := false;
  undefine b.fill_port.entry;
  for e: entry_t do
    b.held[e] := false;
    b.overflow[e] := false;
    b.version[e] := 0;
    b.unreported[e] := false;
    clear_slot(b.slot[e]);
  end;
  clear_stage(b.check);
  clear_stage(b.pack);
  clear_stage(b.access);
  b.read_valid := false;
  b.expand_valid := false;
  undefine b.header_sram;
  undefine b.waiting;
  b.waiting_count := 0;
  for c: column_t do
    b.bitmap[c] := false;
  end;
  undefine b.granule;
  b.slots_reserved := 0;
  b.results := 0;
  b.pairs_reserved := 0;
  undefine b.pair_queue;
  b.pairs_queued := 0;
  b.head_beat := 0;
  undefine b.sent;
  b.sent_count := 0;
  undefine b.l1_memory;
  b.return_busy := false;
  undefine b.return_entry;
  undefine b.return_version;
  b.return_beats := 0;
  b.reports_queued := 0;
end;

-- Slot search over the registered bitmap

function find_column(b: bank_state_t; form: form_t): 0..COLUMNS;
begin
  switch form
  case DELTA8:
    for c: column_t do
      if !b.bitmap[c] then
        return c;
      end;
    end;
  case DELTA16:
    for c: column_t do
      if c % 2 = 0 & c + 1 < COLUMNS then
        if !b.bitmap[c] & !b.bitmap[c + 1] then
          return c;
        end;
      end;
    end;
  case RAW:
    if forall c: column_t do !b.bitmap[c] end then
      return 0;
    end;
  end;
  return COLUMNS;
end;

-- Report each spill once

procedure report(var b: bank_state_t; e: entry_t);
begin
  assert b.unreported[e] "stored report of a register reported already";
  b.unreported[e] := false;
end;

-- A header of an overflowed register is never read, so the model keeps none.
procedure write_header(var b: bank_state_t; e: entry_t; header: header_t);
begin
  if header.overflow then
    undefine b.header_sram[e];
  else
    b.header_sram[e] := header;
  end;
end;

startstate "reset"
begin
  reset_bank(bank);
end;

procedure clock(var b: bank_state_t; placement: placement_t; fill_ready: boolean;
                l1_ready: boolean; l1_answer: boolean);
var
  fill_entry: entry_t;
  spill_entry: entry_t;
  fill_conflict: boolean;
  fill_kind: fill_kind_t;
  issue_fill: boolean;
  issue_spill: boolean;
  issued: stage_t;
  read_sram: array [0..1] of boolean;
  read_header: header_t;
  written: array [0..1] of boolean;
  arrive_direct: boolean;
  arrive_first: boolean;
  kept: 0..WAITING;
  column: 0..COLUMNS;
  stored: boolean;
  onchip_report: boolean;
  overflow_report: boolean;
  answer: sent_t;
  request: sent_t;
  header: header_t;
  form: form_t;
begin
  -- Issue decision on the registered state

  issue_fill := false;
  issue_spill := false;
  clear_stage(issued);
  if b.fill_port.valid then
    fill_entry := b.fill_port.entry;
    fill_conflict := (b.check.valid & b.check.spill & b.check.entry = fill_entry)
                   | (b.pack.valid & b.pack.spill & b.pack.entry = fill_entry);
    if b.held[fill_entry] then
      fill_kind := HELD;
      issue_fill := !fill_conflict & b.slots_reserved < SLOTS;
    elsif b.overflow[fill_entry] then
      fill_kind := L1;
      issue_fill := !fill_conflict & b.pairs_reserved < PAIRS & !b.return_busy;
    else
      fill_kind := EMPTY;
      issue_fill := !fill_conflict & b.slots_reserved < SLOTS;
    end;
  end;
  if b.spill_port.valid & !issue_fill then
    spill_entry := b.spill_port.entry;
    if b.held[spill_entry] | b.overflow[spill_entry] then
      -- consumed with cfg_held_error
      b.spill_port.valid := false;
      undefine b.spill_port.entry;
    elsif b.pairs_reserved < PAIRS then
      issue_spill := true;
    end;
  end;

  -- Fill link: queued and expanded results first, an L1 return only when neither

  if fill_ready then
    if b.results > 0 then
      b.results := b.results - 1;
      b.slots_reserved := b.slots_reserved - 1;
    elsif !b.expand_valid & b.return_busy & b.return_beats = 2 then
      b.return_busy := false;
      undefine b.return_entry;
      undefine b.return_version;
      b.return_beats := 0;
    end;
  end;
  if b.expand_valid then
    assert b.results < SLOTS "fill output queue beyond its reservations";
    b.results := b.results + 1;
  end;
  b.expand_valid := b.read_valid;

  -- L1 answers its oldest request

  overflow_report := false;
  if l1_answer then
    answer := b.sent[0];
    for k: 0..OUTSTANDING-1 do
      if k + 1 < b.sent_count then
        b.sent[k] := b.sent[k + 1];
      end;
    end;
    undefine b.sent[b.sent_count - 1];
    b.sent_count := b.sent_count - 1;
    if answer.write then
      if answer.beat = 1 then
        overflow_report := true;
        report(b, answer.entry);
      end;
    else
      assert b.return_busy & b.return_entry = answer.entry & b.return_beats = answer.beat "L1 read data with no return buffer waiting";
      assert answer.data = b.return_version "L1 fill returned data other than the spilled register";
      b.return_beats := b.return_beats + 1;
    end;
  end;

  -- Send the next beat of the oldest pair

  if l1_ready then
    request.write := b.pair_queue[0].write;
    request.entry := b.pair_queue[0].entry;
    request.beat := b.head_beat;
    if request.write then
      request.data := b.pair_queue[0].version;
      b.l1_memory[request.entry][b.head_beat] := b.pair_queue[0].version;
    else
      assert !isundefined(b.l1_memory[request.entry][b.head_beat]) "L1 read of a word never written";
      request.data := b.l1_memory[request.entry][b.head_beat];
      undefine b.l1_memory[request.entry][b.head_beat];
    end;
    b.sent[b.sent_count] := request;
    b.sent_count := b.sent_count + 1;
    if b.head_beat = 1 then
      for k: 0..PAIRS-1 do
        if k + 1 < b.pairs_queued then
          b.pair_queue[k] := b.pair_queue[k + 1];
        end;
      end;
      undefine b.pair_queue[b.pairs_queued - 1];
      b.pairs_queued := b.pairs_queued - 1;
      b.pairs_reserved := b.pairs_reserved - 1;
      b.head_beat := 0;
    else
      b.head_beat := 1;
    end;
  end;

  -- P2: header read of a held fill, forwarded from the newest waiting header of its entry

  read_sram[0] := false;
  read_sram[1] := false;
  undefine read_header;
  if b.check.valid & !b.check.spill & b.check.kind = HELD then
    read_sram[sram_of(b.check.entry)] := true;
    read_header := b.header_sram[b.check.entry];
    for k: 0..WAITING-1 do
      if k < b.waiting_count then
        if b.waiting[k].entry = b.check.entry then
          read_header := b.waiting[k].header;
        end;
      end;
    end;
  end;

  -- P4: header write and data access

  written[0] := false;
  written[1] := false;
  arrive_first := false;
  if b.access.valid & b.access.spill & !DRAIN_OLDEST then
    arrive_first := !read_sram[sram_of(b.access.entry)];
    written[sram_of(b.access.entry)] := arrive_first;
  end;
  kept := 0;
  for k: 0..WAITING-1 do
    if k < b.waiting_count then
      if !read_sram[sram_of(b.waiting[k].entry)] & !written[sram_of(b.waiting[k].entry)] then
        written[sram_of(b.waiting[k].entry)] := true;
        write_header(b, b.waiting[k].entry, b.waiting[k].header);
      else
        b.waiting[kept] := b.waiting[k];
        kept := kept + 1;
      end;
    end;
  end;
  for k: 0..WAITING-1 do
    if k >= kept then
      undefine b.waiting[k];
    end;
  end;
  b.waiting_count := kept;

  b.read_valid := false;
  if b.access.valid & b.access.spill then
    arrive_direct := arrive_first | (!read_sram[sram_of(b.access.entry)] & !written[sram_of(b.access.entry)]);
    if arrive_direct then
      write_header(b, b.access.entry, b.access.header);
    else
      assert b.waiting_count < WAITING "header buffer overflow";
      b.waiting[b.waiting_count].entry := b.access.entry;
      b.waiting[b.waiting_count].header := b.access.header;
      b.waiting_count := b.waiting_count + 1;
    end;
    if !b.access.header.overflow then
      for c: column_t do
        if c >= b.access.header.column & c < b.access.header.column + columns_of(b.access.header.form) then
          b.granule[c].entry := b.access.entry;
          b.granule[c].version := b.access.version;
        end;
      end;
    end;
  elsif b.access.valid & b.access.kind = HELD then
    if GRANULES then
      for c: column_t do
        if c >= b.access.header.column & c < b.access.header.column + columns_of(b.access.header.form) then
          assert !isundefined(b.granule[c].entry) "fill read a granule never written";
          assert b.granule[c].entry = b.access.entry & b.granule[c].version = b.access.version "fill read another register's granule";
          undefine b.granule[c];
        end;
      end;
    end;
    b.read_valid := true;
  elsif b.access.valid & b.access.kind = EMPTY then
    b.read_valid := true;
  end;

  -- P3: form, slot search or free, overflow decision

  onchip_report := false;
  if b.pack.valid & b.pack.spill then
    column := COLUMNS;
    stored := false;
    switch placement
    case UNIFORM_FORM: form := UNIFORM;
    case DELTA8_FORM: form := DELTA8;
    case DELTA16_FORM: form := DELTA16;
    else form := RAW;
    end;
    if placement != STORE_DISABLED then
      if form = UNIFORM then
        stored := true;
        column := 0;
      else
        column := find_column(b, form);
        stored := column < COLUMNS;
      end;
    end;
    b.pack.header.version := b.pack.version;
    if stored then
      b.pack.header.form := form;
      b.pack.header.column := column;
      b.pack.header.overflow := false;
      b.slot[b.pack.entry].valid := true;
      b.slot[b.pack.entry].form := form;
      b.slot[b.pack.entry].column := column;
      for c: column_t do
        if covers(b.slot[b.pack.entry], c) then
          assert !b.bitmap[c] "granule allocated twice";
          b.bitmap[c] := true;
        end;
      end;
      b.pairs_reserved := b.pairs_reserved - 1;
      onchip_report := true;
      report(b, b.pack.entry);
    else
      b.pack.header.form := RAW;
      b.pack.header.column := 0;
      b.pack.header.overflow := true;
      b.held[b.pack.entry] := false;
      b.overflow[b.pack.entry] := true;
      assert b.pairs_queued < PAIRS "L1 queue beyond its reservations";
      b.pair_queue[b.pairs_queued].write := true;
      b.pair_queue[b.pairs_queued].entry := b.pack.entry;
      b.pair_queue[b.pairs_queued].version := b.pack.version;
      b.pairs_queued := b.pairs_queued + 1;
    end;
  elsif b.pack.valid & b.pack.kind = HELD then
    header := b.pack.header;
    assert !isundefined(header.version) "fill read a header never written";
    assert header.version = b.pack.version & !header.overflow "fill read a header other than the newest of its entry";
    assert b.slot[b.pack.entry].valid & b.slot[b.pack.entry].form = header.form
         & (header.form = UNIFORM | b.slot[b.pack.entry].column = header.column) "header names another slot";
    for c: column_t do
      if covers(b.slot[b.pack.entry], c) then
        assert b.bitmap[c] "free of a free granule";
        b.bitmap[c] := false;
      end;
    end;
    clear_slot(b.slot[b.pack.entry]);
    undefine b.header_sram[b.pack.entry];
  elsif b.pack.valid & b.pack.kind = L1 then
    assert b.pairs_queued < PAIRS "L1 queue beyond its reservations";
    b.pair_queue[b.pairs_queued].write := false;
    b.pair_queue[b.pairs_queued].entry := b.pack.entry;
    undefine b.pair_queue[b.pairs_queued].version;
    b.pairs_queued := b.pairs_queued + 1;
  end;

  -- Stored report queue

  if overflow_report & onchip_report then
    assert b.reports_queued < REPORTS "stored report queue overflow";
    b.reports_queued := b.reports_queued + 1;
  elsif !overflow_report & !onchip_report & b.reports_queued > 0 then
    b.reports_queued := b.reports_queued - 1;
  end;

  -- Advance the stages

  b.access := b.pack;

  -- Forget what a uniform fill no longer needs, to keep the state space small
  if !GRANULES & b.access.valid & !b.access.spill then
    undefine b.access.entry;
    undefine b.access.version;
    undefine b.access.header;
  end;
  b.pack := b.check;
  if b.check.valid & !b.check.spill & b.check.kind = HELD then
    b.pack.header := read_header;
  end;

  if issue_fill then
    issued.valid := true;
    issued.spill := false;
    issued.kind := fill_kind;
    issued.entry := fill_entry;
    if fill_kind = HELD then
      issued.version := b.version[fill_entry];
      b.held[fill_entry] := false;
      b.slots_reserved := b.slots_reserved + 1;
    elsif fill_kind = L1 then
      b.overflow[fill_entry] := false;
      b.pairs_reserved := b.pairs_reserved + 1;
      b.return_busy := true;
      b.return_entry := fill_entry;
      b.return_version := b.version[fill_entry];
      b.return_beats := 0;
    else
      b.slots_reserved := b.slots_reserved + 1;
    end;
    b.fill_port.valid := false;
    undefine b.fill_port.entry;
  elsif issue_spill then
    b.version[spill_entry] := 1 - b.version[spill_entry];
    issued.valid := true;
    issued.spill := true;
    issued.entry := spill_entry;
    issued.version := b.version[spill_entry];
    b.held[spill_entry] := true;
    b.unreported[spill_entry] := true;
    b.pairs_reserved := b.pairs_reserved + 1;
    b.spill_port.valid := false;
    undefine b.spill_port.entry;
  end;
  b.check := issued;

end;

-- Drain with every link partner willing and no new request

function drained(b: bank_state_t): boolean;
begin
  return !b.spill_port.valid & !b.fill_port.valid
    & !b.check.valid & !b.pack.valid & !b.access.valid & !b.read_valid & !b.expand_valid
    & b.results = 0 & b.pairs_queued = 0 & b.sent_count = 0 & !b.return_busy & b.waiting_count = 0;
end;

function drains(b: bank_state_t): boolean;
var copy: bank_state_t;
begin
  copy := b;
  for cycle: 0..DRAIN_CYCLES do
    if drained(copy) then
      return true;
    end;
    clock(copy, UNIFORM_FORM, copy.results > 0 | (copy.return_busy & copy.return_beats = 2),
          copy.pairs_queued > 0 & copy.sent_count < OUTSTANDING, copy.sent_count > 0);
  end;
  return false;
end;

-- Requests from the register file and the sequencer reach the port registers
-- between edges, which is the same as an offer taken at the next edge.

ruleset e: entry_t do
  rule "register file offers a spill"
    !bank.spill_port.valid
  ==>
  begin
    bank.spill_port.valid := true;
    bank.spill_port.entry := e;
  end;

  rule "sequencer offers a fill"
    !bank.fill_port.valid
  ==>
  begin
    bank.fill_port.valid := true;
    bank.fill_port.entry := e;
  end;
end;

ruleset placement: placement_t; fill_ready: boolean; l1_ready: boolean; l1_answer: boolean do
  rule "clock"
    (placement = UNIFORM_FORM | (GRANULES & bank.pack.valid & bank.pack.spill))
    & (!fill_ready | bank.results > 0 | (bank.return_busy & bank.return_beats = 2))
    & (fill_ready | BACKPRESSURE | (bank.results = 0 & !(bank.return_busy & bank.return_beats = 2)))
    & (!l1_ready | (bank.pairs_queued > 0 & bank.sent_count < OUTSTANDING))
    & (!l1_answer | bank.sent_count > 0)
  ==>
  begin
    clock(bank, placement, fill_ready, l1_ready, l1_answer);
  end;
end;

-- Properties

invariant "no granule is owned twice"
  forall c: column_t do
    (bank.bitmap[c] ? 1 : 0) = (exists e: entry_t do covers(bank.slot[e], c) end ? 1 : 0)
    & forall e: entry_t do forall f: entry_t do
      e = f | !covers(bank.slot[e], c) | !covers(bank.slot[f], c)
    end end
  end;

invariant "reservations cover what they promise"
  bank.results <= bank.slots_reserved & bank.pairs_queued <= bank.pairs_reserved;

invariant "the bank drains"
  !DRAIN_CHECK | drains(bank);
