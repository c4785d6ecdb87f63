-- VARIANT 0 is the design. Other values restore a rule that was found wrong,
-- so that the run shows the counterexample:
--   1 snoop ignores the victim table
--   2 victim lookup reads the arrays without the write-queue bypass
--   3 victim completes once its dirty line is in the recall buffer
--   5 cancelled fill sets the drop mask
--   8 victim write queued after the commits of the same edge, with the
--     invalidation held back while a fill or eviction of its side waits in
--     the input register
--   9 parity checked on the macro word even where a queued write replaces it
--  10 replay raised from the wait mask alone
const
  VARIANT: 0;
  MAX_VERSION: 1;
  QUEUE_DEPTH: 4;
  BUFFER_DEPTH: 2;
  MISSES: 2;
  VICTIMS: 2;
  SNOOPS: 1;
  EVICTIONS: 1;
  UPSETS: 1;
  LOOKUP_WAIT: 3;
  WRITE_WAIT: 2;

type
  line_t: scalarset(2);
  way_t: 0..1;
  side_t: enum { SIDE_I, SIDE_D };
  state_t: enum { ST_I, ST_S, ST_E, ST_M };
  version_t: 0..MAX_VERSION;
  inv_t: enum { INV_NONE, INV_POSTED, INV_RECALL };
  l2state_t: enum { L2_ABSENT, L2_PRESENT, L2_EVICTING };
  answer_t: enum { RCL_NONE, RCL_CLEAN, RCL_DIRTY };
  grant_t: enum { GRANT_NONE, GRANT_SNOOP, GRANT_VICTIM, GRANT_WRITE };
  snoop_stage_t: enum { SNP_IDLE, SNP_QUEUED, SNP_READ, SNP_E2 };
  victim_phase_t: enum { VIC_FREE, VIC_QUEUED, VIC_READ, VIC_E2, VIC_ACTIVE };
  fill_phase_t: enum { FILL_NONE, FILL_OFFERED, FILL_INPUT, FILL_DECIDED };
  evict_phase_t: enum { EVICT_NONE, EVICT_OFFERED, EVICT_INPUT };
  slot_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;
  buffer_slot_t: 0..BUFFER_DEPTH - 1;
  buffer_count_t: 0..BUFFER_DEPTH;
  wait_t: 0..3;

  entry_t: record
    state: state_t;
    line: line_t;
  end;

  write_t: record
    way: way_t;
    state: state_t;
    line: line_t;
  end;

  queue_t: record
    count: count_t;
    slot: array [slot_t] of write_t;
  end;

  copy_t: record
    state: state_t;
    line: line_t;
    version: version_t;
  end;

  victim_t: record
    phase: victim_phase_t;
    inv: array [side_t] of array [way_t] of inv_t;
    write: array [side_t] of array [way_t] of boolean;
    drop: array [side_t] of array [way_t] of boolean;
    recall: boolean;
    answers: 0..2;
    dirty: boolean;
    moved: boolean;
  end;

  miss_t: record
    busy: boolean;
    line: line_t;
    mark: boolean;
    wait: array [line_t] of boolean;
    cancelled: boolean;
  end;

  line_reg_t: record
    valid: boolean;
    line: line_t;
  end;

  fill_t: record
    phase: fill_phase_t;
    line: line_t;
    way: way_t;
    state: state_t;
    version: version_t;
    cancel: boolean;
  end;

  evict_t: record
    phase: evict_phase_t;
    way: way_t;
  end;

  inv_out_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    recall: boolean;
  end;

  answer_msg_t: record
    kind: answer_t;
    version: version_t;
  end;

  recall_reg_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    version: version_t;
  end;

  buffered_t: record
    line: line_t;
    version: version_t;
  end;

  snoop_t: record
    stage: snoop_stage_t;
    line: line_t;
    hit: boolean;
    dirty: boolean;
    may_miss: boolean;
    may_hit: boolean;
  end;

  replay_out_t: record
    valid: boolean;
    side: side_t;
  end;

  l2line_t: record
    state: l2state_t;
    version: version_t;
  end;

  victim_table_t: array [line_t] of victim_t;
  tracker_t: array [side_t] of miss_t;
  queues_t: array [side_t] of queue_t;
  fills_t: array [side_t] of fill_t;
  evicts_t: array [side_t] of evict_t;

var
  -- caches and L2
  l1: array [side_t] of array [way_t] of copy_t;
  l1_answer: array [line_t] of array [way_t] of answer_msg_t;
  l2: array [line_t] of l2line_t;
  request: array [side_t] of line_reg_t;

  -- tag side
  array_entry: array [side_t] of array [way_t] of entry_t;
  upset: array [side_t] of array [way_t] of boolean;
  queue: queues_t;
  last_lookup: boolean;
  victim_next: boolean;

  -- snoop pipe
  snoop_in: line_reg_t;
  snoop: snoop_t;

  -- victim engine
  victim_in: line_reg_t;
  victim: victim_table_t;
  victim_queue: array [0..1] of line_t;
  victim_queued: 0..2;
  fresh_victim: line_reg_t;
  inv_out: array [side_t] of inv_out_t;

  -- replay tracker
  miss_in: array [side_t] of line_reg_t;
  miss_reg: array [side_t] of line_reg_t;
  tracker: tracker_t;
  fill: fills_t;
  evict: evicts_t;
  replay_out: replay_out_t;

  -- recall path
  recall_in: recall_reg_t;
  stage1: recall_reg_t;
  stage2: recall_reg_t;
  buffer: array [buffer_slot_t] of buffered_t;
  buffered: buffer_count_t;

  -- checking only
  latest: array [line_t] of version_t;
  recalled: array [line_t] of version_t;
  snoop_wait: wait_t;
  victim_wait: wait_t;
  write_wait: wait_t;
  misses_left: 0..MISSES;
  victims_left: 0..VICTIMS;
  snoops_left: 0..SNOOPS;
  evictions_left: 0..EVICTIONS;
  upsets_left: 0..UPSETS;

function way_exists(s: side_t; w: way_t): boolean;
begin
  return s = SIDE_D | w = 0;
end;

function writable(s: state_t): boolean;
begin
  return s = ST_E | s = ST_M;
end;

function holds(s: side_t; w: way_t; x: line_t): boolean;
begin
  if l1[s][w].state = ST_I then
    return false;
  end;
  return l1[s][w].line = x;
end;

-- array word overlaid by the youngest queued write of that way
function view_state(s: side_t; w: way_t): state_t;
var
  st: state_t;
begin
  st := array_entry[s][w].state;
  for i: slot_t do
    if i < queue[s].count then
      if queue[s].slot[i].way = w then
        st := queue[s].slot[i].state;
      end;
    end;
  end;
  return st;
end;

function view_holds(s: side_t; w: way_t; x: line_t): boolean;
var
  found: boolean;
  result: boolean;
begin
  found := false;
  result := false;
  for i: slot_t do
    if i < queue[s].count then
      if queue[s].slot[i].way = w then
        found := true;
        if queue[s].slot[i].state = ST_I then
          result := false;
        else
          result := queue[s].slot[i].line = x;
        end;
      end;
    end;
  end;
  if found then
    return result;
  end;
  if array_entry[s][w].state = ST_I then
    return false;
  end;
  return array_entry[s][w].line = x;
end;

-- a queued write replaces the macro word and its parity result
function parity_error(s: side_t; w: way_t): boolean;
begin
  if !upset[s][w] then
    return false;
  end;
  if VARIANT = 9 then
    return true;
  end;
  return !(exists i: slot_t do i < queue[s].count & queue[s].slot[i].way = w end);
end;

function array_holds(s: side_t; w: way_t; x: line_t): boolean;
begin
  if array_entry[s][w].state = ST_I then
    return false;
  end;
  return array_entry[s][w].line = x;
end;

function input_regs(s: side_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if fill[s].phase = FILL_INPUT then
    n := n + 1;
  end;
  if evict[s].phase = EVICT_INPUT then
    n := n + 1;
  end;
  return n;
end;

-- registered readies, computed from the state after the last edge
function fill_ready(s: side_t): boolean;
begin
  return queue[s].count + input_regs(s) + 3 <= QUEUE_DEPTH;
end;

function recall_ready(): boolean;
var
  n: 0..BUFFER_DEPTH + 3;
begin
  n := buffered + 1;
  if stage1.valid then
    if stage1.dirty then
      n := n + 1;
    end;
  end;
  if stage2.valid then
    if stage2.dirty then
      n := n + 1;
    end;
  end;
  return n <= BUFFER_DEPTH;
end;

function dirty_in_flight(x: line_t): boolean;
begin
  for w: way_t do
    if l1_answer[x][w].kind = RCL_DIRTY then
      return true;
    end;
  end;
  if recall_in.valid then
    if recall_in.dirty & recall_in.line = x then
      return true;
    end;
  end;
  if stage1.valid then
    if stage1.dirty & stage1.line = x then
      return true;
    end;
  end;
  if stage2.valid then
    if stage2.dirty & stage2.line = x then
      return true;
    end;
  end;
  for i: buffer_slot_t do
    if i < buffered then
      if buffer[i].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function l1_holds_any(x: line_t): boolean;
begin
  return exists s: side_t do exists w: way_t do holds(s, w, x) end end;
end;

function l1_writable(x: line_t): boolean;
begin
  return exists w: way_t do holds(SIDE_D, w, x) & writable(l1[SIDE_D][w].state) end;
end;

procedure enqueue(s: side_t; w: way_t; st: state_t; x: line_t);
begin
  if queue[s].count = QUEUE_DEPTH then
    error "write queue overflow";
  end;
  queue[s].slot[queue[s].count].way := w;
  queue[s].slot[queue[s].count].state := st;
  queue[s].slot[queue[s].count].line := x;
  queue[s].count := queue[s].count + 1;
end;

procedure enqueue_invalid(s: side_t; w: way_t);
begin
  if queue[s].count = QUEUE_DEPTH then
    error "write queue overflow";
  end;
  queue[s].slot[queue[s].count].way := w;
  queue[s].slot[queue[s].count].state := ST_I;
  undefine queue[s].slot[queue[s].count].line;
  queue[s].count := queue[s].count + 1;
end;

-- commits from the edge after a victim's read make it drop its write
procedure set_drop(pre: victim_table_t; s: side_t; w: way_t);
begin
  for x: line_t do
    if pre[x].phase = VIC_READ | pre[x].phase = VIC_E2 | pre[x].phase = VIC_ACTIVE then
      if victim[x].phase != VIC_FREE then
        victim[x].drop[s][w] := true;
      end;
    end;
  end;
end;

-- write cycle: every array takes its oldest queued write
procedure write_cycle();
var
  kept: queue_t;
  written: array [way_t] of boolean;
begin
  for s: side_t do
    undefine kept;
    kept.count := 0;
    for w: way_t do
      written[w] := false;
    end;
    for i: slot_t do
      if i < queue[s].count then
        alias q: queue[s].slot[i] do
          if written[q.way] then
            kept.slot[kept.count] := q;
            kept.count := kept.count + 1;
          else
            written[q.way] := true;
            array_entry[s][q.way].state := q.state;
            if q.state = ST_I then
              undefine array_entry[s][q.way].line;
            else
              array_entry[s][q.way].line := q.line;
            end;
            upset[s][q.way] := false;
          end;
        end;
      end;
    end;
    queue[s] := kept;
  end;
end;

procedure victim_read(x: line_t);
var
  hit: boolean;
  st: state_t;
begin
  victim[x].phase := VIC_READ;
  victim[x].recall := false;
  victim[x].answers := 0;
  victim[x].dirty := false;
  victim[x].moved := false;
  for s: side_t do
    for w: way_t do
      victim[x].inv[s][w] := INV_NONE;
      victim[x].write[s][w] := false;
      victim[x].drop[s][w] := false;
      if way_exists(s, w) then
        if VARIANT = 2 then
          hit := array_holds(s, w, x);
          st := array_entry[s][w].state;
        else
          hit := view_holds(s, w, x);
          st := view_state(s, w);
        end;
        if parity_error(s, w) then
          victim[x].inv[s][w] := (s = SIDE_D ? INV_RECALL : INV_POSTED);
        elsif hit then
          victim[x].write[s][w] := true;
          if s = SIDE_D & writable(st) then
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
end;

procedure snoop_read();
var
  x: line_t;
begin
  x := snoop.line;
  snoop.stage := SNP_READ;
  snoop.hit := false;
  snoop.dirty := false;
  for s: side_t do
    for w: way_t do
      if way_exists(s, w) then
        if parity_error(s, w) then
          snoop.dirty := true;
        elsif view_holds(s, w, x) then
          if s = SIDE_D & writable(view_state(s, w)) then
            snoop.dirty := true;
          else
            snoop.hit := true;
          end;
        end;
      end;
    end;
  end;
  snoop.may_miss := false;
  snoop.may_hit := false;
end;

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

procedure clear_miss(s: side_t);
begin
  undefine tracker[s];
  tracker[s].busy := false;
end;

------------------------------------------------------------------------------
-- environment: L1s, L2 and the interconnect offer transfers between edges

ruleset s: side_t; x: line_t do
  rule "l1 offers miss"
    misses_left > 0 & !miss_in[s].valid & !miss_reg[s].valid & !tracker[s].busy
    & fill[s].phase = FILL_NONE
    & !(exists w: way_t do holds(s, w, x) end)
  ==>
  begin
    misses_left := misses_left - 1;
    miss_in[s].valid := true;
    miss_in[s].line := x;
  end;
end;

-- L2 answers; the fill reaches the L1, which offers it for a way of its choice
ruleset s: side_t; granted: state_t; w: way_t do
  rule "l2 fill offered"
    request[s].valid & way_exists(s, w)
    & (granted = ST_S | (s = SIDE_D & granted = ST_E))
    & (l2[request[s].line].state != L2_EVICTING | victim[request[s].line].phase != VIC_FREE)
  ==>
  var
    x: line_t;
  begin
    x := request[s].line;
    if fill[s].phase != FILL_NONE then
      error "second fill for one miss";
    end;
    if l2[x].state = L2_ABSENT then
      l2[x].state := L2_PRESENT;
    end;
    fill[s].phase := FILL_OFFERED;
    fill[s].line := x;
    fill[s].way := w;
    fill[s].state := granted;
    fill[s].version := l2[x].version;
    undefine request[s];
    request[s].valid := false;
  end;
end;

ruleset s: side_t; w: way_t do
  rule "l1 drops line"
    evictions_left > 0 & l1[s][w].state != ST_I & evict[s].phase = EVICT_NONE
    & (fill[s].phase = FILL_NONE | fill[s].phase = FILL_OFFERED)
  ==>
  begin
    evictions_left := evictions_left - 1;
    write_back(s, w);
    undefine l1[s][w];
    l1[s][w].state := ST_I;
    evict[s].phase := EVICT_OFFERED;
    evict[s].way := w;
  end;

  rule "tag parity upset"
    upsets_left > 0 & way_exists(s, w)
  ==>
  begin
    upsets_left := upsets_left - 1;
    upset[s][w] := true;
  end;
end;

ruleset w: way_t do
  rule "l1d store"
    writable(l1[SIDE_D][w].state) & latest[l1[SIDE_D][w].line] < MAX_VERSION
  ==>
  var
    x: line_t;
  begin
    x := l1[SIDE_D][w].line;
    latest[x] := latest[x] + 1;
    l1[SIDE_D][w].version := latest[x];
    l1[SIDE_D][w].state := ST_M;
  end;
end;

ruleset x: line_t; w: way_t do
  rule "l1d offers recall answer"
    l1_answer[x][w].kind != RCL_NONE & !recall_in.valid
  ==>
  begin
    recall_in.valid := true;
    recall_in.line := x;
    recall_in.dirty := l1_answer[x][w].kind = RCL_DIRTY;
    if recall_in.dirty then
      recall_in.version := l1_answer[x][w].version;
    else
      undefine recall_in.version;
    end;
    undefine l1_answer[x][w];
    l1_answer[x][w].kind := RCL_NONE;
  end;
end;

ruleset x: line_t do
  rule "l2 offers victim"
    victims_left > 0 & !victim_in.valid & l2[x].state = L2_PRESENT
  ==>
  begin
    victims_left := victims_left - 1;
    l2[x].state := L2_EVICTING;
    victim_in.valid := true;
    victim_in.line := x;
  end;

  rule "snoop offered"
    snoops_left > 0 & !snoop_in.valid
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_in.valid := true;
    snoop_in.line := x;
  end;
end;

------------------------------------------------------------------------------
-- one rising edge of clk; the parameters are the readies of the L1s and L2

ruleset ready_i: boolean; ready_d: boolean; ready_rcl: boolean; ready_replay: boolean;
        pick: line_t do
  rule "clock edge"
    (!ready_i | inv_out[SIDE_I].valid)
    & (!ready_d | inv_out[SIDE_D].valid)
    & (!ready_rcl | buffered > 0)
    & (!ready_replay | replay_out.valid)
  ==>
  var
    pre_victim: victim_table_t;
    pre_tracker: tracker_t;
    pre_fill: fills_t;
    pre_evict: evicts_t;
    pre_snoop: snoop_t;
    pre_stage1: recall_reg_t;
    pre_stage2: recall_reg_t;
    pre_inv: array [side_t] of inv_out_t;
    ready_fill: array [side_t] of boolean;
    ready_recall: boolean;
    pre_miss_reg: array [side_t] of line_reg_t;
    pre_fresh: line_reg_t;
    pre_replay: replay_out_t;
    lookup_waits: boolean;
    write_waits: boolean;
    grant: grant_t;
    late_write: array [side_t] of boolean;
    late_way: array [side_t] of way_t;
    x: line_t;
    y: line_t;
    w: way_t;
    cancel: boolean;
    closing: boolean;
    status_dirty: boolean;
    found: boolean;
  begin
    pre_victim := victim;
    pre_tracker := tracker;
    pre_fill := fill;
    pre_evict := evict;
    pre_snoop := snoop;
    pre_stage1 := stage1;
    pre_stage2 := stage2;
    pre_inv := inv_out;
    for s: side_t do
      ready_fill[s] := fill_ready(s);
    end;
    ready_recall := recall_ready();
    pre_miss_reg := miss_reg;
    pre_fresh := fresh_victim;
    pre_replay := replay_out;

    -- arbiter, decided in the cycle before this edge
    lookup_waits := snoop.stage = SNP_QUEUED | victim_queued > 0;
    write_waits := queue[SIDE_I].count > 0 | queue[SIDE_D].count > 0;
    grant := GRANT_NONE;
    if write_waits & (!lookup_waits | last_lookup) then
      grant := GRANT_WRITE;
    elsif lookup_waits then
      if snoop.stage = SNP_QUEUED & (victim_queued = 0 | !victim_next) then
        grant := GRANT_SNOOP;
      else
        grant := GRANT_VICTIM;
      end;
    end;
    last_lookup := grant = GRANT_SNOOP | grant = GRANT_VICTIM;
    if grant = GRANT_SNOOP then
      victim_next := true;
    elsif grant = GRANT_VICTIM then
      victim_next := false;
    end;

    -- starvation counters
    if snoop.stage = SNP_QUEUED & grant != GRANT_SNOOP then
      if snoop_wait = LOOKUP_WAIT then
        error "snoop lookup waited too long";
      end;
      snoop_wait := snoop_wait + 1;
    else
      snoop_wait := 0;
    end;
    if victim_queued > 0 & grant != GRANT_VICTIM then
      if victim_wait = LOOKUP_WAIT then
        error "victim lookup waited too long";
      end;
      victim_wait := victim_wait + 1;
    else
      victim_wait := 0;
    end;
    if write_waits & grant != GRANT_WRITE then
      if write_wait = WRITE_WAIT then
        error "queued write waited too long";
      end;
      write_wait := write_wait + 1;
    else
      write_wait := 0;
    end;

    if grant = GRANT_WRITE then
      write_cycle();
    end;

    -- invalidations accepted by the L1s; the L1 acts at once
    for s: side_t do
      late_write[s] := false;
      undefine late_way[s];
      if (s = SIDE_I & ready_i) | (s = SIDE_D & ready_d) then
        x := inv_out[s].line;
        w := inv_out[s].way;
        if victim[x].phase != VIC_ACTIVE then
          error "invalidation of a victim that is not active";
        end;
        if victim[x].write[s][w] & !victim[x].drop[s][w] then
          if VARIANT = 8 then
            late_write[s] := true;
            late_way[s] := w;
          else
            enqueue_invalid(s, w);
          end;
        end;
        if inv_out[s].recall then
          if l1_answer[x][w].kind != RCL_NONE then
            error "second recall of one way by one victim";
          end;
          l1_answer[x][w].kind := RCL_CLEAN;
          victim[x].answers := victim[x].answers + 1;
        end;
        if holds(s, w, x) then
          if l1[s][w].state = ST_M then
            if !inv_out[s].recall then
              error "posted invalidation of a modified line";
            end;
            l1_answer[x][w].kind := RCL_DIRTY;
            l1_answer[x][w].version := l1[s][w].version;
            if recalled[x] < l1[s][w].version then
              recalled[x] := l1[s][w].version;
            end;
          end;
          undefine l1[s][w];
          l1[s][w].state := ST_I;
        end;
        undefine inv_out[s];
        inv_out[s].valid := false;
      end;
    end;

    -- l2_rcl transfer
    if ready_rcl then
      x := buffer[0].line;
      if l2[x].state != L2_EVICTING & VARIANT != 3 then
        error "recalled line that L2 does not expect";
      end;
      l2[x].version := buffer[0].version;
      if victim[x].phase != VIC_FREE then
        victim[x].moved := true;
      end;
      for i: buffer_slot_t do
        if i < BUFFER_DEPTH - 1 then
          buffer[i] := buffer[i + 1];
        end;
      end;
      undefine buffer[BUFFER_DEPTH - 1];
      buffered := buffered - 1;
    end;

    -- replay handshake
    if ready_replay then
      for s: side_t do
        if replay_out.side = s then
          request[s].valid := true;
          request[s].line := tracker[s].line;
          tracker[s].cancelled := false;
          tracker[s].mark := exists z: line_t do tracker[s].wait[z] end;
        end;
      end;
      undefine replay_out;
      replay_out.valid := false;
    end;

    -- commits of the transfers accepted at the last edge
    for s: side_t do
      if pre_evict[s].phase = EVICT_INPUT then
        enqueue_invalid(s, pre_evict[s].way);
        set_drop(pre_victim, s, pre_evict[s].way);
        undefine evict[s];
        evict[s].phase := EVICT_NONE;
      end;

      if pre_fill[s].phase = FILL_INPUT then
        x := pre_fill[s].line;
        w := pre_fill[s].way;
        if !pre_tracker[s].busy then
          error "fill without a tracked miss";
        end;
        if pre_tracker[s].line != x | pre_tracker[s].cancelled then
          error "fill does not answer the tracked miss";
        end;
        cancel := pre_tracker[s].mark;
        if pre_victim[x].phase != VIC_FREE then
          cancel := true;
          tracker[s].mark := true;
          tracker[s].wait[x] := true;
        end;
        fill[s].phase := FILL_DECIDED;
        fill[s].cancel := cancel;
        if cancel then
          tracker[s].cancelled := true;
          if VARIANT = 5 then
            set_drop(pre_victim, s, w);
          end;
        else
          if pre_fill[s].version < recalled[x] then
            error "fill returns data older than the recalled line";
          end;
          enqueue(s, w, pre_fill[s].state, x);
          set_drop(pre_victim, s, w);
          clear_miss(s);
        end;
      end;

      if late_write[s] then
        enqueue_invalid(s, late_way[s]);
      end;
    end;

    -- L1 takes the fill whose cancel it sees now
    for s: side_t do
      if pre_fill[s].phase = FILL_DECIDED then
        w := pre_fill[s].way;
        if !pre_fill[s].cancel then
          write_back(s, w);
          l1[s][w].state := pre_fill[s].state;
          l1[s][w].line := pre_fill[s].line;
          l1[s][w].version := pre_fill[s].version;
        end;
        undefine fill[s];
        fill[s].phase := FILL_NONE;
      end;
    end;

    -- new transfers accepted at this edge, readies from the last edge
    if snoop_in.valid & pre_snoop.stage = SNP_IDLE then
      snoop.stage := SNP_QUEUED;
      snoop.line := snoop_in.line;
      undefine snoop_in;
      snoop_in.valid := false;
    end;

    undefine fresh_victim;
    fresh_victim.valid := false;
    if victim_in.valid then
      x := victim_in.line;
      if victim[x].phase != VIC_FREE then
        error "victim of a line that has an open victim";
      end;
      victim[x].phase := VIC_QUEUED;
      victim_queue[victim_queued] := x;
      victim_queued := victim_queued + 1;
      fresh_victim.valid := true;
      fresh_victim.line := x;
      undefine victim_in;
      victim_in.valid := false;
    end;

    for s: side_t do
      if miss_in[s].valid & !pre_miss_reg[s].valid & !pre_tracker[s].busy then
        miss_reg[s] := miss_in[s];
        request[s] := miss_in[s];
        undefine miss_in[s];
        miss_in[s].valid := false;
      end;
      if pre_fill[s].phase = FILL_OFFERED & ready_fill[s] then
        fill[s].phase := FILL_INPUT;
      end;
      if pre_evict[s].phase = EVICT_OFFERED & ready_fill[s] then
        evict[s].phase := EVICT_INPUT;
      end;
    end;

    -- tracker: misses from the input register, marks from last edge's victim
    for s: side_t do
      if pre_miss_reg[s].valid then
        x := pre_miss_reg[s].line;
        tracker[s].busy := true;
        tracker[s].line := x;
        tracker[s].cancelled := false;
        for z: line_t do
          tracker[s].wait[z] := false;
        end;
        tracker[s].mark := pre_victim[x].phase != VIC_FREE;
        tracker[s].wait[x] := pre_victim[x].phase != VIC_FREE;
        undefine miss_reg[s];
        miss_reg[s].valid := false;
      end;
      if pre_fresh.valid & pre_tracker[s].busy then
        if pre_tracker[s].line = pre_fresh.line & tracker[s].busy then
          tracker[s].mark := true;
          tracker[s].wait[pre_fresh.line] := true;
        end;
      end;
    end;

    -- completion, one a cycle
    found := false;
    for z: line_t do
      alias v: pre_victim[z] do
        closing := v.phase = VIC_ACTIVE & v.answers = 0
          & (forall s: side_t do forall u: way_t do v.inv[s][u] = INV_NONE end end)
          & !(exists s: side_t do pre_inv[s].valid & pre_inv[s].line = z end)
          & (!v.dirty | v.moved | VARIANT = 3);
        if closing & (!found | z = pick) then
          found := true;
          y := z;
        end;
      end;
    end;
    if found then
      if l2[y].state != L2_EVICTING then
        error "completion that L2 does not expect";
      end;
      l2[y].state := L2_ABSENT;
      for s: side_t do
        if tracker[s].busy then
          tracker[s].wait[y] := false;
        end;
      end;
      undefine victim[y];
      victim[y].phase := VIC_FREE;
    end;

    -- replay launch, from the tracker as it was before this edge
    if !replay_out.valid & !pre_replay.valid then
      for s: side_t do
        if !replay_out.valid & pre_tracker[s].busy then
          if pre_tracker[s].cancelled & tracker[s].busy & tracker[s].cancelled
             & (forall z: line_t do !pre_tracker[s].wait[z] end)
             & (VARIANT = 10 | pre_victim[pre_tracker[s].line].phase = VIC_FREE) then
            if pre_victim[pre_tracker[s].line].phase != VIC_FREE then
              error "replay while a victim of the line is open";
            end;
            replay_out.valid := true;
            replay_out.side := s;
          end;
        end;
      end;
    end;

    -- lookup pipelines
    if pre_snoop.stage = SNP_E2 then
      x := snoop.line;
      status_dirty := snoop.dirty;
      if VARIANT != 1 & pre_victim[x].phase = VIC_ACTIVE then
        if pre_victim[x].recall then
          status_dirty := true;
        end;
      end;
      snoop.may_miss := snoop.may_miss | !(l1_holds_any(x) | dirty_in_flight(x));
      snoop.may_hit := snoop.may_hit | !(l1_writable(x) | dirty_in_flight(x));
      if !status_dirty & !snoop.may_hit then
        error "snoop answers without dirty while modified data is held or in flight";
      end;
      if !status_dirty & !snoop.hit & !snoop.may_miss then
        error "snoop answers miss while an L1 holds the line";
      end;
      undefine snoop;
      snoop.stage := SNP_IDLE;
    elsif pre_snoop.stage = SNP_READ then
      snoop.stage := SNP_E2;
    elsif grant = GRANT_SNOOP then
      snoop_read();
    end;

    for z: line_t do
      if pre_victim[z].phase = VIC_E2 then
        victim[z].phase := VIC_ACTIVE;
      elsif pre_victim[z].phase = VIC_READ then
        victim[z].phase := VIC_E2;
      end;
    end;
    if grant = GRANT_VICTIM then
      x := victim_queue[0];
      victim_read(x);
      if victim_queued = 2 then
        victim_queue[0] := victim_queue[1];
      else
        undefine victim_queue[0];
      end;
      undefine victim_queue[1];
      victim_queued := victim_queued - 1;
    end;

    -- recall path
    if pre_stage2.valid then
      x := pre_stage2.line;
      if victim[x].phase = VIC_FREE | victim[x].answers = 0 then
        error "recall answer that no open victim asked for";
      end;
      victim[x].answers := victim[x].answers - 1;
      if pre_stage2.dirty then
        if victim[x].dirty then
          error "second dirty line for one victim";
        end;
        if buffered = BUFFER_DEPTH then
          error "recall buffer overflow";
        end;
        victim[x].dirty := true;
        buffer[buffered].line := x;
        buffer[buffered].version := pre_stage2.version;
        buffered := buffered + 1;
      end;
    end;
    stage2 := pre_stage1;
    undefine stage1;
    stage1.valid := false;
    if recall_in.valid & ready_recall then
      stage1 := recall_in;
      undefine recall_in;
      recall_in.valid := false;
    end;

    -- invalidations launched from results of earlier edges
    for s: side_t do
      if !inv_out[s].valid
         & queue[s].count + input_regs(s) + 1 <= QUEUE_DEPTH
         & !(VARIANT = 8 & (pre_fill[s].phase = FILL_INPUT | pre_evict[s].phase = EVICT_INPUT
                            | fill[s].phase = FILL_INPUT | evict[s].phase = EVICT_INPUT)) then
        found := false;
        for z: line_t do
          if pre_victim[z].phase = VIC_ACTIVE & victim[z].phase = VIC_ACTIVE then
            for u: way_t do
              if victim[z].inv[s][u] != INV_NONE & (!found | z = pick) then
                found := true;
                y := z;
                w := u;
              end;
            end;
          end;
        end;
        if found then
          inv_out[s].valid := true;
          inv_out[s].line := y;
          inv_out[s].way := w;
          inv_out[s].recall := victim[y].inv[s][w] = INV_RECALL;
          victim[y].inv[s][w] := INV_NONE;
        end;
      end;
    end;

    -- snoop window: the answer must hold at some edge from its read on
    if snoop.stage = SNP_READ | snoop.stage = SNP_E2 then
      x := snoop.line;
      snoop.may_miss := snoop.may_miss | !(l1_holds_any(x) | dirty_in_flight(x));
      snoop.may_hit := snoop.may_hit | !(l1_writable(x) | dirty_in_flight(x));
    end;
  end;
end;

startstate "reset"
begin
  for s: side_t do
    for w: way_t do
      undefine l1[s][w];
      l1[s][w].state := ST_I;
      undefine array_entry[s][w];
      array_entry[s][w].state := ST_I;
      upset[s][w] := false;
    end;
    undefine queue[s];
    queue[s].count := 0;
    undefine request[s];
    request[s].valid := false;
    undefine miss_in[s];
    miss_in[s].valid := false;
    undefine miss_reg[s];
    miss_reg[s].valid := false;
    clear_miss(s);
    undefine fill[s];
    fill[s].phase := FILL_NONE;
    undefine evict[s];
    evict[s].phase := EVICT_NONE;
    undefine inv_out[s];
    inv_out[s].valid := false;
  end;
  for x: line_t do
    l2[x].state := L2_ABSENT;
    l2[x].version := 0;
    undefine victim[x];
    victim[x].phase := VIC_FREE;
    for w: way_t do
      undefine l1_answer[x][w];
      l1_answer[x][w].kind := RCL_NONE;
    end;
    latest[x] := 0;
    recalled[x] := 0;
  end;
  last_lookup := false;
  victim_next := false;
  undefine snoop_in;
  snoop_in.valid := false;
  undefine snoop;
  snoop.stage := SNP_IDLE;
  undefine victim_in;
  victim_in.valid := false;
  undefine victim_queue;
  victim_queued := 0;
  undefine fresh_victim;
  fresh_victim.valid := false;
  undefine replay_out;
  replay_out.valid := false;
  undefine recall_in;
  recall_in.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine buffer;
  buffered := 0;
  snoop_wait := 0;
  victim_wait := 0;
  write_wait := 0;
  misses_left := MISSES;
  victims_left := VICTIMS;
  snoops_left := SNOOPS;
  evictions_left := EVICTIONS;
  upsets_left := UPSETS;
end;

------------------------------------------------------------------------------

invariant "inclusion"
  forall s: side_t do forall w: way_t do forall x: line_t do
    holds(s, w, x) ->
      (l2[x].state = L2_PRESENT
       | (victim_in.valid & victim_in.line = x)
       | victim[x].phase = VIC_QUEUED | victim[x].phase = VIC_READ | victim[x].phase = VIC_E2
       | (victim[x].phase = VIC_ACTIVE
          & (victim[x].inv[s][w] != INV_NONE
             | (inv_out[s].valid & inv_out[s].line = x & inv_out[s].way = w))))
  end end end;

-- a fill committed at the edge after its acceptance reaches the L1 an edge later
invariant "shadow covers the L1"
  forall s: side_t do forall w: way_t do forall x: line_t do
    holds(s, w, x) ->
      (parity_error(s, w) | view_holds(s, w, x)
       | (fill[s].phase = FILL_DECIDED & fill[s].way = w & !fill[s].cancel))
  end end end;

invariant "shadow is exact"
  forall s: side_t do forall w: way_t do forall x: line_t do
    (way_exists(s, w) & !parity_error(s, w) & view_holds(s, w, x)) ->
      (holds(s, w, x)
       | (evict[s].phase != EVICT_NONE & evict[s].way = w)
       | (fill[s].phase = FILL_DECIDED & fill[s].way = w & fill[s].line = x))
  end end end;

invariant "newest data is never lost"
  forall x: line_t do
    l2[x].version = latest[x]
    | (exists s: side_t do exists w: way_t do
         holds(s, w, x) & l1[s][w].version = latest[x] end end)
    | (exists w: way_t do
         l1_answer[x][w].kind = RCL_DIRTY & l1_answer[x][w].version = latest[x] end)
    | (recall_in.valid & recall_in.line = x & recall_in.dirty & recall_in.version = latest[x])
    | (stage1.valid & stage1.line = x & stage1.dirty & stage1.version = latest[x])
    | (stage2.valid & stage2.line = x & stage2.dirty & stage2.version = latest[x])
    | (exists i: buffer_slot_t do
         i < buffered & buffer[i].line = x & buffer[i].version = latest[x] end)
  end;

invariant "one writable copy holding the newest data"
  forall x: line_t do forall w: way_t do
    (holds(SIDE_D, w, x) & writable(l1[SIDE_D][w].state))
    -> (l1[SIDE_D][w].version = latest[x]
        & !(exists v: way_t do v != w & holds(SIDE_D, v, x) end))
  end end;

cover "victim lookup waits three cycles" SNOOPS = 0 | victim_wait = 3;
cover "queued write waits a cycle" write_wait = 1;
cover "two victims queued" SNOOPS = 0 | victim_queued = 2;
cover "three writes queued on a side" queue[SIDE_D].count >= 3 | queue[SIDE_I].count >= 3;
cover "recalled line in the buffer" buffered > 0;
cover "cancelled miss" exists s: side_t do tracker[s].busy & tracker[s].cancelled end;

liveness "everything drains"
  (forall x: line_t do victim[x].phase = VIC_FREE end)
  & !victim_in.valid
  & (forall s: side_t do !tracker[s].busy & queue[s].count = 0 end)
  & buffered = 0 & snoop.stage = SNP_IDLE;
