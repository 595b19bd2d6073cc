const
  SUBSTREAMS: 2;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  COUNT_LAST: 2;
  LOAD_COUNT: 0;

  -- false lets a head go before its last beat is in the queue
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
  age_t: 0..2*QUEUE_DEPTH-1;
  count_t: 0..COUNT_LAST;
  result_t: 0..6;

  class_t: enum { POSTED, NONPOSTED, COMPLETION };
  key_t: enum { KEY_NONE, KEY_PARTIAL, KEY_GOOD };
  op_t: enum { OP_LOAD, OP_SWITCH, OP_QUERY };
  action_t: enum { ACT_BLOCK, ACT_DISCARD, ACT_ISSUE, ACT_PARK0, ACT_PARK1 };
  receive_t: enum { RX_IDLE, RX_QUEUE0, RX_QUEUE1 };

  tlp_t: record
    sub: sub_t;
    slot: slot_t;
    complete: boolean;
    age: age_t;
  end;

  queue_state_t: record
    fill: fill_t;
    entry: array [entry_t] of tlp_t;
  end;

  fifo_state_t: record
    fill: fifo_fill_t;
    entry: array [fifo_index_t] of tlp_t;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    sub: sub_t;
    slot: slot_t;
    count: count_t;
  end;

  response_t: record
    valid: boolean;
    load_done: boolean;
  end;

var
  traffic_class: array [sub_t] of class_t;

  -- key-slot state
  active: array [sub_t] of slot_t;
  pending: array [sub_t] of boolean;
  target: array [sub_t] of slot_t;
  valid: array [sub_t] of array [slot_t] of boolean;
  counter: array [sub_t] of array [slot_t] of count_t;
  used: array [sub_t] of array [slot_t] of array [count_t] of boolean;
  key: array [sub_t] of array [slot_t] of key_t;
  in_flight: array [sub_t] of array [slot_t] of fifo_fill_t;
  parked: array [sub_t] of array [slot_t] of parked_count_t;

  -- hold-off and egress
  queue: array [queue_t] of queue_state_t;
  fifo: fifo_state_t;
  receiving: receive_t;

  -- command crossing and key expander
  response: response_t;
  ring_busy: boolean;
  ring_command: command_t;
  loading: boolean;
  load_command: command_t;

  core_reset: boolean;
  ring_reset: boolean;

function may_pass(x: tlp_t; y: tlp_t): boolean;
begin
  if x.sub = y.sub then
    return false;
  endif;
  return traffic_class[y.sub] != POSTED;
end;

function follows_queue(s: sub_t; q: queue_t): boolean;
begin
  for i: entry_t do
    if i < queue[q].fill then
      if queue[q].entry[i].sub = s | traffic_class[queue[q].entry[i].sub] = POSTED then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function lookup_slot(s: sub_t): slot_t;
begin
  if pending[s] then
    return target[s];
  endif;
  return active[s];
end;

function parked_total(): parked_count_t;
begin
  return queue[0].fill + queue[1].fill;
end;

function admission(s: sub_t): action_t;
var
  k: slot_t;
  follow0: boolean;
  follow1: boolean;
begin
  k := lookup_slot(s);
  if !valid[s][k] then
    return ACT_DISCARD;
  endif;
  if counter[s][k] = COUNT_LAST then
    return ACT_DISCARD;
  endif;

  follow0 := follows_queue(s, 0);
  follow1 := follows_queue(s, 1);
  if follow0 & follow1 then
    return ACT_BLOCK;
  elsif follow0 then
    if queue[0].fill < QUEUE_DEPTH then
      return ACT_PARK0;
    endif;
    return ACT_BLOCK;
  elsif follow1 then
    if queue[1].fill < QUEUE_DEPTH then
      return ACT_PARK1;
    endif;
    return ACT_BLOCK;
  elsif in_flight[s][1-k] > 0 then
    if queue[0].fill = 0 then
      return ACT_PARK0;
    elsif queue[1].fill = 0 then
      return ACT_PARK1;
    endif;
    return ACT_BLOCK;
  endif;

  -- the payload fifo takes one tlp at a time
  if fifo.fill < FIFO_DEPTH then
    return ACT_ISSUE;
  endif;
  return ACT_BLOCK;
end;

function releasable(q: queue_t): boolean;
var
  head: tlp_t;
begin
  if queue[q].fill = 0 | fifo.fill = FIFO_DEPTH then
    return false;
  endif;
  head := queue[q].entry[0];
  if RELEASE_WHOLE_HEAD & !head.complete then
    return false;
  endif;
  return in_flight[head.sub][1-head.slot] = 0;
end;

function slot_referenced(s: sub_t; k: slot_t): boolean;
begin
  for i: fifo_index_t do
    if i < fifo.fill then
      if fifo.entry[i].sub = s & fifo.entry[i].slot = k then
        return true;
      endif;
    endif;
  end;
  for q: queue_t do
    for i: entry_t do
      if i < queue[q].fill then
        if queue[q].entry[i].sub = s & queue[q].entry[i].slot = k then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- an invalid slot that no tlp refers to is kept as KEY_NONE whatever its key memory
-- holds, because it must be loaded before any use, to keep the state count down
procedure forget_idle_keys();
begin
  for s: sub_t do
    for k: slot_t do
      if !valid[s][k] & key[s][k] = KEY_GOOD then
        if !slot_referenced(s, k) then
          key[s][k] := KEY_NONE;
        endif;
      endif;
    end;
  end;
end;

procedure check_passing(x: tlp_t);
begin
  for q: queue_t do
    for i: entry_t do
      if i < queue[q].fill then
        if queue[q].entry[i].age < x.age & !may_pass(x, queue[q].entry[i]) then
          error "issued tlp passes a parked tlp that it must follow";
        endif;
      endif;
    end;
  end;
end;

procedure push_fifo(x: tlp_t);
var
  y: tlp_t;
begin
  y := x;
  undefine y.age;
  fifo.entry[fifo.fill] := y;
  fifo.fill := fifo.fill + 1;
  in_flight[x.sub][x.slot] := in_flight[x.sub][x.slot] + 1;
end;

procedure invalidate(s: sub_t; k: slot_t);
begin
  valid[s][k] := false;
  undefine counter[s][k];
  for c: count_t do
    used[s][k][c] := false;
  end;
end;

-- result codes are not kept in the state, only whether a load reports done
procedure respond(code: result_t);
begin
  if response.valid then
    error "result overwritten before the ring side took it";
  endif;
  response.valid := true;
  response.load_done := false;
end;

procedure clear_response();
begin
  undefine response;
  response.valid := false;
end;

procedure clear_ring();
begin
  ring_busy := false;
  undefine ring_command;
end;

procedure drop_load();
begin
  if loading then
    key[load_command.sub][load_command.slot] := KEY_NONE;
  endif;
  loading := false;
  undefine load_command;
end;

procedure clear_core();
begin
  for s: sub_t do
    active[s] := 0;
    pending[s] := false;
    undefine target[s];
    for k: slot_t do
      invalidate(s, k);
      in_flight[s][k] := 0;
      parked[s][k] := 0;
    end;
  end;
  for q: queue_t do
    queue[q].fill := 0;
    undefine queue[q].entry;
  end;
  fifo.fill := 0;
  undefine fifo.entry;
  receiving := RX_IDLE;
  drop_load();
end;

function fifo_count(s: sub_t; k: slot_t): fifo_fill_t;
var
  n: fifo_fill_t;
begin
  n := 0;
  for i: fifo_index_t do
    if i < fifo.fill then
      if fifo.entry[i].sub = s & fifo.entry[i].slot = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function queue_count(s: sub_t; k: slot_t): parked_count_t;
var
  n: parked_count_t;
begin
  n := 0;
  for q: queue_t do
    for i: entry_t do
      if i < queue[q].fill then
        if queue[q].entry[i].sub = s & queue[q].entry[i].slot = k then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

function load_idle(): boolean;
var
  s: sub_t;
  k: slot_t;
begin
  s := load_command.sub;
  k := load_command.slot;
  if valid[s][k] | active[s] = k | in_flight[s][k] > 0 | parked[s][k] > 0 then
    return false;
  endif;
  if pending[s] then
    if target[s] = k then
      return false;
    endif;
  endif;
  return !slot_referenced(s, k);
end;

-- run the hold-off alone with no new tlp, command or reset, heads released by the release
-- rule and the egress sending when nothing can be released, and the queues must end empty
function drains(): boolean;
var
  head: array [queue_t] of fill_t;
  in_fifo: fifo_state_t;
  flying: array [sub_t] of array [slot_t] of fifo_fill_t;
  x: tlp_t;
  moved: boolean;
  released: boolean;
begin
  in_fifo := fifo;
  flying := in_flight;
  head[0] := 0;
  head[1] := 0;

  moved := true;
  while moved do
    moved := false;
    released := false;
    for q: queue_t do
      if !released & head[q] < queue[q].fill & in_fifo.fill < FIFO_DEPTH then
        x := queue[q].entry[head[q]];
        if flying[x.sub][1-x.slot] = 0 then
          head[q] := head[q] + 1;
          undefine x.age;
          in_fifo.entry[in_fifo.fill] := x;
          in_fifo.fill := in_fifo.fill + 1;
          flying[x.sub][x.slot] := flying[x.sub][x.slot] + 1;
          released := true;
        endif;
      endif;
    end;
    if released then
      moved := true;
    elsif in_fifo.fill > 0 then
      x := in_fifo.entry[0];
      for i: fifo_index_t do
        if i + 1 < in_fifo.fill then
          in_fifo.entry[i] := in_fifo.entry[i+1];
        endif;
      end;
      in_fifo.fill := in_fifo.fill - 1;
      flying[x.sub][x.slot] := flying[x.sub][x.slot] - 1;
      moved := true;
    endif;
  end;
  return head[0] = queue[0].fill & head[1] = queue[1].fill;
end;

-- NP and Cpl follow the same rules, so three class pairs cover every case
ruleset pair: 0..2 do
  startstate "classes"
  begin
    if pair = 2 then
      traffic_class[0] := NONPOSTED;
    else
      traffic_class[0] := POSTED;
    endif;
    if pair = 0 then
      traffic_class[1] := POSTED;
    else
      traffic_class[1] := COMPLETION;
    endif;
    for s: sub_t do
      for k: slot_t do
        key[s][k] := KEY_NONE;
      end;
    end;
    loading := false;
    clear_core();
      clear_response();
    clear_ring();
    core_reset := false;
    ring_reset := false;
  end;
end;

-- tlp start of packet and lookup
ruleset s: sub_t do
  rule "tlp sop"
    !core_reset & receiving = RX_IDLE & admission(s) != ACT_BLOCK
  ==>
  var
    action: action_t;
    k: slot_t;
    c: count_t;
    x: tlp_t;
  begin
    action := admission(s);
    if pending[s] then
      active[s] := target[s];
      pending[s] := false;
      undefine target[s];
    endif;
    k := active[s];

    if action = ACT_DISCARD then
      if valid[s][k] then
        invalidate(s, k);
        forget_idle_keys();
      endif;
    else
      if key[s][k] != KEY_GOOD then
        error "tlp looked up under a slot without a whole key";
      endif;
      c := counter[s][k];
      if used[s][k][c] then
        error "invocation counter reused under one key";
      endif;
      used[s][k][c] := true;
      counter[s][k] := c + 1;

      x.sub := s;
      x.slot := k;
      x.complete := false;
      x.age := parked_total();
      if action = ACT_ISSUE then
        check_passing(x);
        x.complete := true;
        push_fifo(x);
      elsif action = ACT_PARK0 then
        queue[0].entry[queue[0].fill] := x;
        queue[0].fill := queue[0].fill + 1;
        parked[s][k] := parked[s][k] + 1;
        receiving := RX_QUEUE0;
      else
        queue[1].entry[queue[1].fill] := x;
        queue[1].fill := queue[1].fill + 1;
        parked[s][k] := parked[s][k] + 1;
        receiving := RX_QUEUE1;
      endif;
    endif;
  end;
end;

rule "tlp eop"
  !core_reset & receiving != RX_IDLE
==>
begin
  switch receiving
  case RX_QUEUE0:
    queue[0].entry[queue[0].fill-1].complete := true;
  case RX_QUEUE1:
    queue[1].entry[queue[1].fill-1].complete := true;
  endswitch;
  receiving := RX_IDLE;
end;

-- hold-off release
ruleset q: queue_t do
  rule "release head"
    !core_reset & releasable(q)
  ==>
  var
    head: tlp_t;
  begin
    head := queue[q].entry[0];
    if !head.complete then
      error "head released before its last beat is in the queue, the two-beat read overtakes the write";
    endif;
    if parked[head.sub][head.slot] = 0 then
      error "release of a tlp that is not counted as parked";
    endif;
    for i: entry_t do
      if i < queue[q].fill & queue[q].entry[i].age < head.age then
        error "queue head is not the oldest entry of its queue";
      endif;
    end;
    check_passing(head);

    for i: entry_t do
      if i + 1 < queue[q].fill then
        queue[q].entry[i] := queue[q].entry[i+1];
      endif;
    end;
    queue[q].fill := queue[q].fill - 1;
    undefine queue[q].entry[queue[q].fill];
    for p: queue_t do
      for i: entry_t do
        if i < queue[p].fill then
          if queue[p].entry[i].age > head.age then
            queue[p].entry[i].age := queue[p].entry[i].age - 1;
          endif;
        endif;
      end;
    end;
    parked[head.sub][head.slot] := parked[head.sub][head.slot] - 1;

    push_fifo(head);
  end;
end;

-- last beat accepted on dl
rule "tlp sent"
  !core_reset & fifo.fill > 0
==>
var
  head: tlp_t;
begin
  head := fifo.entry[0];
  if in_flight[head.sub][head.slot] = 0 then
    error "tlp sent that is not counted in flight";
  endif;
  if key[head.sub][head.slot] != KEY_GOOD then
    error "tlp sent under a partial key";
  endif;
  for i: fifo_index_t do
    if i + 1 < fifo.fill then
      fifo.entry[i] := fifo.entry[i+1];
    endif;
  end;
  fifo.fill := fifo.fill - 1;
  undefine fifo.entry[fifo.fill];
  in_flight[head.sub][head.slot] := in_flight[head.sub][head.slot] - 1;
  forget_idle_keys();
end;

-- the request crossing is one step. A command that the ring has taken always reaches the
-- core, and one cut by ring_rst_n ends as this step followed by the reset (a load's slot
-- invalid) or, for a switch or query, as a command never sent. rst_n clears both ends.
procedure execute(command: command_t);
var
  s: sub_t;
  k: slot_t;
begin
  if core_reset | loading | ring_busy | response.valid then
    error "command reaches the core while it cannot take one";
  endif;
  ring_busy := true;
  ring_command := command;
  s := command.sub;

  switch command.op
  case OP_LOAD:
    k := command.slot;
    if active[s] = k then
      respond(1);
    elsif in_flight[s][k] > 0 | parked[s][k] > 0 then
      respond(2);
    elsif pending[s] & target[s] = k then
      respond(3);
    else
      if slot_referenced(s, k) then
        error "slot loaded while a tlp under it is parked or in flight";
      endif;
      invalidate(s, k);
      key[s][k] := KEY_PARTIAL;
      loading := true;
      load_command := command;
    endif;

  case OP_SWITCH:
    k := command.slot;
    if active[s] = k then
      respond(1);
    elsif !valid[s][k] then
      respond(4);
    elsif in_flight[s][k] > 0 | parked[s][k] > 0 then
      respond(2);
    elsif pending[s] then
      respond(3);
    else
      pending[s] := true;
      target[s] := k;
      respond(0);
    endif;

  case OP_QUERY:
    respond(0);
  endswitch;
  if !loading then
    undefine ring_command;
  endif;
end;

ruleset s: sub_t; k: slot_t; op: op_t do
  rule "command"
    !ring_reset & !ring_busy & !core_reset & (op != OP_QUERY | k = 0)
  ==>
  var
    command: command_t;
  begin
    command.valid := true;
    command.op := op;
    command.sub := s;
    if op = OP_QUERY then
      undefine command.slot;
    else
      command.slot := k;
    endif;
    if op = OP_LOAD then
      command.count := LOAD_COUNT;
    else
      undefine command.count;
    endif;
    execute(command);
  end;
end;

-- h stored by the key expander
rule "load done"
  loading
==>
var
  s: sub_t;
  k: slot_t;
begin
  s := load_command.sub;
  k := load_command.slot;
  if valid[s][k] | key[s][k] != KEY_PARTIAL then
    error "load completes on a slot that is not being loaded";
  endif;
  key[s][k] := KEY_GOOD;
  counter[s][k] := load_command.count;
  valid[s][k] := true;
  respond(0);
  response.load_done := true;
  loading := false;
  undefine load_command;
end;

rule "ring takes result"
  response.valid & !ring_reset
==>
begin
  if !ring_busy then
    error "result arrives with no command outstanding";
  endif;
  if response.load_done then
    if !valid[ring_command.sub][ring_command.slot] then
      error "load reported done on a slot that is not valid";
    endif;
  endif;
  clear_response();
  clear_ring();
end;

-- key material survives rst_n, but every slot is then invalid and must be loaded again,
-- so the keys are forgotten to keep the state count down
rule "rst_n asserted"
  !core_reset
==>
begin
  core_reset := true;
  clear_core();
  for s: sub_t do
    for k: slot_t do
      key[s][k] := KEY_NONE;
    end;
  end;
  clear_response();
  clear_ring();
end;

rule "rst_n released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "ring_rst_n asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  clear_response();
  clear_ring();
  drop_load();
end;

rule "ring_rst_n released"
  ring_reset
==>
begin
  ring_reset := false;
end;

-- hold-off invariants
invariant "one slot in flight per substream"
  forall s: sub_t do
    !(in_flight[s][0] > 0 & in_flight[s][1] > 0)
  end;

invariant "counts match the queues and the egress"
  forall s: sub_t do forall k: slot_t do
    in_flight[s][k] = fifo_count(s, k) & parked[s][k] = queue_count(s, k)
  end end;

invariant "pending target holds a whole key"
  forall s: sub_t do
    pending[s] -> (valid[s][target[s]] & key[s][target[s]] = KEY_GOOD)
  end;

invariant "valid slot holds a whole key"
  forall s: sub_t do forall k: slot_t do
    valid[s][k] -> key[s][k] = KEY_GOOD
  end end;

invariant "slot under load is idle"
  loading -> load_idle();

invariant "core reset empties the core"
  core_reset -> (!loading & fifo.fill = 0 & parked_total() = 0 & receiving = RX_IDLE);

invariant "hold-off drains when traffic stops"
  drains();
