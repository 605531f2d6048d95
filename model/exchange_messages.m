-- ======================================================================
-- exchange_messages.m : exchange events against the exchange and ITL tables
-- ======================================================================

-- ----------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------

const
  EXCHANGES     : 2;     -- both keys hash to one exchange-table word
  GENERATIONS   : 2;     -- uses of one OX_ID, one after the other
  PORTS         : 2;
  QUEUE_DEPTH   : 3;     -- frames sent but not yet processed, all ports
  SLOT_LIMIT    : 1;     -- flow slots the allocator can hand out
  COUNT_MAX     : 3;     -- flow record counts saturate here
  SUM_MAX       : 7;     -- flow record sums saturate here
  COUNTER_MAX   : 15;

  -- Set false to let one port lag the other by a whole exchange, which
  -- the interface allows while a port is stalled by bank conflicts.
  IN_ORDER      : true;

  -- Set true when both ends of an exchange sit in the group and the port
  -- logic passes every frame once on each port.
  BOTH_COPIES   : false;

type
  exchange_t    : 0..EXCHANGES-1;
  generation_t  : 0..GENERATIONS-1;
  port_t        : 0..PORTS-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  slot_t        : 0..SLOT_LIMIT-1;
  slot_count_t  : 0..SLOT_LIMIT;
  time_t        : 0..3;
  count_t       : 0..COUNT_MAX;
  sum_t         : 0..SUM_MAX;
  counter_t     : 0..COUNTER_MAX;

  frame_kind_t  : enum { READ_COMMAND, WRITE_COMMAND, TRANSFER_READY, FIRST_DATA, RESPONSE, ABORT };
  itl_key_t     : enum { KEY_A, KEY_B };
  entry_state_t : enum { FREE, OPEN, STAMPED, UNTRACKED };
  phase_t       : enum { IDLE, ACTIVE, ACTIVE_STAMPED, DONE };
  outcome_t     : enum { NONE, UPDATED, UNTRACKED_CLOSED, ABORTED, REPLACED, TIMED_OUT };
  arrival_t     : enum { ACCEPTED, COUNTED, UNEXPECTED };

  frame_t : record
    kind        : frame_kind_t;
    exchange    : exchange_t;
    generation  : generation_t;
    port        : port_t;
    responder   : boolean;
    itl         : itl_key_t;
    stamp       : time_t;
  end;

  exchange_entry_t : record
    state       : entry_state_t;
    key         : exchange_t;
    write       : boolean;
    slot        : slot_t;
    command_ts  : time_t;
    delay       : time_t;
    owner       : generation_t;    -- ghost: generation that opened it
  end;

  itl_entry_t : record
    valid       : boolean;
    key         : itl_key_t;
    slot        : slot_t;
  end;

  flow_record_t : record
    reads       : count_t;
    writes      : count_t;
    latency_sum : sum_t;
    delay_sum   : sum_t;
  end;

  -- ghost state of one exchange on the wire
  wire_exchange_t : record
    phase       : phase_t;
    generation  : generation_t;
    write       : boolean;
    itl         : itl_key_t;
    command_ts  : time_t;
    stamped     : boolean;
  end;

  counters_t : record
    orphans           : counter_t;
    untracked_opened  : counter_t;
    untracked_closed  : counter_t;
    replaced          : counter_t;
    timeouts          : counter_t;
    aborts            : counter_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  queue         : array [queue_index_t] of frame_t;
  queue_count   : queue_count_t;

  exchange_word : exchange_entry_t;
  itl_word      : itl_entry_t;
  slots_used    : slot_count_t;
  flow          : array [slot_t] of flow_record_t;
  counters      : counters_t;

  wire          : array [exchange_t] of wire_exchange_t;
  outcome       : array [exchange_t] of array [generation_t] of outcome_t;
  late_abort_sent : boolean;
  opened        : array [exchange_t] of array [generation_t] of boolean;
  expected      : array [slot_t] of flow_record_t;
  truth_latency : array [exchange_t] of array [generation_t] of time_t;
  truth_delay   : array [exchange_t] of array [generation_t] of time_t;
  wire_write    : array [exchange_t] of array [generation_t] of boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function originator_port(e : exchange_t) : port_t;
begin
  return e;
end;

function responder_port(e : exchange_t) : port_t;
begin
  return (e + 1) % PORTS;
end;

function add_sum(a : sum_t; b : 0..SUM_MAX) : sum_t;
begin
  if a + b > SUM_MAX then return SUM_MAX; endif;
  return a + b;
end;

function add_count(a : count_t) : count_t;
begin
  if a = COUNT_MAX then return COUNT_MAX; endif;
  return a + 1;
end;

function bump(c : counter_t) : counter_t;
begin
  if c = COUNTER_MAX then error "model counter range too small"; endif;
  return c + 1;
end;

function difference(later : time_t; earlier : time_t) : time_t;
begin
  return (later + 4 - earlier) % 4;
end;

function is_command(k : frame_kind_t) : boolean;
begin
  return k = READ_COMMAND | k = WRITE_COMMAND;
end;

function matches(f : frame_t) : boolean;
begin
  if exchange_word.state = FREE then return false; endif;
  return exchange_word.key = f.exchange;
end;

-- Senders wait for queue room, which stands for back-pressure upstream.
function room() : boolean;
begin
  return queue_count + (BOTH_COPIES ? 2 : 1) <= QUEUE_DEPTH;
end;

procedure send_one(f : frame_t; p : port_t);
begin
  assert queue_count < QUEUE_DEPTH "queue too small for this model";
  queue[queue_count] := f;
  queue[queue_count].port := p;
  queue_count := queue_count + 1;
end;

procedure send(kind : frame_kind_t; e : exchange_t; from_responder : boolean; stamp : time_t);
var f : frame_t;
begin
  f.kind := kind;
  f.exchange := e;
  f.generation := wire[e].generation;
  f.responder := from_responder;
  f.itl := wire[e].itl;
  f.stamp := stamp;
  if from_responder then
    send_one(f, responder_port(e));
    if BOTH_COPIES then send_one(f, originator_port(e)); endif;
  else
    send_one(f, originator_port(e));
    if BOTH_COPIES then send_one(f, responder_port(e)); endif;
  endif;
end;

procedure remove(i : queue_index_t);
begin
  for j : queue_index_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- A frame may be processed when nothing ahead of it in the queue comes
-- from its own port, and in order mode only at the head.
function may_process(i : queue_index_t) : boolean;
begin
  if i >= queue_count then return false; endif;
  if IN_ORDER then return i = 0; endif;
  for j : queue_index_t do
    if j < i & queue[j].port = queue[i].port then return false; endif;
  endfor;
  return true;
end;

function outcomes(result : outcome_t) : counter_t;
var n : counter_t;
begin
  n := 0;
  for e : exchange_t do
    for g : generation_t do
      if outcome[e][g] = result then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

procedure close_instance(e : exchange_t; g : generation_t; result : outcome_t);
begin
  assert outcome[e][g] = NONE "exchange closed twice";
  outcome[e][g] := result;
end;

-- ----------------------------------------------------------------------
-- Accepted arrivals
-- ----------------------------------------------------------------------

-- Each entry state names the frames it accepts. Orphans and replacements
-- are counted outcomes, allowed only with a cause on the wire. Anything
-- else is an arrival that the state does not expect.
function classify(f : frame_t) : arrival_t;
begin
  if is_command(f.kind) then
    if exchange_word.state = FREE then return ACCEPTED; endif;
    if exchange_word.key != f.exchange then return COUNTED; endif;
    if !IN_ORDER & exchange_word.owner != f.generation then return COUNTED; endif;
    return UNEXPECTED;
  endif;

  if !matches(f) then
    if outcome[f.exchange][f.generation] != NONE then return COUNTED; endif;
    if !IN_ORDER & !opened[f.exchange][f.generation] then return COUNTED; endif;
    return UNEXPECTED;
  endif;

  -- open, stamped and untracked entries accept every frame of their own
  -- exchange, and a second stamp changes nothing
  if exchange_word.owner != f.generation then return UNEXPECTED; endif;
  return ACCEPTED;
end;

-- ----------------------------------------------------------------------
-- Engine: one event, processed atomically
-- ----------------------------------------------------------------------

procedure process(f : frame_t);
var slot : slot_t;
var tracked : boolean;
var latency : time_t;
var delay : time_t;
begin
  assert classify(f) != UNEXPECTED "frame not expected in this entry state";

  -- command opens, replacing whatever is there
  if is_command(f.kind) then
    if exchange_word.state != FREE then
      counters.replaced := bump(counters.replaced);
      if exchange_word.key != f.exchange | exchange_word.owner != f.generation then
        close_instance(exchange_word.key, exchange_word.owner, REPLACED);
      endif;
    endif;

    tracked := true;
    if itl_word.valid & itl_word.key = f.itl then
      slot := itl_word.slot;
    elsif !itl_word.valid & slots_used < SLOT_LIMIT then
      slot := slots_used;
      itl_word.valid := true;
      itl_word.key := f.itl;
      itl_word.slot := slot;
      slots_used := slots_used + 1;
    else
      tracked := false;
      counters.untracked_opened := bump(counters.untracked_opened);
    endif;

    exchange_word.key := f.exchange;
    exchange_word.owner := f.generation;
    exchange_word.write := f.kind = WRITE_COMMAND;
    exchange_word.command_ts := f.stamp;
    exchange_word.delay := 0;
    if tracked then
      exchange_word.state := OPEN;
      exchange_word.slot := slot;
    else
      exchange_word.state := UNTRACKED;
      undefine exchange_word.slot;
    endif;
    opened[f.exchange][f.generation] := true;
    return;
  endif;

  -- no match is an orphan
  if !matches(f) then
    counters.orphans := bump(counters.orphans);
    return;
  endif;

  switch f.kind
  case TRANSFER_READY, FIRST_DATA:
    if exchange_word.state = OPEN then
      exchange_word.state := STAMPED;
      exchange_word.delay := difference(f.stamp, exchange_word.command_ts);
    endif;

  case RESPONSE:
    if exchange_word.state = UNTRACKED then
      counters.untracked_closed := bump(counters.untracked_closed);
      close_instance(f.exchange, exchange_word.owner, UNTRACKED_CLOSED);
    else
      latency := difference(f.stamp, exchange_word.command_ts);
      delay := exchange_word.delay;
      if exchange_word.state = OPEN then delay := latency; endif;
      slot := exchange_word.slot;
      if exchange_word.write then
        flow[slot].writes := add_count(flow[slot].writes);
      else
        flow[slot].reads := add_count(flow[slot].reads);
      endif;
      flow[slot].latency_sum := add_sum(flow[slot].latency_sum, latency);
      flow[slot].delay_sum := add_sum(flow[slot].delay_sum, delay);
      close_instance(f.exchange, exchange_word.owner, UPDATED);

      -- what the wire says this exchange measured
      if wire_write[f.exchange][f.generation] then
        expected[slot].writes := add_count(expected[slot].writes);
      else
        expected[slot].reads := add_count(expected[slot].reads);
      endif;
      expected[slot].latency_sum := add_sum(expected[slot].latency_sum, truth_latency[f.exchange][f.generation]);
      expected[slot].delay_sum := add_sum(expected[slot].delay_sum, truth_delay[f.exchange][f.generation]);
    endif;
    undefine exchange_word;
    exchange_word.state := FREE;

  case ABORT:
    counters.aborts := bump(counters.aborts);
    close_instance(f.exchange, exchange_word.owner, ABORTED);
    undefine exchange_word;
    exchange_word.state := FREE;

  else
    error "command handled above";
  endswitch;
end;

-- ----------------------------------------------------------------------
-- Initiators and targets
-- ----------------------------------------------------------------------

-- Exchange 0 is a read on ITL key A, exchange 1 a write on key A or B.
-- Command times differ per generation, so a mixed-up entry shows in the
-- latency sums.
ruleset e : exchange_t; key : itl_key_t do
  rule "command"
    wire[e].phase = IDLE & (e = 0 -> key = KEY_A) & room()
  ==>
  var write : boolean;
  var start : time_t;
  begin
    write := e = 1;
    start := wire[e].generation;
    wire[e].phase := ACTIVE;
    wire[e].write := write;
    wire_write[e][wire[e].generation] := write;
    wire[e].itl := key;
    wire[e].command_ts := start;
    wire[e].stamped := false;
    if write then
      send(WRITE_COMMAND, e, false, start);
    else
      send(READ_COMMAND, e, false, start);
    endif;
  end;
end;

ruleset e : exchange_t do
  rule "transfer ready or first data from the responder"
    wire[e].phase = ACTIVE & room()
  ==>
  begin
    wire[e].phase := ACTIVE_STAMPED;
    wire[e].stamped := true;
    if wire[e].write then
      send(TRANSFER_READY, e, true, (wire[e].command_ts + 1) % 4);
    else
      send(FIRST_DATA, e, true, (wire[e].command_ts + 1) % 4);
    endif;
  end;
end;

ruleset e : exchange_t do
  rule "response"
    (wire[e].phase = ACTIVE | wire[e].phase = ACTIVE_STAMPED) & room()
  ==>
  var g : generation_t;
  var latency : time_t;
  begin
    latency := e + 2;
    g := wire[e].generation;
    wire[e].phase := DONE;
    truth_latency[e][g] := latency;
    truth_delay[e][g] := wire[e].stamped ? 1 : latency;
    send(RESPONSE, e, true, (wire[e].command_ts + latency) % 4);
  end;
end;

ruleset e : exchange_t; from_responder : boolean do
  rule "abort"
    (wire[e].phase = ACTIVE | wire[e].phase = ACTIVE_STAMPED) & room()
  ==>
  begin
    wire[e].phase := DONE;
    send(ABORT, e, from_responder, 0);
  end;

  -- An abort that crosses the response, or the other side's own abort.
  -- One per run keeps the state count down.
  rule "late abort"
    wire[e].phase = DONE & !late_abort_sent & room()
  ==>
  begin
    late_abort_sent := true;
    send(ABORT, e, from_responder, 0);
  end;
end;

ruleset e : exchange_t do
  rule "reuse the OX_ID"
    e = 0 & wire[e].phase = DONE & wire[e].generation < GENERATIONS - 1
  ==>
  begin
    wire[e].phase := IDLE;
    wire[e].generation := wire[e].generation + 1;
    undefine wire[e].write;
    undefine wire[e].itl;
    undefine wire[e].command_ts;
    undefine wire[e].stamped;
  end;
end;

-- ----------------------------------------------------------------------
-- Engine rules
-- ----------------------------------------------------------------------

ruleset i : queue_index_t do
  rule "process one event"
    may_process(i)
  ==>
  var f : frame_t;
  begin
    f := queue[i];
    remove(i);
    process(f);
  end;
end;

-- The sweep may find any live entry older than the timeout, because an
-- exchange can outlive the timeout on the wire. One timeout per run keeps
-- the state count down.
rule "sweep closes an entry"
  exchange_word.state != FREE & counters.timeouts = 0
==>
begin
  counters.timeouts := bump(counters.timeouts);
  close_instance(exchange_word.key, exchange_word.owner, TIMED_OUT);
  undefine exchange_word;
  exchange_word.state := FREE;
end;

rule "all exchanges finished"
  queue_count = 0
  & forall e : exchange_t do
      wire[e].phase = DONE & (e = 0 -> wire[e].generation = GENERATIONS - 1)
    endforall
==>
begin
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

ruleset exhausted : boolean do
  startstate "tables clear"
  begin
    undefine queue;
    queue_count := 0;
    undefine exchange_word;
    exchange_word.state := FREE;
    undefine itl_word;
    itl_word.valid := false;
    slots_used := exhausted ? SLOT_LIMIT : 0;
    for s : slot_t do
      flow[s].reads := 0;
      flow[s].writes := 0;
      flow[s].latency_sum := 0;
      flow[s].delay_sum := 0;
    endfor;
    expected := flow;
    counters.orphans := 0;
    late_abort_sent := false;
    counters.untracked_opened := 0;
    counters.untracked_closed := 0;
    counters.replaced := 0;
    counters.timeouts := 0;
    counters.aborts := 0;
    for e : exchange_t do
      undefine wire[e];
      wire[e].phase := IDLE;
      wire[e].generation := 0;
      for g : generation_t do
        outcome[e][g] := NONE;
        opened[e][g] := false;
        undefine truth_latency[e][g];
        undefine truth_delay[e][g];
        undefine wire_write[e][g];
      endfor;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "flow record equals the completed exchanges mapped to it"
  forall s : slot_t do
    flow[s].reads = expected[s].reads
    & flow[s].writes = expected[s].writes
    & flow[s].latency_sum = expected[s].latency_sum
    & flow[s].delay_sum = expected[s].delay_sum
  endforall;

invariant "entry belongs to an exchange that is still open in the table"
  exchange_word.state != FREE
  -> (opened[exchange_word.key][exchange_word.owner]
      & outcome[exchange_word.key][exchange_word.owner] = NONE);

invariant "counters match the exchange outcomes"
  counters.aborts
    = outcomes(ABORTED)
  & counters.timeouts
    = outcomes(TIMED_OUT)
  & counters.untracked_closed
    = outcomes(UNTRACKED_CLOSED)
  & (BOTH_COPIES | counters.replaced
    = outcomes(REPLACED));

invariant "every finished exchange is accounted for once drained"
  IN_ORDER & !BOTH_COPIES & queue_count = 0
  -> forall e : exchange_t do forall g : generation_t do
       (g < wire[e].generation | (g = wire[e].generation & wire[e].phase = DONE))
       -> outcome[e][g] != NONE
     endforall endforall;
