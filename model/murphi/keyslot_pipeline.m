const
  SUBSTREAMS: 2;
  QUEUE_DEPTH: 1;
  FIFO_DEPTH: 2;
  COUNT_LAST: 2;
  LOAD_COUNT: 0;
  DRAIN_CYCLES: 12;

  -- a tlp on tl_ is at least a 3-dw header at one beat per cycle
  MIN_BEATS: 3;

  -- false brings back the failure that each one prevents
  LOAD_WRITE_WAITS: true;
  RELEASE_WHOLE_HEAD: true;

type
  sub_t: 0..SUBSTREAMS-1;
  slot_t: 0..1;
  queue_t: 0..1;
  entry_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_fill_t: 0..FIFO_DEPTH;
  parked_count_t: 0..2*QUEUE_DEPTH;
  age_t: 0..2*QUEUE_DEPTH;
  count_t: 0..COUNT_LAST;
  beat_t: 0..MIN_BEATS;

  class_t: enum { POSTED, NONPOSTED, COMPLETION };
  key_t: enum { KEY_NONE, KEY_PARTIAL, KEY_GOOD };
  action_t: enum { ACT_BLOCK, ACT_DISCARD, ACT_WRAP, ACT_ISSUE, ACT_PARK0, ACT_PARK1 };
  receive_t: enum { RX_IDLE, RX_PIPE, RX_DROP, RX_FIFO, RX_QUEUE0, RX_QUEUE1 };
  command_t: enum { CMD_NONE, CMD_LOAD, CMD_SWITCH };

  tlp_t: record
    sub: sub_t;
    slot: slot_t;
    complete: boolean;
    age: age_t;
  end;

  stage_t: record
    valid: boolean;
    sub: sub_t;
    slot: slot_t;
    action: action_t;
    count: count_t;
    eop: boolean;
  end;

  queue_state_t: record
    fill: fill_t;
    entry: array [entry_t] of tlp_t;
  end;

  fifo_state_t: record
    fill: fifo_fill_t;
    entry: array [fifo_index_t] of tlp_t;
  end;

  machine_t: record
    -- slot table
    active: array [sub_t] of slot_t;
    pending: array [sub_t] of boolean;
    target: array [sub_t] of slot_t;
    valid: array [sub_t] of array [slot_t] of boolean;
    key: array [sub_t] of array [slot_t] of key_t;
    in_flight: array [sub_t] of array [slot_t] of fifo_fill_t;
    parked: array [sub_t] of array [slot_t] of parked_count_t;

    -- counter banks, one per slot, and the ivs sent under the present key
    counter: array [slot_t] of array [sub_t] of count_t;
    used: array [sub_t] of array [slot_t] of array [count_t] of boolean;

    -- pipeline after lookup
    stage_c: stage_t;
    stage_w: stage_t;

    -- framer
    receiving: receive_t;
    beats: beat_t;

    queue: array [queue_t] of queue_state_t;
    fifo: fifo_state_t;

    loading: boolean;
    load_sub: sub_t;
    load_slot: slot_t;
  end;

var
  traffic_class: array [sub_t] of class_t;
  m: machine_t;

function may_pass(x: tlp_t; y: tlp_t): boolean;
begin
  if x.sub = y.sub then
    return false;
  endif;
  return traffic_class[y.sub] != POSTED;
end;

function follows_queue(now: machine_t; s: sub_t; q: queue_t): boolean;
begin
  for i: entry_t do
    if i < now.queue[q].fill then
      if now.queue[q].entry[i].sub = s | traffic_class[now.queue[q].entry[i].sub] = POSTED then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function parked_total(now: machine_t): parked_count_t;
begin
  return now.queue[0].fill + now.queue[1].fill;
end;

function stage_issues(stage: stage_t): boolean;
begin
  if !stage.valid then
    return false;
  endif;
  return stage.action = ACT_ISSUE;
end;

-- payload fifo space is reserved at lookup, so a release never takes the place of a tlp
-- already between lookup and issue and the write-back stage never stalls
function fifo_reserved(now: machine_t): fifo_fill_t;
var
  n: fifo_fill_t;
begin
  n := now.fifo.fill;
  if stage_issues(now.stage_c) then
    n := n + 1;
  endif;
  if stage_issues(now.stage_w) then
    n := n + 1;
  endif;
  return n;
end;

function lookup_slot(now: machine_t; s: sub_t): slot_t;
begin
  if now.pending[s] then
    return now.target[s];
  endif;
  return now.active[s];
end;

function admission(now: machine_t; s: sub_t): action_t;
var
  k: slot_t;
  follow0: boolean;
  follow1: boolean;
begin
  k := lookup_slot(now, s);
  if !now.valid[s][k] then
    return ACT_DISCARD;
  endif;

  follow0 := follows_queue(now, s, 0);
  follow1 := follows_queue(now, s, 1);
  if follow0 & follow1 then
    return ACT_BLOCK;
  elsif follow0 then
    if now.queue[0].fill < QUEUE_DEPTH then
      return ACT_PARK0;
    endif;
    return ACT_BLOCK;
  elsif follow1 then
    if now.queue[1].fill < QUEUE_DEPTH then
      return ACT_PARK1;
    endif;
    return ACT_BLOCK;
  elsif now.in_flight[s][1-k] > 0 then
    if now.queue[0].fill = 0 then
      return ACT_PARK0;
    elsif now.queue[1].fill = 0 then
      return ACT_PARK1;
    endif;
    return ACT_BLOCK;
  endif;

  if fifo_reserved(now) < FIFO_DEPTH then
    return ACT_ISSUE;
  endif;
  return ACT_BLOCK;
end;

function slot_referenced(now: machine_t; s: sub_t; k: slot_t): boolean;
begin
  for i: fifo_index_t do
    if i < now.fifo.fill then
      if now.fifo.entry[i].sub = s & now.fifo.entry[i].slot = k then
        return true;
      endif;
    endif;
  end;
  for q: queue_t do
    for i: entry_t do
      if i < now.queue[q].fill then
        if now.queue[q].entry[i].sub = s & now.queue[q].entry[i].slot = k then
          return true;
        endif;
      endif;
    end;
  end;
  if now.stage_c.valid then
    if now.stage_c.sub = s & now.stage_c.slot = k & now.stage_c.action != ACT_DISCARD then
      return true;
    endif;
  endif;
  if now.stage_w.valid then
    if now.stage_w.sub = s & now.stage_w.slot = k & now.stage_w.action != ACT_DISCARD then
      return true;
    endif;
  endif;
  return false;
end;

procedure check_passing(now: machine_t; x: tlp_t; age: age_t);
begin
  for q: queue_t do
    for i: entry_t do
      if i < now.queue[q].fill then
        if now.queue[q].entry[i].age < age & !may_pass(x, now.queue[q].entry[i]) then
          error "issued tlp passes a parked tlp that it must follow";
        endif;
      endif;
    end;
  end;
end;

procedure push_fifo(var next: machine_t; s: sub_t; k: slot_t; complete: boolean);
begin
  next.fifo.entry[next.fifo.fill].sub := s;
  next.fifo.entry[next.fifo.fill].slot := k;
  next.fifo.entry[next.fifo.fill].complete := complete;
  next.fifo.fill := next.fifo.fill + 1;
  next.in_flight[s][k] := next.in_flight[s][k] + 1;
end;

procedure invalidate(var next: machine_t; s: sub_t; k: slot_t);
begin
  next.valid[s][k] := false;
  undefine next.counter[k][s];
  for c: count_t do
    next.used[s][k][c] := false;
  end;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure forget_idle_keys(var next: machine_t);
begin
  for s: sub_t do
    for k: slot_t do
      if !next.valid[s][k] & next.key[s][k] = KEY_GOOD then
        if !slot_referenced(next, s, k) then
          next.key[s][k] := KEY_NONE;
        endif;
      endif;
    end;
  end;
end;

-- one clk cycle, in which every decision reads the state at the start of the cycle (now)
-- and every write lands at its end (next), as flops and the counter banks do
procedure cycle(var next: machine_t; sop: 0..SUBSTREAMS; eop: boolean; sent: boolean;
                command: command_t; command_sub: sub_t; command_slot: slot_t; done: boolean);
var
  now: machine_t;
  s: sub_t;
  k: slot_t;
  c: count_t;
  action: action_t;
  head: tlp_t;
  bank_use: array [slot_t] of 0..3;
  released: boolean;
  eop_now: boolean;
  receiving_here: boolean;
  lookup_issues: boolean;
  complete: boolean;
  x: tlp_t;
  q: queue_t;
begin
  now := next;
  for b: slot_t do
    bank_use[b] := 0;
  end;

  -- egress
  if sent & now.fifo.fill > 0 then
    head := now.fifo.entry[0];
    if head.complete then
      if now.in_flight[head.sub][head.slot] = 0 then
        error "tlp sent that is not counted in flight";
      endif;
      if now.key[head.sub][head.slot] != KEY_GOOD then
        error "tlp sent under a partial key";
      endif;
      for i: fifo_index_t do
        if i + 1 < next.fifo.fill then
          next.fifo.entry[i] := next.fifo.entry[i+1];
        endif;
      end;
      next.fifo.fill := next.fifo.fill - 1;
      undefine next.fifo.entry[next.fifo.fill];
      next.in_flight[head.sub][head.slot] := next.in_flight[head.sub][head.slot] - 1;
    endif;
  endif;

  -- framer beat, the sop beat is counted by the lookup below
  eop_now := false;
  if now.receiving != RX_IDLE then
    if eop & now.beats + 1 >= MIN_BEATS then
      eop_now := true;
      next.receiving := RX_IDLE;
      undefine next.beats;
      switch now.receiving
      case RX_FIFO:
        next.fifo.entry[next.fifo.fill-1].complete := true;
      case RX_QUEUE0:
        next.queue[0].entry[now.queue[0].fill-1].complete := true;
      case RX_QUEUE1:
        next.queue[1].entry[now.queue[1].fill-1].complete := true;
      endswitch;
    elsif now.beats + 1 < MIN_BEATS then
      next.beats := now.beats + 1;
    endif;
  endif;

  -- write-back stage
  clear_stage(next.stage_w);
  if now.stage_w.valid then
    s := now.stage_w.sub;
    k := now.stage_w.slot;
    action := now.stage_w.action;
    receiving_here := now.receiving = RX_PIPE & !now.stage_c.valid;
    complete := now.stage_w.eop | receiving_here & eop_now;
    if action = ACT_WRAP then
      invalidate(next, s, k);
    elsif action != ACT_DISCARD then
      if now.key[s][k] != KEY_GOOD | !now.valid[s][k] then
        error "tlp issued under a slot that is invalid or being loaded";
      endif;
      c := now.stage_w.count;
      if now.used[s][k][c] then
        error "invocation counter reused under one key";
      endif;
      next.used[s][k][c] := true;
      next.counter[k][s] := c + 1;
      bank_use[k] := bank_use[k] + 1;

      x.sub := s;
      x.slot := k;
      x.complete := complete;
      if action = ACT_ISSUE then
        check_passing(now, x, 2*QUEUE_DEPTH);
        push_fifo(next, s, k, complete);
        if receiving_here & !eop_now then
          next.receiving := RX_FIFO;
        endif;
      else
        if action = ACT_PARK0 then
          q := 0;
        else
          q := 1;
        endif;
        x.age := parked_total(next);
        next.queue[q].entry[next.queue[q].fill] := x;
        next.queue[q].fill := next.queue[q].fill + 1;
        next.parked[s][k] := next.parked[s][k] + 1;
        if receiving_here & !eop_now then
          if q = 0 then
            next.receiving := RX_QUEUE0;
          else
            next.receiving := RX_QUEUE1;
          endif;
        endif;
      endif;
    endif;
    if action = ACT_DISCARD | action = ACT_WRAP then
      if receiving_here & !eop_now then
        next.receiving := RX_DROP;
      endif;
    endif;
  endif;

  -- counter read stage
  clear_stage(next.stage_c);
  if now.stage_c.valid then
    next.stage_w := now.stage_c;
    next.stage_w.eop := now.stage_c.eop | now.receiving = RX_PIPE & eop_now;
    if now.stage_c.action != ACT_DISCARD then
      c := now.stage_c.count;
      next.stage_w.count := c;
      if c = COUNT_LAST then
        next.stage_w.action := ACT_WRAP;
      endif;
    endif;
  endif;

  -- lookup stage
  lookup_issues := false;
  if sop < SUBSTREAMS & now.receiving = RX_IDLE then
    s := sop;
    action := admission(now, s);
    if action != ACT_BLOCK then
      k := lookup_slot(now, s);
      if now.pending[s] then
        next.active[s] := k;
        next.pending[s] := false;
        undefine next.target[s];
      endif;
      next.stage_c.valid := true;
      next.stage_c.sub := s;
      next.stage_c.slot := k;
      next.stage_c.action := action;
      next.stage_c.eop := false;
      lookup_issues := action = ACT_ISSUE;
      if action != ACT_DISCARD then
        -- no bypass from the write-back, the three-beat minimum keeps lookups three cycles apart
        next.stage_c.count := now.counter[k][s];
        bank_use[k] := bank_use[k] + 1;
      endif;
      next.receiving := RX_PIPE;
      next.beats := 1;
    endif;
  endif;

  -- command, in a cycle without a lookup
  if command != CMD_NONE then
    s := command_sub;
    k := command_slot;
    if command = CMD_LOAD then
      if now.active[s] != k & now.in_flight[s][k] = 0 & now.parked[s][k] = 0 & !(now.pending[s] & now.target[s] = k) then
        if slot_referenced(now, s, k) then
          error "slot loaded while a tlp under it is in the pipeline, parked or in flight";
        endif;
        invalidate(next, s, k);
        next.key[s][k] := KEY_PARTIAL;
        next.loading := true;
        next.load_sub := s;
        next.load_slot := k;
      endif;
    else
      if now.active[s] != k & now.valid[s][k] & now.in_flight[s][k] = 0 & now.parked[s][k] = 0 & !now.pending[s] then
        next.pending[s] := true;
        next.target[s] := k;
      endif;
    endif;
  endif;

  -- h stored, iv and counter written
  if done & now.loading then
    s := now.load_sub;
    k := now.load_slot;
    if !LOAD_WRITE_WAITS | bank_use[k] = 0 then
      next.key[s][k] := KEY_GOOD;
      next.valid[s][k] := true;
      next.counter[k][s] := LOAD_COUNT;
      for i: count_t do
        next.used[s][k][i] := false;
      end;
      bank_use[k] := bank_use[k] + 1;
      next.loading := false;
      undefine next.load_sub;
      undefine next.load_slot;
    endif;
  endif;

  for b: slot_t do
    if bank_use[b] > 1 then
      error "two accesses to one counter bank in a cycle";
    endif;
  end;

  -- the payload fifo takes one tlp at a time, so a release waits while the framer issues
  -- or streams a passing tlp into it, and a lookup in the same cycle reserves its place first
  released := stage_issues(now.stage_w);
  for r: queue_t do
    q := r;
    if !released & now.queue[q].fill > 0 & now.receiving != RX_FIFO & fifo_reserved(now) + (lookup_issues ? 1 : 0) < FIFO_DEPTH then
      head := now.queue[q].entry[0];
      if now.in_flight[head.sub][1-head.slot] = 0 & (head.complete | !RELEASE_WHOLE_HEAD) then
        if !head.complete then
          error "head released before its last beat is in the queue, the two-beat read overtakes the write";
        endif;
        check_passing(now, head, head.age);
        released := true;
        for i: entry_t do
          if i + 1 < next.queue[q].fill then
            next.queue[q].entry[i] := next.queue[q].entry[i+1];
          endif;
        end;
        next.queue[q].fill := next.queue[q].fill - 1;
        undefine next.queue[q].entry[next.queue[q].fill];
        for p: queue_t do
          for i: entry_t do
            if i < next.queue[p].fill then
              if next.queue[p].entry[i].age > head.age then
                next.queue[p].entry[i].age := next.queue[p].entry[i].age - 1;
              endif;
            endif;
          end;
        end;
        next.parked[head.sub][head.slot] := next.parked[head.sub][head.slot] - 1;
        push_fifo(next, head.sub, head.slot, true);
      endif;
    endif;
  end;

  forget_idle_keys(next);
end;

function pipeline_empty(now: machine_t): boolean;
begin
  return !now.stage_c.valid & !now.stage_w.valid & now.receiving = RX_IDLE;
end;

-- with no new tlp or command, the egress always ready and every tlp ended at once, the
-- pipeline, the queues and the payload fifo must be empty within DRAIN_CYCLES
function drains(): boolean;
var
  copy: machine_t;
begin
  if pipeline_empty(m) & m.queue[0].fill = 0 & m.queue[1].fill = 0 & m.fifo.fill = 0 then
    return true;
  endif;
  copy := m;
  for i: 1..DRAIN_CYCLES do
    cycle(copy, SUBSTREAMS, true, true, CMD_NONE, 0, 0, true);
  end;
  return pipeline_empty(copy) & copy.queue[0].fill = 0 & copy.queue[1].fill = 0 & copy.fifo.fill = 0;
end;

-- one class pair, the others are covered by the message model
startstate "idle"
  begin
    traffic_class[0] := POSTED;
    traffic_class[1] := COMPLETION;

    undefine m;
    for s: sub_t do
      m.active[s] := 0;
      m.pending[s] := false;
      for k: slot_t do
        m.valid[s][k] := false;
        m.key[s][k] := KEY_NONE;
        m.in_flight[s][k] := 0;
        m.parked[s][k] := 0;
        for c: count_t do
          m.used[s][k][c] := false;
        end;
      end;
    end;
    clear_stage(m.stage_c);
    clear_stage(m.stage_w);
    m.receiving := RX_IDLE;
    for q: queue_t do
      m.queue[q].fill := 0;
    end;
    m.fifo.fill := 0;
    m.loading := false;
  end;

-- inputs that change nothing are left out to save rule firings
ruleset sop: 0..SUBSTREAMS; eop: boolean; sent: boolean; done: boolean do
  rule "cycle"
    (sop = SUBSTREAMS | m.receiving = RX_IDLE) & (!eop | m.receiving != RX_IDLE) &
    (!sent | m.fifo.fill > 0) & (!done | m.loading)
  ==>
  begin
    cycle(m, sop, eop, sent, CMD_NONE, 0, 0, done);
  end;
end;

ruleset command: command_t; s: sub_t; k: slot_t; eop: boolean; sent: boolean do
  rule "cycle with command"
    command != CMD_NONE & !m.loading & (!eop | m.receiving != RX_IDLE) & (!sent | m.fifo.fill > 0)
  ==>
  begin
    cycle(m, SUBSTREAMS, eop, sent, command, s, k, false);
  end;
end;

invariant "one slot in flight per substream"
  forall s: sub_t do
    !(m.in_flight[s][0] > 0 & m.in_flight[s][1] > 0)
  end;

invariant "pending target holds a whole key"
  forall s: sub_t do
    m.pending[s] -> (m.valid[s][m.target[s]] & m.key[s][m.target[s]] = KEY_GOOD)
  end;

invariant "valid slot holds a whole key"
  forall s: sub_t do forall k: slot_t do
    m.valid[s][k] -> m.key[s][k] = KEY_GOOD
  end end;

invariant "slot under load is not used"
  m.loading -> !slot_referenced(m, m.load_sub, m.load_slot);

invariant "pipeline drains when traffic stops"
  drains();
