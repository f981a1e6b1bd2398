-- Stored report queue occupancy of one bank

const
  PAIRS: 3;
  OUTSTANDING: 8;
  REPORTS: 8;

type
  -- Only spills and L1 fills touch the L1 queue. Fills of held and empty
  -- entries take an issue slot and nothing else, which is NONE here.
  operation_t: enum { NONE, SPILL, L1_FILL };
  beat_t: enum { WRITE0, WRITE1, READ };

var
  check: operation_t;
  pack: operation_t;
  reserved: 0..PAIRS;
  pair_write: array [0..PAIRS-1] of boolean;
  pairs_queued: 0..PAIRS;
  next_beat: 0..1;
  present_valid: boolean;
  present: beat_t;
  sent: array [0..OUTSTANDING-1] of beat_t;
  sent_count: 0..OUTSTANDING;
  return_busy: boolean;
  return_beats: 0..2;
  reports_queued: 0..REPORTS;

startstate "reset"
begin
  check := NONE;
  pack := NONE;
  reserved := 0;
  undefine pair_write;
  pairs_queued := 0;
  next_beat := 0;
  present_valid := false;
  undefine present;
  undefine sent;
  sent_count := 0;
  return_busy := false;
  return_beats := 0;
  reports_queued := 0;
end;

ruleset issue: operation_t; overflow: boolean; l1_ready: boolean; l1_answer: boolean;
        return_leaves: boolean do
  rule "clock"
    (issue != SPILL | reserved < PAIRS)
    & (issue != L1_FILL | (reserved < PAIRS & !return_busy))
    & (!overflow | pack = SPILL)
    & (!l1_answer | sent_count > 0)
    & (!l1_ready | (present_valid & sent_count < OUTSTANDING))
    & (!return_leaves | (return_busy & return_beats = 2))
  ==>
  var
    answer: beat_t;
    onchip_report: boolean;
    overflow_report: boolean;
    send: boolean;
    load: boolean;
    pop: boolean;
    release: boolean;
  begin
    -- answer the oldest beat in the L1
    overflow_report := false;
    if l1_answer then
      answer := sent[0];
      for k: 0..OUTSTANDING-1 do
        if k + 1 < sent_count then
          sent[k] := sent[k + 1];
        end;
      end;
      undefine sent[sent_count - 1];
      sent_count := sent_count - 1;
      if answer = WRITE1 then
        overflow_report := true;
      elsif answer = READ then
        assert return_busy & return_beats < 2 "read data with no return buffer waiting";
        return_beats := return_beats + 1;
      end;
    end;

    -- send the present beat and load the next one behind it
    send := l1_ready;
    if send then
      sent[sent_count] := present;
      sent_count := sent_count + 1;
    end;
    load := (!present_valid | send) & pairs_queued > 0;
    pop := load & next_beat = 1;
    if load then
      if pair_write[0] then
        present := (next_beat = 0) ? WRITE0 : WRITE1;
      else
        present := READ;
      end;
      next_beat := 1 - next_beat;
    end;
    if !present_valid | send then
      present_valid := load;
      if !load then
        undefine present;
      end;
    end;
    if pop then
      for k: 0..PAIRS-1 do
        if k + 1 < pairs_queued then
          pair_write[k] := pair_write[k + 1];
        end;
      end;
      undefine pair_write[pairs_queued - 1];
      pairs_queued := pairs_queued - 1;
    end;

    -- P3: an on-chip spill returns its pair and reports, an overflowed one or an L1 fill queues its pair
    onchip_report := pack = SPILL & !overflow;
    release := onchip_report;
    if (pack = SPILL & overflow) | pack = L1_FILL then
      assert pairs_queued < PAIRS "L1 queue beyond its reservations";
      pair_write[pairs_queued] := pack = SPILL;
      pairs_queued := pairs_queued + 1;
    end;

    -- count the pairs promised
    reserved := reserved + ((issue = SPILL | issue = L1_FILL) ? 1 : 0) - (release ? 1 : 0) - (pop ? 1 : 0);

    -- return buffer
    if return_leaves then
      return_busy := false;
      return_beats := 0;
    end;
    if issue = L1_FILL then
      return_busy := true;
      return_beats := 0;
    end;

    -- An overflow report always passes through the queue, and an on-chip
    -- report goes out first in its cycle.
    if overflow_report & !(!onchip_report & reports_queued > 0) then
      assert reports_queued < REPORTS "stored report queue overflow";
    end;
    reports_queued := reports_queued + (overflow_report ? 1 : 0) - ((!onchip_report & reports_queued > 0) ? 1 : 0);

    pack := check;
    check := issue;
  end;
end;

invariant "reservations cover the queued pairs and the operations before P3"
  reserved = pairs_queued + ((check = SPILL | check = L1_FILL) ? 1 : 0) + ((pack = SPILL | pack = L1_FILL) ? 1 : 0);
