-- VARIANT 0 is the design. Other values restore a rule that was found wrong,
-- or drop one ordering rule of the environment, so that the run shows the
-- counterexample:
--   1 snoop ignores the victim table
--   3 victim completes once its dirty line is in the recall buffer
--   4 victim lookup takes a parity error as a miss
--   5 cancelled fill sets the drop mask
--   6 L1 miss reaches L2 before its copy is accepted here
--   7 fill accepted before the eviction of the line it replaces
const
  VARIANT: 0;
  MAX_VERSION: 1;
  BUFFER_DEPTH: 2;
  MISSES: 2;
  VICTIMS: 2;

type
  line_t: scalarset(2);
  way_t: scalarset(2);
  side_t: enum { SIDE_I, SIDE_D };
  state_t: enum { ST_I, ST_S, ST_E, ST_M };
  version_t: 0..MAX_VERSION;
  status_t: enum { SNP_MISS, SNP_HIT, SNP_DIRTY };
  inv_t: enum { INV_NONE, INV_POSTED, INV_RECALL };
  l2state_t: enum { L2_ABSENT, L2_PRESENT, L2_EVICTING };
  answer_t: enum { RCL_NONE, RCL_CLEAN, RCL_DIRTY };
  slot_t: 0..BUFFER_DEPTH - 1;
  count_t: 0..BUFFER_DEPTH;

  copy_t: record
    state: state_t;
    line: line_t;
    version: version_t;
  end;

  shadow_t: record
    state: state_t;
    line: line_t;
    parity_error: boolean;
  end;

  victim_t: record
    open: boolean;
    looked: boolean;
    recall: boolean;
    inv: array [side_t] of array [way_t] of inv_t;
    write: array [side_t] of array [way_t] of boolean;
    drop: array [side_t] of array [way_t] of boolean;
    answers: 0..2;
    dirty: boolean;
    moved: boolean;
  end;

  miss_t: record
    busy: boolean;
    copied: boolean;
    line: line_t;
    mark: boolean;
    wait: array [line_t] of boolean;
    cancelled: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    state: state_t;
    version: version_t;
  end;

  answer_msg_t: record
    kind: answer_t;
    version: version_t;
  end;

  buffered_t: record
    line: line_t;
    version: version_t;
  end;

  l2line_t: record
    state: l2state_t;
    version: version_t;
  end;

var
  -- caches
  l1: array [side_t] of array [way_t] of copy_t;
  l2: array [line_t] of l2line_t;

  -- block state
  shadow: array [side_t] of array [way_t] of shadow_t;
  victim: array [line_t] of victim_t;
  tracker: array [side_t] of miss_t;
  buffer: array [slot_t] of buffered_t;
  buffered: count_t;

  -- channels
  request: array [side_t] of request_t;
  fill: array [side_t] of fill_t;
  eviction: array [side_t] of array [way_t] of boolean;
  answer: array [line_t] of array [way_t] of answer_msg_t;

  -- data versions, checking only
  latest: array [line_t] of version_t;
  recalled: array [line_t] of version_t;
  upset_left: boolean;
  misses_left: 0..MISSES;
  victims_left: 0..VICTIMS;

function holds(s: side_t; w: way_t; x: line_t): boolean;
begin
  if l1[s][w].state = ST_I then
    return false;
  end;
  return l1[s][w].line = x;
end;

function shadow_holds(s: side_t; w: way_t; x: line_t): boolean;
begin
  if shadow[s][w].state = ST_I then
    return false;
  end;
  return shadow[s][w].line = x;
end;

function writable(s: state_t): boolean;
begin
  return s = ST_E | s = ST_M;
end;

function snoop_status(x: line_t): status_t;
var
  hit: boolean;
  dirty: boolean;
begin
  hit := false;
  dirty := false;
  for s: side_t do
    for w: way_t do
      if shadow[s][w].parity_error then
        dirty := true;
      elsif shadow_holds(s, w, x) then
        if s = SIDE_D & writable(shadow[s][w].state) then
          dirty := true;
        else
          hit := true;
        end;
      end;
    end;
  end;

  if VARIANT != 1 & victim[x].open then
    if victim[x].looked then
      if victim[x].recall then
        dirty := true;
      end;
    end;
  end;

  if dirty then
    return SNP_DIRTY;
  elsif hit then
    return SNP_HIT;
  end;
  return SNP_MISS;
end;

function dirty_in_flight(x: line_t): boolean;
begin
  for w: way_t do
    if answer[x][w].kind = RCL_DIRTY then
      return true;
    end;
  end;
  for i: slot_t do
    if i < buffered then
      if buffer[i].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

-- commits after a victim lookup make that victim drop its write
procedure set_drop(s: side_t; w: way_t);
begin
  for x: line_t do
    if victim[x].open then
      if victim[x].looked then
        victim[x].drop[s][w] := true;
      end;
    end;
  end;
end;

-- modified data goes straight back to L2 when the L1 drops or replaces a line
procedure write_back(s: side_t; w: way_t);
var
  x: line_t;
begin
  if l1[s][w].state = ST_M then
    x := l1[s][w].line;
    if l2[x].state = L2_ABSENT then
      error "writeback of a line that L2 does not hold";
    end;
    l2[x].version := l1[s][w].version;
  end;
end;

procedure free_miss(s: side_t);
begin
  undefine tracker[s];
  tracker[s].busy := false;
end;

procedure mark_misses(x: line_t);
begin
  for s: side_t do
    if tracker[s].busy & tracker[s].copied then
      if tracker[s].line = x then
        tracker[s].mark := true;
        tracker[s].wait[x] := true;
      end;
    end;
  end;
end;

-- L1 miss
ruleset s: side_t; x: line_t do
  rule "l1 miss"
    misses_left > 0 & !tracker[s].busy & !(exists w: way_t do holds(s, w, x) end)
  ==>
  begin
    misses_left := misses_left - 1;
    if request[s].valid then
      error "miss while a request of the side is on its way";
    end;
    tracker[s].busy := true;
    tracker[s].line := x;
    tracker[s].cancelled := false;
    for y: line_t do
      tracker[s].wait[y] := false;
    end;
    tracker[s].mark := false;
    if VARIANT = 6 then
      tracker[s].copied := false;
    else
      tracker[s].copied := true;
      if victim[x].open then
        tracker[s].mark := true;
        tracker[s].wait[x] := true;
      end;
    end;
    request[s].valid := true;
    request[s].line := x;
  end;
end;

ruleset s: side_t do
  rule "miss copy accepted late"
    VARIANT = 6 & tracker[s].busy & !tracker[s].copied
  ==>
  var
    x: line_t;
  begin
    x := tracker[s].line;
    tracker[s].copied := true;
    if victim[x].open then
      tracker[s].mark := true;
      tracker[s].wait[x] := true;
    end;
  end;
end;

-- L2 answers a miss or a replay. While its victim is open L2 may answer from
-- its own copy, which can be older than the L1's, so such a fill must be
-- cancelled.
ruleset s: side_t; granted: state_t do
  rule "l2 fill"
    request[s].valid
    & (granted = ST_S | (s = SIDE_D & granted = ST_E))
  ==>
  var
    x: line_t;
  begin
    x := request[s].line;
    if fill[s].valid then
      error "second fill for one miss";
    end;
    if l2[x].state = L2_ABSENT then
      l2[x].state := L2_PRESENT;
    end;
    fill[s].valid := true;
    fill[s].line := x;
    fill[s].state := granted;
    fill[s].version := l2[x].version;
    undefine request[s];
    request[s].valid := false;
  end;
end;

-- fill reaches the L1 and is accepted here, verdict and commit in one step.
-- A fill may go into a valid way, and the L1 then keeps the old line unless
-- the fill commits.
ruleset s: side_t; w: way_t do
  rule "fill accepted"
    fill[s].valid
    & (VARIANT = 7 | !eviction[s][w])
    & (VARIANT != 6 | tracker[s].copied)
  ==>
  var
    x: line_t;
    cancel: boolean;
  begin
    x := fill[s].line;
    if !tracker[s].busy then
      error "fill without a tracked miss";
    end;
    if tracker[s].line != x | tracker[s].cancelled then
      error "fill does not answer the tracked miss";
    end;

    cancel := tracker[s].mark;
    if victim[x].open then
      cancel := true;
      tracker[s].mark := true;
      tracker[s].wait[x] := true;
    end;

    if cancel then
      tracker[s].cancelled := true;
      if VARIANT = 5 then
        set_drop(s, w);
      end;
    else
      if fill[s].version < recalled[x] then
        error "fill returns data older than the recalled line";
      end;
      write_back(s, w);
      shadow[s][w].state := fill[s].state;
      shadow[s][w].line := x;
      shadow[s][w].parity_error := false;
      set_drop(s, w);
      l1[s][w].state := fill[s].state;
      l1[s][w].line := x;
      l1[s][w].version := fill[s].version;
      free_miss(s);
    end;
    undefine fill[s];
    fill[s].valid := false;
  end;

  rule "l1 drops line"
    l1[s][w].state != ST_I & !eviction[s][w]
  ==>
  begin
    write_back(s, w);
    undefine l1[s][w];
    l1[s][w].state := ST_I;
    eviction[s][w] := true;
  end;

  rule "eviction accepted"
    eviction[s][w]
  ==>
  begin
    undefine shadow[s][w];
    shadow[s][w].state := ST_I;
    shadow[s][w].parity_error := false;
    set_drop(s, w);
    eviction[s][w] := false;
  end;

  rule "tag parity upset"
    upset_left
  ==>
  begin
    shadow[s][w].parity_error := true;
    upset_left := false;
  end;
end;

-- silent store to an E or M line
ruleset w: way_t do
  rule "l1d store"
    writable(l1[SIDE_D][w].state)
  ==>
  var
    x: line_t;
  begin
    x := l1[SIDE_D][w].line;
    if latest[x] < MAX_VERSION then
      latest[x] := latest[x] + 1;
      l1[SIDE_D][w].version := latest[x];
    end;
    l1[SIDE_D][w].state := ST_M;
  end;
end;

-- L2 victim, offered and accepted in one step
ruleset x: line_t do
  rule "l2 victim"
    victims_left > 0 & l2[x].state = L2_PRESENT
  ==>
  begin
    victims_left := victims_left - 1;
    if victim[x].open then
      error "victim of a line that has an open victim";
    end;
    l2[x].state := L2_EVICTING;
    victim[x].open := true;
    victim[x].looked := false;
    mark_misses(x);
  end;

  rule "victim lookup"
    victim[x].open & !victim[x].looked
  ==>
  begin
    victim[x].looked := true;
    victim[x].recall := false;
    victim[x].answers := 0;
    victim[x].dirty := false;
    victim[x].moved := false;
    for s: side_t do
      for w: way_t do
        victim[x].inv[s][w] := INV_NONE;
        victim[x].write[s][w] := false;
        victim[x].drop[s][w] := false;
        if shadow[s][w].parity_error then
          if VARIANT != 4 then
            victim[x].inv[s][w] := (s = SIDE_D ? INV_RECALL : INV_POSTED);
          end;
        elsif shadow_holds(s, w, x) then
          victim[x].write[s][w] := true;
          if s = SIDE_D & writable(shadow[s][w].state) then
            victim[x].inv[s][w] := INV_RECALL;
          else
            victim[x].inv[s][w] := INV_POSTED;
          end;
        end;
        if victim[x].inv[s][w] = INV_RECALL then
          victim[x].recall := true;
        end;
      end;
    end;
  end;

  rule "victim done"
    victim[x].open & victim[x].looked & victim[x].answers = 0
    & (forall s: side_t do forall w: way_t do victim[x].inv[s][w] = INV_NONE end end)
    & (!victim[x].dirty | victim[x].moved | VARIANT = 3)
  ==>
  begin
    if l2[x].state != L2_EVICTING then
      error "completion of a victim that L2 does not expect";
    end;
    l2[x].state := L2_ABSENT;
    for s: side_t do
      if tracker[s].busy & tracker[s].copied then
        tracker[s].wait[x] := false;
      end;
    end;
    undefine victim[x];
    victim[x].open := false;
  end;
end;

-- invalidation accepted by the L1, which acts on it at once
ruleset x: line_t; s: side_t; w: way_t do
  rule "invalidation sent"
    victim[x].open & victim[x].looked & victim[x].inv[s][w] != INV_NONE
  ==>
  var
    kind: answer_t;
  begin
    if victim[x].write[s][w] & !victim[x].drop[s][w] then
      undefine shadow[s][w];
      shadow[s][w].state := ST_I;
      shadow[s][w].parity_error := false;
    end;

    kind := RCL_CLEAN;
    if holds(s, w, x) then
      if l1[s][w].state = ST_M then
        kind := RCL_DIRTY;
        answer[x][w].version := l1[s][w].version;
      end;
      undefine l1[s][w];
      l1[s][w].state := ST_I;
    end;

    if victim[x].inv[s][w] = INV_RECALL then
      if answer[x][w].kind != RCL_NONE then
        error "second recall of one way by one victim";
      end;
      answer[x][w].kind := kind;
      victim[x].answers := victim[x].answers + 1;
    elsif kind = RCL_DIRTY then
      error "posted invalidation of a modified line";
    end;
    victim[x].inv[s][w] := INV_NONE;
  end;
end;

-- recall answer; a dirty one waits while the buffer is full
ruleset x: line_t; w: way_t do
  rule "recall answer accepted"
    answer[x][w].kind != RCL_NONE
    & (answer[x][w].kind = RCL_CLEAN | buffered < BUFFER_DEPTH)
  ==>
  begin
    if !victim[x].open then
      error "recall answer for a victim that is not open";
    end;
    if victim[x].answers = 0 then
      error "recall answer that no invalidation asked for";
    end;
    victim[x].answers := victim[x].answers - 1;
    if answer[x][w].kind = RCL_DIRTY then
      if victim[x].dirty then
        error "second dirty line for one victim";
      end;
      victim[x].dirty := true;
      buffer[buffered].line := x;
      buffer[buffered].version := answer[x][w].version;
      buffered := buffered + 1;
      if recalled[x] < answer[x][w].version then
        recalled[x] := answer[x][w].version;
      end;
    end;
    undefine answer[x][w];
    answer[x][w].kind := RCL_NONE;
  end;
end;

rule "l2_rcl accepted"
  buffered > 0
==>
var
  x: line_t;
begin
  x := buffer[0].line;
  if l2[x].state != L2_EVICTING & VARIANT != 3 then
    error "recalled line that L2 does not expect";
  end;
  if victim[x].open then
    victim[x].moved := true;
  end;
  l2[x].version := buffer[0].version;
  for i: slot_t do
    if i < BUFFER_DEPTH - 1 then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[BUFFER_DEPTH - 1];
  buffered := buffered - 1;
end;

ruleset s: side_t do
  rule "replay"
    tracker[s].busy & tracker[s].cancelled
    & (forall y: line_t do !tracker[s].wait[y] end)
  ==>
  var
    x: line_t;
  begin
    x := tracker[s].line;
    if victim[x].open then
      error "replay while a victim of the line is open";
    end;
    if request[s].valid | fill[s].valid then
      error "replay while the miss is still answered";
    end;
    request[s].valid := true;
    request[s].line := x;
    tracker[s].cancelled := false;
    tracker[s].mark := false;
  end;
end;

startstate "reset"
begin
  for s: side_t do
    for w: way_t do
      undefine l1[s][w];
      l1[s][w].state := ST_I;
      undefine shadow[s][w];
      shadow[s][w].state := ST_I;
      shadow[s][w].parity_error := false;
      eviction[s][w] := false;
    end;
    free_miss(s);
    undefine request[s];
    request[s].valid := false;
    undefine fill[s];
    fill[s].valid := false;
  end;
  for x: line_t do
    l2[x].state := L2_ABSENT;
    l2[x].version := 0;
    undefine victim[x];
    victim[x].open := false;
    for w: way_t do
      undefine answer[x][w];
      answer[x][w].kind := RCL_NONE;
    end;
    latest[x] := 0;
    recalled[x] := 0;
  end;
  undefine buffer;
  buffered := 0;
  upset_left := true;
  misses_left := MISSES;
  victims_left := VICTIMS;
end;

-- every line an L1 holds is in L2 or its victim will still reach that way
invariant "inclusion"
  forall s: side_t do forall w: way_t do forall x: line_t do
    holds(s, w, x) ->
      (l2[x].state = L2_PRESENT
       | (victim[x].open & (!victim[x].looked | victim[x].inv[s][w] != INV_NONE)))
  end end end;

invariant "shadow covers the L1"
  forall s: side_t do forall w: way_t do forall x: line_t do
    holds(s, w, x) -> (shadow[s][w].parity_error | shadow_holds(s, w, x))
  end end end;

-- a valid entry without parity error is in the L1 or its eviction is on the way
invariant "shadow is exact"
  forall s: side_t do forall w: way_t do forall x: line_t do
    (shadow_holds(s, w, x) & !shadow[s][w].parity_error) -> (holds(s, w, x) | eviction[s][w])
  end end end;

invariant "snoop never misses an L1 copy"
  forall s: side_t do forall w: way_t do forall x: line_t do
    holds(s, w, x) -> snoop_status(x) != SNP_MISS
  end end end;

invariant "snoop answers dirty for writable or recalled data"
  forall x: line_t do
    ((exists w: way_t do holds(SIDE_D, w, x) & writable(l1[SIDE_D][w].state) end)
     | dirty_in_flight(x))
    -> snoop_status(x) = SNP_DIRTY
  end;

invariant "newest data is never lost"
  forall x: line_t do
    l2[x].version = latest[x]
    | (exists s: side_t do exists w: way_t do
         holds(s, w, x) & l1[s][w].version = latest[x] end end)
    | (exists w: way_t do
         answer[x][w].kind = RCL_DIRTY & answer[x][w].version = latest[x] end)
    | (exists i: slot_t do
         i < buffered & buffer[i].line = x & buffer[i].version = latest[x] end)
  end;

invariant "one writable copy holding the newest data"
  forall x: line_t do forall w: way_t do
    (holds(SIDE_D, w, x) & writable(l1[SIDE_D][w].state))
    -> (l1[SIDE_D][w].version = latest[x]
        & !(exists v: way_t do v != w & holds(SIDE_D, v, x) end))
  end end;

cover "recalled line in the buffer" buffered > 0;
cover "cancelled miss" exists s: side_t do tracker[s].busy & tracker[s].cancelled end;

liveness "everything drains"
  (forall x: line_t do !victim[x].open end)
  & (forall s: side_t do !tracker[s].busy end)
  & buffered = 0;
