-- Header buffer occupancy for any number of entries

const
  WAITING: 3;

type
  sram_t: 0..1;

  -- What the operation issued in a cycle does to the header SRAMs: a spill
  -- writes its header at P4 and a fill of a held entry reads at P2. Empty and
  -- L1 fills touch no header SRAM, which is the same as no issue here.
  operation_t: enum { NONE, SPILL0, SPILL1, FILL0, FILL1 };

var
  check: operation_t;
  pack: operation_t;
  access: operation_t;
  waiting: array [0..WAITING-1] of sram_t;
  waiting_count: 0..WAITING;

function reads(operation: operation_t; s: sram_t): boolean;
begin
  return (operation = FILL0 & s = 0) | (operation = FILL1 & s = 1);
end;

function writes(operation: operation_t; s: sram_t): boolean;
begin
  return (operation = SPILL0 & s = 0) | (operation = SPILL1 & s = 1);
end;

startstate "reset"
begin
  check := NONE;
  pack := NONE;
  access := NONE;
  undefine waiting;
  waiting_count := 0;
end;

-- Every issue sequence is allowed, because with enough entries no fill has
-- to wait for a spill of its own entry and a held entry is always there.
ruleset issue: operation_t do
  rule "clock"
    true
  ==>
  var
    drained: array [sram_t] of boolean;
    kept: 0..WAITING;
  begin
    -- drain the oldest waiting header of each SRAM that no fill reads
    for s: sram_t do
      drained[s] := false;
    end;
    kept := 0;
    for k: 0..WAITING-1 do
      if k < waiting_count then
        if !reads(check, waiting[k]) & !drained[waiting[k]] then
          drained[waiting[k]] := true;
        else
          waiting[kept] := waiting[k];
          kept := kept + 1;
        end;
      end;
    end;
    for k: 0..WAITING-1 do
      if k >= kept then
        undefine waiting[k];
      end;
    end;
    waiting_count := kept;

    -- write the arriving header straight through or queue it behind older ones
    for s: sram_t do
      if writes(access, s) & (reads(check, s) | drained[s]) then
        assert waiting_count < WAITING "header buffer overflow";
        waiting[waiting_count] := s;
        waiting_count := waiting_count + 1;
      end;
    end;

    access := pack;
    pack := check;
    check := issue;
  end;
end;
