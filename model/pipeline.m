-- ======================================================================
-- pipeline.m : issue schedule, write buffers and forward windows
-- ======================================================================

-- ----------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------

const
  DEPTH         : 2;     -- WRITE_BUFFER_DEPTH
  BANKS         : 2;
  WORDS         : 3;     -- one more than DEPTH, or coalescing hides overflow
  LAST_STAGE    : 13;    -- P11 to P13 only hold flow writes for the window
  HORIZON       : 9;     -- from P1 to the last write, P10
  WAIT_LIMIT    : 12;    -- longest stall at issue before it counts as deadlock
  OPCODES       : 3;     -- size of the event alphabet below

  -- forward windows and the update loop, off only to see them matter
  EXCHANGE_WINDOW : true;
  FLOW_WINDOW     : true;

  -- The third event is a command, or else an orphan response that writes
  -- nothing and gives back its bookings at P5.
  THIRD_IS_ORPHAN : false;

  -- Set true to flag a stall that only the flow bookings in other banks
  -- explain. It fails, and the latency limit then rests on the arbitration.
  STALL_MEANS_CONFLICT : false;

type
  table_t       : enum { EXCHANGE, ITL, FLOW };
  bank_t        : 0..BANKS-1;
  word_t        : 0..WORDS-1;
  slot_t        : 0..DEPTH-1;
  fill_t        : 0..DEPTH;
  stage_t       : 1..LAST_STAGE;
  wait_t        : 0..WAIT_LIMIT;
  opcode_t      : 1..OPCODES;
  offset_t      : 0..HORIZON;
  booking_t     : array [offset_t] of boolean;
  kind_t        : enum { COMMAND, RESPONSE, ORPHAN };

  op_t : record
    valid       : boolean;
    kind        : kind_t;
    exchange_bank : bank_t;
    exchange_word : word_t;
    itl_bank    : bank_t;
    flow_bank   : bank_t;    -- known to the centre only from P5
    flow_word   : word_t;
    waited      : wait_t;
    conflict    : boolean;   -- ghost: a stall that its own banks explain
    exchange_seen : boolean; -- ghost: read copy is the newest
    itl_seen    : boolean;
    flow_seen   : boolean;
    exchange_new : boolean;  -- ghost: own write is the newest
    itl_new     : boolean;
    flow_new    : boolean;
  end;

  entry_t : record
    word        : word_t;
    newest      : boolean;
  end;

  buffer_t : record
    fill        : fill_t;
    entry       : array [slot_t] of entry_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  pipe          : array [stage_t] of op_t;
  buffer        : array [table_t] of array [bank_t] of buffer_t;
  memory        : array [table_t] of array [bank_t] of array [word_t] of boolean;

-- ----------------------------------------------------------------------
-- Event alphabet
-- ----------------------------------------------------------------------

-- Three events keep the state count in range. Two responses share an
-- exchange bank and book both flow banks, and the third event fills the
-- exchange bank from a third word.
function make_op(code : opcode_t) : op_t;
var op : op_t;
begin
  undefine op;
  op.valid := true;
  op.waited := 0;
  op.conflict := false;
  switch code
  case 1:
    op.kind := RESPONSE;
    op.exchange_bank := 0;
    op.exchange_word := 0;
    op.flow_bank := 0;
    op.flow_word := 0;
  case 2:
    op.kind := RESPONSE;
    op.exchange_bank := 0;
    op.exchange_word := 1;
    op.flow_bank := 1;
    op.flow_word := 0;
  case 3:
    op.exchange_bank := 0;
    op.exchange_word := 2;
    if THIRD_IS_ORPHAN then
      op.kind := ORPHAN;
    else
      op.kind := COMMAND;
      op.itl_bank := 0;
    endif;
  endswitch;
  return op;
end;

-- ----------------------------------------------------------------------
-- Access timing
-- ----------------------------------------------------------------------

-- Stage of each access. Table reads are at the bank in P2 and P6, writes
-- enter the buffer at the end of P6 and P10.
function reads_at(op : op_t; t : table_t; b : bank_t; stage : 0..30; known : boolean) : boolean;
begin
  if !op.valid then return false; endif;
  switch t
  case EXCHANGE:
    return stage = 2 & op.exchange_bank = b;
  case ITL:
    return stage = 2 & op.kind = COMMAND & op.itl_bank = b;
  case FLOW:
    if stage != 6 | op.kind = COMMAND then return false; endif;
    if !known then return true; endif;
    return op.kind = RESPONSE & op.flow_bank = b;
  endswitch;
end;

function writes_at(op : op_t; t : table_t; b : bank_t; stage : 0..30; known : boolean) : boolean;
begin
  if !op.valid then return false; endif;
  switch t
  case EXCHANGE:
    if stage != 6 | op.exchange_bank != b then return false; endif;
    return !known | op.kind != ORPHAN;
  case ITL:
    return stage = 6 & op.kind = COMMAND & op.itl_bank = b;
  case FLOW:
    if stage != 10 | op.kind = COMMAND then return false; endif;
    if !known then return true; endif;
    return op.kind = RESPONSE & op.flow_bank = b;
  endswitch;
end;

-- ----------------------------------------------------------------------
-- Issue schedule
-- ----------------------------------------------------------------------

-- Replays the bookings of every issued operation and the candidate over
-- the next cycles. An operation before its P5 is booked as a response in
-- every flow bank, and an exchange write is booked until P5 shows there
-- is none. The release at P5 reaches the schedule one cycle later.
procedure book(op : op_t; stage : stage_t; t : table_t; b : bank_t; known : boolean;
               var read : booking_t; var write : booking_t);
begin
  if !op.valid then return; endif;
  if t != FLOW & stage > 6 then return; endif;
  switch t
  case EXCHANGE:
    if op.exchange_bank != b then return; endif;
    if stage <= 2 then read[2 - stage] := true; endif;
    if stage <= 6 & (!known | op.kind != ORPHAN) then write[6 - stage] := true; endif;
  case ITL:
    if op.kind != COMMAND | op.itl_bank != b then return; endif;
    if stage <= 2 then read[2 - stage] := true; endif;
    if stage <= 6 then write[6 - stage] := true; endif;
  case FLOW:
    if op.kind = COMMAND then return; endif;
    if known & (op.kind = ORPHAN | op.flow_bank != b) then return; endif;
    if stage <= 6 then read[6 - stage] := true; endif;
    if stage <= 10 then write[10 - stage] := true; endif;
  endswitch;
end;

function overflows(candidate : op_t; exact : boolean) : boolean;
var fill : 0..HORIZON + DEPTH + 1;
var read : booking_t;
var write : booking_t;
begin
  for t : table_t do
    for b : bank_t do
      for i : offset_t do
        read[i] := false;
        write[i] := false;
      endfor;
      for s : stage_t do
        if s >= 2 & s <= 10 then book(pipe[s], s, t, b, s > 5, read, write); endif;
      endfor;
      book(candidate, 1, t, b, exact, read, write);
      fill := buffer[t][b].fill;
      for i : offset_t do
        if fill > 0 & !read[i] then fill := fill - 1; endif;
        if write[i] then fill := fill + 1; endif;
        if fill > DEPTH then return true; endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------
-- Bank scheduler
-- ----------------------------------------------------------------------

function buffered(t : table_t; b : bank_t; w : word_t) : boolean;
begin
  for i : slot_t do
    if i < buffer[t][b].fill then
      if buffer[t][b].entry[i].word = w then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Read in P2 or P6: the buffer copy when there is one, else the macro.
function read_copy(t : table_t; b : bank_t; w : word_t) : boolean;
begin
  for i : slot_t do
    if i < buffer[t][b].fill then
      if buffer[t][b].entry[i].word = w then return buffer[t][b].entry[i].newest; endif;
    endif;
  endfor;
  return memory[t][b][w];
end;

procedure drain(t : table_t; b : bank_t);
var w : word_t;
begin
  if buffer[t][b].fill = 0 then return; endif;
  w := buffer[t][b].entry[0].word;
  assert buffer[t][b].entry[0].newest | !memory[t][b][w] "older write reaches the macro after a newer one";
  memory[t][b][w] := buffer[t][b].entry[0].newest;
  for i : slot_t do
    if i + 1 < buffer[t][b].fill then
      buffer[t][b].entry[i] := buffer[t][b].entry[i + 1];
    endif;
  endfor;
  buffer[t][b].fill := buffer[t][b].fill - 1;
  undefine buffer[t][b].entry[buffer[t][b].fill];
end;

procedure enter(t : table_t; b : bank_t; w : word_t; newest : boolean);
var f : fill_t;
begin
  for i : slot_t do
    if i < buffer[t][b].fill then
      if buffer[t][b].entry[i].word = w then
        buffer[t][b].entry[i].newest := newest;
        return;
      endif;
    endif;
  endfor;
  f := buffer[t][b].fill;
  assert f < DEPTH "write buffer overflow";
  buffer[t][b].entry[f].word := w;
  buffer[t][b].entry[f].newest := newest;
  buffer[t][b].fill := f + 1;
end;

-- A commit makes every other copy of the word stale: the macro, the
-- buffer, writes still in flight and reads not yet decided.
procedure commit(t : table_t; b : bank_t; w : word_t; committer : stage_t);
begin
  memory[t][b][w] := false;
  for i : slot_t do
    if i < buffer[t][b].fill then
      if buffer[t][b].entry[i].word = w then buffer[t][b].entry[i].newest := false; endif;
    endif;
  endfor;
  for s : stage_t do
    if s != committer & pipe[s].valid & (t = FLOW | s <= 9) then
      switch t
      case EXCHANGE:
        if pipe[s].exchange_bank = b & pipe[s].exchange_word = w then
          if s > 5 & pipe[s].kind != ORPHAN then pipe[s].exchange_new := false; endif;
          if s >= 2 & s < 5 then pipe[s].exchange_seen := false; endif;
        endif;
      case ITL:
        if pipe[s].kind = COMMAND & pipe[s].itl_bank = b then
          if s > 5 then pipe[s].itl_new := false; endif;
          if s >= 2 & s < 5 then pipe[s].itl_seen := false; endif;
        endif;
      case FLOW:
        if pipe[s].kind = RESPONSE & pipe[s].flow_bank = b & pipe[s].flow_word = w then
          if s > 9 then pipe[s].flow_new := false; endif;
          if s >= 6 & s < 9 then pipe[s].flow_seen := false; endif;
        endif;
      endswitch;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Centre stages
-- ----------------------------------------------------------------------

-- P5: newest exchange and ITL copy from the window (P6 to P9) over the
-- bank's data, then the exchange and ITL writes.
procedure decide();
var seen : boolean;
var found : boolean;
begin
  if !pipe[5].valid then return; endif;

  seen := pipe[5].exchange_seen;
  found := false;
  if EXCHANGE_WINDOW then
    for s : 6..9 do
      if !found & pipe[s].valid then
        if pipe[s].kind != ORPHAN & pipe[s].exchange_bank = pipe[5].exchange_bank
           & pipe[s].exchange_word = pipe[5].exchange_word then
          seen := pipe[s].exchange_new;
          found := true;
        endif;
      endif;
    endfor;
  endif;
  assert seen "exchange read misses the newest entry";
  if pipe[5].kind != ORPHAN then
    commit(EXCHANGE, pipe[5].exchange_bank, pipe[5].exchange_word, 5);
    pipe[5].exchange_new := true;
  endif;

  if pipe[5].kind = COMMAND then
    seen := pipe[5].itl_seen;
    found := false;
    if EXCHANGE_WINDOW then
      for s : 6..9 do
        if !found & pipe[s].valid then
          if pipe[s].kind = COMMAND & pipe[s].itl_bank = pipe[5].itl_bank then
            seen := pipe[s].itl_new;
            found := true;
          endif;
        endif;
      endfor;
    endif;
    assert seen "ITL read misses the newest entry";
    commit(ITL, pipe[5].itl_bank, 0, 5);
    pipe[5].itl_new := true;
  endif;
end;

-- P9: newest record from the window (P10 to P13, P10 being the one-cycle
-- loop) over the bank's data, then the commit.
procedure update();
var seen : boolean;
var found : boolean;
begin
  if !pipe[9].valid then return; endif;
  if pipe[9].kind != RESPONSE then return; endif;

  seen := pipe[9].flow_seen;
  found := false;
  if FLOW_WINDOW then
    for s : 10..LAST_STAGE do
      if !found & pipe[s].valid then
        if pipe[s].kind = RESPONSE & pipe[s].flow_bank = pipe[9].flow_bank
           & pipe[s].flow_word = pipe[9].flow_word then
          seen := pipe[s].flow_new;
          found := true;
        endif;
      endif;
    endfor;
  endif;
  assert seen "flow update misses the newest record";
  commit(FLOW, pipe[9].flow_bank, pipe[9].flow_word, 9);
  pipe[9].flow_new := true;

  -- P1 to P9 is 8 cycles, plus the accept cycle
  assert !STALL_MEANS_CONFLICT | pipe[9].conflict | pipe[9].waited = 0
    "event stalled without a bank conflict";
  assert 9 + pipe[9].waited <= 13 | pipe[9].conflict "commit later than 13 cycles";
end;

-- ----------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------

procedure clock(arriving : opcode_t);
var op : op_t;
var issue : boolean;
var port_busy : boolean;
begin
  -- bank reads in P2 and P6
  if pipe[2].valid then
    pipe[2].exchange_seen := read_copy(EXCHANGE, pipe[2].exchange_bank, pipe[2].exchange_word);
    if pipe[2].kind = COMMAND then
      pipe[2].itl_seen := read_copy(ITL, pipe[2].itl_bank, 0);
    endif;
  endif;
  if pipe[6].valid & pipe[6].kind = RESPONSE then
    pipe[6].flow_seen := read_copy(FLOW, pipe[6].flow_bank, pipe[6].flow_word);
  endif;

  -- centre
  decide();
  update();

  -- drain where the macro port is free
  for t : table_t do
    for b : bank_t do
      port_busy := reads_at(pipe[2], t, b, 2, true) | reads_at(pipe[6], t, b, 6, true);
      if !port_busy then drain(t, b); endif;
    endfor;
  endfor;

  -- writes enter the buffers
  if pipe[6].valid & pipe[6].kind != ORPHAN then
    enter(EXCHANGE, pipe[6].exchange_bank, pipe[6].exchange_word, pipe[6].exchange_new);
    if pipe[6].kind = COMMAND then
      enter(ITL, pipe[6].itl_bank, 0, pipe[6].itl_new);
    endif;
  endif;
  if pipe[10].valid & pipe[10].kind = RESPONSE then
    enter(FLOW, pipe[10].flow_bank, pipe[10].flow_word, pipe[10].flow_new);
  endif;

  -- issue check in P1
  issue := false;
  if pipe[1].valid then
    if overflows(pipe[1], false) then
      if overflows(pipe[1], true) then pipe[1].conflict := true; endif;
      assert pipe[1].waited < WAIT_LIMIT "issue stalls for good";
      pipe[1].waited := pipe[1].waited + 1;
    else
      issue := true;
    endif;
  endif;

  -- advance
  for s := LAST_STAGE to 3 by -1 do
    pipe[s] := pipe[s - 1];
  endfor;
  if issue then
    pipe[2] := pipe[1];
    undefine pipe[1];
    pipe[1].valid := false;
  else
    undefine pipe[2];
    pipe[2].valid := false;
  endif;

  -- idle fields
  for s : stage_t do
    if pipe[s].valid & s > 5 then
      undefine pipe[s].exchange_seen;
      undefine pipe[s].itl_seen;
    endif;
    if pipe[s].valid & s > 9 then
      undefine pipe[s].flow_seen;
      undefine pipe[s].waited;
      undefine pipe[s].conflict;
      if pipe[s].kind != RESPONSE then
        undefine pipe[s];
        pipe[s].valid := false;
      else
        undefine pipe[s].exchange_bank;
        undefine pipe[s].exchange_word;
        undefine pipe[s].itl_bank;
        undefine pipe[s].exchange_new;
        undefine pipe[s].itl_new;
      endif;
    endif;
  endfor;

  -- next event into P1
  if !pipe[1].valid then
    pipe[1] := make_op(arriving);
  endif;
end;

ruleset arriving : 1..OPCODES do
  rule "clock"
    true
  ==>
  begin
    clock(arriving);
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "after the table clear"
begin
  for s : stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  for t : table_t do
    for b : bank_t do
      undefine buffer[t][b];
      buffer[t][b].fill := 0;
      for w : word_t do
        memory[t][b][w] := true;
      endfor;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "drained pipeline leaves the newest data in every macro"
  (forall s : stage_t do !pipe[s].valid endforall
   & forall t : table_t do forall b : bank_t do buffer[t][b].fill = 0 endforall endforall)
  -> forall t : table_t do forall b : bank_t do forall w : word_t do
       memory[t][b][w]
     endforall endforall endforall;
