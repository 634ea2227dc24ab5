-- Crossbar fetch pipeline

const
  PARTS: 4;
  BANKS: 4;
  REQUESTERS: 5;
  AXI_PORT: 4;
  LINES: 3;
  NO_LINE: 3;
  LIMIT: 9;
  FIRST: 5;
  BUDGET: 4;

type
  part_t: 0..PARTS-1;
  bank_t: 0..BANKS-1;
  phase_t: 0..REQUESTERS-1;
  line_t: 0..LINES-1;
  choice_t: 0..NO_LINE;
  age_t: 0..LIMIT;
  budget_t: 0..BUDGET;

  line_register_t: record
    valid: boolean;
    line: line_t;
  end;

  outstanding_t: record
    valid: boolean;
    line: line_t;
    age: age_t;
  end;

var
  phase: phase_t;
  request: array[part_t] of line_register_t;
  slot: array[part_t] of array[bank_t] of line_register_t;
  bank_read: array[part_t] of line_register_t;
  return_register: array[part_t] of line_register_t;
  west_port: array[part_t] of line_register_t;
  outstanding: array[part_t] of array[bank_t] of outstanding_t;
  budget: budget_t;

-- Lines 0 and 2 share bank 0 and line 1 is in bank 1. Banks 2 and 3 keep
-- their slots and phases but are never asked for a line.
function bank_of(l: line_t): bank_t;
begin
  return l % 2;
end;

function owner(ph: phase_t; b: bank_t): phase_t;
begin
  return (ph + b) % REQUESTERS;
end;

function can_launch(p: part_t; c: choice_t): boolean;
var b: bank_t;
begin
  if c = NO_LINE then return true; endif;
  if budget = 0 then return false; endif;
  b := bank_of(c);
  return !outstanding[p][b].valid
         | (west_port[p].valid & bank_of(west_port[p].line) = b);
end;

procedure clear_line(var r: line_register_t);
begin
  r.valid := false;
  undefine r.line;
end;

procedure load_line(var r: line_register_t; l: line_t);
begin
  r.valid := true;
  r.line := l;
end;

startstate
begin
  phase := 0;
  budget := BUDGET;
  for p: part_t do
    clear_line(request[p]);
    clear_line(bank_read[p]);
    clear_line(return_register[p]);
    clear_line(west_port[p]);
    for b: bank_t do
      clear_line(slot[p][b]);
      outstanding[p][b].valid := false;
      undefine outstanding[p][b].line;
      undefine outstanding[p][b].age;
    end;
  end;
end;

-- One clock edge
-- Each partition may launch one request, for any line whose bank has no
-- request of its own outstanding. A bank freed by the write at this edge may
-- be used again at once.
ruleset c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t do
  rule "clock"
    can_launch(0, c0) & can_launch(1, c1) & can_launch(2, c2) & can_launch(3, c3)
    & (c0 != NO_LINE ? 1 : 0) + (c1 != NO_LINE ? 1 : 0)
      + (c2 != NO_LINE ? 1 : 0) + (c3 != NO_LINE ? 1 : 0) <= budget
  ==>
  var
    choice: array[part_t] of choice_t;
    next_slot: array[part_t] of array[bank_t] of line_register_t;
    next_read: array[part_t] of line_register_t;
    next_outstanding: array[part_t] of array[bank_t] of outstanding_t;
    served: array[part_t] of boolean;
    port_taken: array[part_t] of boolean;
    l: line_t;
    b: bank_t;
    q: phase_t;
  begin
    choice[0] := c0;
    choice[1] := c1;
    choice[2] := c2;
    choice[3] := c3;
    next_slot := slot;
    next_outstanding := outstanding;

    -- write the fetch buffer
    for p: part_t do
      if west_port[p].valid then
        l := west_port[p].line;
        b := bank_of(l);
        assert outstanding[p][b].valid "line with no request";
        assert outstanding[p][b].line = l "line of another request";
        assert outstanding[p][b].age + 1 >= FIRST "line faster than the pipeline";
        assert outstanding[p][b].age + 1 <= LIMIT "fetch round trip over the limit";
        next_outstanding[p][b].valid := false;
        undefine next_outstanding[p][b].line;
        undefine next_outstanding[p][b].age;
      endif;
    end;

    -- age the requests still in flight
    for p: part_t do
      for bb: bank_t do
        if next_outstanding[p][bb].valid then
          assert outstanding[p][bb].age + 2 <= LIMIT "request cannot finish within the limit";
          next_outstanding[p][bb].age := outstanding[p][bb].age + 1;
        endif;
      end;
    end;

    -- mark the return ports of the phase owners
    for p: part_t do
      served[p] := false;
      port_taken[p] := false;
      clear_line(next_read[p]);
    end;
    for bb: bank_t do
      q := owner(phase, bb);
      if q != AXI_PORT then
        if slot[q][bb].valid then
          served[q] := true;
          port_taken[q] := true;
        endif;
      endif;
    end;

    -- read each bank for its owner
    for bb: bank_t do
      q := owner(phase, bb);
      if q != AXI_PORT then
        if slot[q][bb].valid then
          l := slot[q][bb].line;
          assert !next_read[q].valid "two lines for one partition in one cycle";
          load_line(next_read[q], l);
          clear_line(next_slot[q][bb]);
        endif;
      endif;
    end;

    -- coalesce into free return ports, lower bank first
    for bb: bank_t do
      q := owner(phase, bb);
      if q != AXI_PORT then
        if slot[q][bb].valid then
          l := slot[q][bb].line;
          for p: part_t do
            if p != q & slot[p][bb].valid & slot[p][bb].line = l & !port_taken[p] then
              assert !next_read[p].valid "two lines for one partition in one cycle";
              load_line(next_read[p], l);
              clear_line(next_slot[p][bb]);
              port_taken[p] := true;
            endif;
          end;
        endif;
      endif;
    end;

    -- capture requests in the slots
    for p: part_t do
      if request[p].valid then
        b := bank_of(request[p].line);
        assert !next_slot[p][b].valid "slot overwritten";
        load_line(next_slot[p][b], request[p].line);
      endif;
    end;

    -- launch new requests
    for p: part_t do
      clear_line(request[p]);
    end;
    for p: part_t do
      if choice[p] != NO_LINE then
        l := choice[p];
        b := bank_of(l);
        assert !next_outstanding[p][b].valid "second request to one bank";
        load_line(request[p], l);
        next_outstanding[p][b].valid := true;
        next_outstanding[p][b].line := l;
        next_outstanding[p][b].age := 0;
        budget := budget - 1;
      endif;
    end;

    -- shift the return path
    west_port := return_register;
    return_register := bank_read;
    bank_read := next_read;
    slot := next_slot;
    outstanding := next_outstanding;
    phase := (phase + 1) % REQUESTERS;
  end;
end;
