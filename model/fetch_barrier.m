-- Fetch and barrier messages

const
  PARTS: 2;
  BANKS: 2;
  LINES: 3;
  THREADS: 3;
  GROUPS: 2;
  MAX_VERSION: 1;
  MASKS: 8;

type
  part_t: 0..PARTS-1;
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  thread_t: 0..THREADS-1;
  group_t: 0..GROUPS-1;
  version_t: 0..MAX_VERSION;
  mask_t: 0..MASKS-1;

  thread_state_t: enum { IDLE, RUN, FETCH_WAIT, BAR_WAIT, EXITING };

  -- The fetch and barrier halves are independent except through a thread's
  -- own exit, so a run explores three traffic mixes side by side instead of
  -- their product. In BOTH, only thread 0 fetches.
  traffic_t: enum { FETCH, BARRIER, BOTH };

  partition_slot_t: record
    valid: boolean;
    line: line_t;
    thread: thread_t;
  end;

  top_slot_t: record
    valid: boolean;
    line: line_t;
  end;

  line_message_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
  end;

  arrive_message_t: record
    valid: boolean;
    group: group_t;
  end;

  thread_record_t: record
    state: thread_state_t;
    fetching: boolean;

    -- checker state
    floor: array[line_t] of version_t;
    arrival_pending: boolean;
    release_flag: boolean;
    between_arrive_and_wait: boolean;

    -- checker state
    ghost_arrived: boolean;
    ghost_group: group_t;
    ghost_released: boolean;
  end;

var
  traffic: traffic_t;
  store: array[line_t] of version_t;
  partition_slot: array[part_t] of array[bank_t] of partition_slot_t;
  top_slot: array[part_t] of array[bank_t] of top_slot_t;
  line_return: array[part_t] of array[bank_t] of line_message_t;
  thread: array[thread_t] of thread_record_t;

  group_mask: array[group_t] of array[thread_t] of boolean;
  arrived: array[thread_t] of boolean;
  arrived_group: array[thread_t] of group_t;
  arrive_message: array[thread_t] of arrive_message_t;
  release_message: array[thread_t] of boolean;

function part_of(t: thread_t): part_t;
begin
  if t < 2 then return 0; else return 1; endif;
end;

function bank_of(l: line_t): bank_t;
begin
  return l % BANKS;
end;

function mask_has(m: mask_t; t: thread_t): boolean;
var bit: 0..MASKS;
begin
  bit := 1;
  for i: thread_t do
    if i < t then bit := bit * 2; endif;
  end;
  return (m / bit) % 2 = 1;
end;

function group_empty(g: group_t): boolean;
begin
  return forall t: thread_t do !group_mask[g][t] end;
end;

-- Send a release and retire the arrival that it answers
procedure send_release(t: thread_t);
begin
  assert thread[t].ghost_arrived "release to a thread with no arrival";
  assert !release_message[t] "second release in flight";
  release_message[t] := true;
  thread[t].ghost_arrived := false;
  undefine thread[t].ghost_group;
  thread[t].ghost_released := true;
end;

procedure park_thread(t: thread_t);
begin
  thread[t].state := IDLE;
  thread[t].fetching := false;
  undefine thread[t].floor;
  thread[t].arrival_pending := false;
  thread[t].release_flag := false;
  thread[t].between_arrive_and_wait := false;
  thread[t].ghost_arrived := false;
  undefine thread[t].ghost_group;
  thread[t].ghost_released := false;
end;

ruleset mix: traffic_t do
startstate
begin
  traffic := mix;

  for l: line_t do store[l] := 0; end;

  for p: part_t do
    for b: bank_t do
      partition_slot[p][b].valid := false;
      undefine partition_slot[p][b].line;
      undefine partition_slot[p][b].thread;
      top_slot[p][b].valid := false;
      undefine top_slot[p][b].line;
      line_return[p][b].valid := false;
      undefine line_return[p][b].line;
      undefine line_return[p][b].version;
    end;
  end;

  for t: thread_t do
    park_thread(t);
    arrived[t] := false;
    undefine arrived_group[t];
    arrive_message[t].valid := false;
    undefine arrive_message[t].group;
    release_message[t] := false;
  end;

  -- overlapping groups {0, 1} and {1, 2}
  for g: group_t do
    for t: thread_t do
      group_mask[g][t] := (g = 0 & t <= 1) | (g = 1 & t >= 1);
    end;
  end;
end;
end;

-- Thread launch
ruleset t: thread_t do
  rule "launch"
    thread[t].state = IDLE
  ==>
  begin
    thread[t].state := RUN;
    for l: line_t do
      thread[t].floor[l] := store[l];
    end;
    thread[t].arrival_pending := false;
    thread[t].release_flag := false;
  end;
end;

-- Fetch request into the partition's bank slot
ruleset t: thread_t; l: line_t; demand: boolean do
  rule "fetch request"
    (traffic = FETCH | (traffic = BOTH & t = 0))
    & thread[t].state = RUN
    & !thread[t].fetching
    & !partition_slot[part_of(t)][bank_of(l)].valid
  ==>
  var p: part_t; b: bank_t;
  begin
    p := part_of(t);
    b := bank_of(l);
    assert !top_slot[p][b].valid "top slot still pending";

    partition_slot[p][b].valid := true;
    partition_slot[p][b].line := l;
    partition_slot[p][b].thread := t;
    top_slot[p][b].valid := true;
    top_slot[p][b].line := l;

    thread[t].floor[l] := store[l];
    thread[t].fetching := true;
    if demand then thread[t].state := FETCH_WAIT; endif;
  end;
end;

-- Bank read with coalescing
-- The other partition receives the line only when its return port is free,
-- so coalescing is a choice here and is forced in neither direction.
ruleset p: part_t; b: bank_t; coalesce: boolean do
  rule "bank read"
    top_slot[p][b].valid
  ==>
  var l: line_t;
  begin
    l := top_slot[p][b].line;

    assert !line_return[p][b].valid "return register still full";
    line_return[p][b].valid := true;
    line_return[p][b].line := l;
    line_return[p][b].version := store[l];
    top_slot[p][b].valid := false;
    undefine top_slot[p][b].line;

    if coalesce then
      for q: part_t do
        if q != p & top_slot[q][b].valid & top_slot[q][b].line = l then
          assert !line_return[q][b].valid "coalesced return register still full";
          line_return[q][b].valid := true;
          line_return[q][b].line := l;
          line_return[q][b].version := store[l];
          top_slot[q][b].valid := false;
          undefine top_slot[q][b].line;
        endif;
      end;
    endif;
  end;
end;

-- AXI line write in the bank's own phase
-- Only line 0 is rewritten, to keep the state count down. Line 2 shares its
-- bank and line 1 has the other bank, so every collision still occurs.
rule "axi write"
  traffic != BARRIER & store[0] < MAX_VERSION
==>
begin
  store[0] := store[0] + 1;
end;

-- Line return at the partition
ruleset p: part_t; b: bank_t do
  rule "line return"
    line_return[p][b].valid
  ==>
  var l: line_t; v: version_t; t: thread_t;
  begin
    l := line_return[p][b].line;
    v := line_return[p][b].version;
    assert partition_slot[p][b].valid "line with no request";
    assert partition_slot[p][b].line = l "line of another request";
    t := partition_slot[p][b].thread;
    assert thread[t].state != IDLE & thread[t].fetching "line for a thread that is not fetching";

    -- check data
    assert v >= thread[t].floor[l] & v <= store[l] "line value not held while pending";

    thread[t].floor[l] := v;
    thread[t].fetching := false;
    if thread[t].state = FETCH_WAIT then thread[t].state := RUN; endif;

    partition_slot[p][b].valid := false;
    undefine partition_slot[p][b].line;
    undefine partition_slot[p][b].thread;
    line_return[p][b].valid := false;
    undefine line_return[p][b].line;
    undefine line_return[p][b].version;
  end;
end;

-- Barrier arrive
ruleset t: thread_t; g: group_t do
  rule "bar.arrive"
    traffic != FETCH
    & thread[t].state = RUN & !thread[t].between_arrive_and_wait
  ==>
  begin
    assert !arrive_message[t].valid "second arrival in flight";
    arrive_message[t].valid := true;
    arrive_message[t].group := g;
    thread[t].arrival_pending := true;
    thread[t].between_arrive_and_wait := true;
    thread[t].ghost_arrived := true;
    thread[t].ghost_group := g;
  end;
end;

-- Barrier wait
ruleset t: thread_t do
  rule "bar.wait"
    thread[t].state = RUN & thread[t].between_arrive_and_wait
  ==>
  begin
    if thread[t].release_flag then
      assert thread[t].ghost_released "wait passed on a stale release";
      thread[t].ghost_released := false;
      thread[t].release_flag := false;
      thread[t].between_arrive_and_wait := false;
    else
      thread[t].state := BAR_WAIT;
    endif;
  end;
end;

-- Arrival at the barrier unit
ruleset t: thread_t do
  rule "arrival"
    arrive_message[t].valid
  ==>
  var g: group_t;
  begin
    g := arrive_message[t].group;
    arrive_message[t].valid := false;
    undefine arrive_message[t].group;

    if !group_mask[g][t] then
      send_release(t);
    else
      assert !arrived[t] "duplicate arrival";
      arrived[t] := true;
      arrived_group[t] := g;
    endif;
  end;
end;

-- Group fire
ruleset g: group_t do
  rule "fire"
    !group_empty(g)
    & forall t: thread_t do
        !group_mask[g][t] | (arrived[t] & arrived_group[t] = g)
      end
  ==>
  begin
    for t: thread_t do
      if group_mask[g][t] then
        assert thread[t].ghost_arrived & thread[t].ghost_group = g "group fired without every member";
        arrived[t] := false;
        undefine arrived_group[t];
        send_release(t);
      endif;
    end;
  end;
end;

-- Mask commit
-- Each group moves between a few masks rather than all eight. Group 0 loses
-- and regains its shared member 1. Group 1 gains member 0 or becomes empty.
function commit_mask(g: group_t; k: 0..2): mask_t;
begin
  if g = 0 then
    if k = 0 then return 3; else return 1; endif;
  else
    if k = 0 then return 6; elsif k = 1 then return 7; else return 0; endif;
  endif;
end;

ruleset g: group_t; k: 0..2 do
  rule "mask commit"
    traffic != FETCH & !(g = 0 & k = 2)
  ==>
  var m: mask_t;
  begin
    m := commit_mask(g, k);
    for t: thread_t do
      if group_mask[g][t] & !mask_has(m, t) & arrived[t] & arrived_group[t] = g then
        arrived[t] := false;
        undefine arrived_group[t];
        send_release(t);
      endif;
      group_mask[g][t] := mask_has(m, t);
    end;
  end;
end;

-- Release at the partition
ruleset t: thread_t do
  rule "release"
    release_message[t]
  ==>
  begin
    release_message[t] := false;
    assert thread[t].state != IDLE & thread[t].arrival_pending "release with no arrival pending";
    thread[t].arrival_pending := false;

    if thread[t].state = BAR_WAIT then
      assert thread[t].ghost_released "wait passed on a stale release";
      thread[t].ghost_released := false;
      thread[t].between_arrive_and_wait := false;
      thread[t].state := RUN;
    else
      thread[t].release_flag := true;
    endif;
  end;
end;

-- Thread exit
ruleset t: thread_t do
  rule "exit"
    thread[t].state = RUN
  ==>
  begin
    thread[t].state := EXITING;
  end;
end;

ruleset t: thread_t do
  rule "exit done"
    thread[t].state = EXITING
    & !thread[t].fetching
    & !thread[t].arrival_pending
  ==>
  begin
    park_thread(t);
  end;
end;

-- Every thread can always get back to idle with nothing in flight
ruleset t: thread_t do
  liveness "thread can finish"
    thread[t].state = IDLE
    & !arrive_message[t].valid
    & !release_message[t]
    & !arrived[t];
end;

ruleset p: part_t; b: bank_t do
  liveness "slot can drain"
    !partition_slot[p][b].valid;
end;

invariant "slot owner is fetching"
  forall p: part_t do forall b: bank_t do
    !partition_slot[p][b].valid
    | (thread[partition_slot[p][b].thread].fetching
       & part_of(partition_slot[p][b].thread) = p)
  end end;

invariant "top slot matches partition slot"
  forall p: part_t do forall b: bank_t do
    (top_slot[p][b].valid | line_return[p][b].valid) -> partition_slot[p][b].valid
  end end;

invariant "arrival held exactly once"
  forall t: thread_t do
    (thread[t].state != IDLE & thread[t].arrival_pending)
    = ((arrive_message[t].valid ? 1 : 0) + (arrived[t] ? 1 : 0)
       + (release_message[t] ? 1 : 0) = 1)
  end;
