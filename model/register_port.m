-- ======================================================================
-- register_port.m : four-phase register crossing with both resets
-- ======================================================================

-- ----------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------

const
  REQUESTS      : 3;     -- request names, reused in turn
  HOLDOFF       : 4;     -- reg_clk cycles after a register-port reset
  CORE_MIN      : 2;     -- clk ticks between two reg_clk ticks
  CORE_MAX      : 5;     -- 1 GHz against a drifting 250 MHz gives 4 or 5
  RESETS        : 2;     -- resets of either kind in one run
  CLEAR_TICKS   : 12;    -- stands for the 256-cycle table clear
  ACCESS_TICKS  : 16;    -- longest core access, beyond the holdoff
  WAIT_LIMIT    : 100;   -- reg_clk ticks a request may wait

  -- off only to see the holdoff and the active check matter
  USE_HOLDOFF   : true;
  CHECK_ACTIVE  : true;

type
  request_t     : 0..REQUESTS-1;
  holdoff_t     : 0..HOLDOFF;
  ratio_t       : 0..CORE_MAX;
  reset_count_t : 0..RESETS;
  wait_t        : 0..WAIT_LIMIT;

  host_state_t  : enum { HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE };
  port_state_t  : enum { PORT_IDLE, PORT_REQUEST, PORT_ACK };
  core_state_t  : enum { CORE_CLEARING, CORE_IDLE, CORE_BUSY, CORE_ACK };
  clear_t       : 0..CLEAR_TICKS;
  access_t      : 0..ACCESS_TICKS;

  -- two-stage synchronizer; the second stage may resolve a cycle early
  sync_t : record
    first       : boolean;
    second      : boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- host on reg_clk
  host          : host_state_t;
  current       : request_t;
  waited        : wait_t;

  -- register side
  port          : port_state_t;
  reg_ack       : boolean;
  request_level : boolean;
  holding       : request_t;    -- no reset, loads only when idle
  captured      : request_t;
  holdoff       : holdoff_t;
  active_sync   : sync_t;       -- not reset
  ack_sync      : sync_t;

  -- core side
  core          : core_state_t;
  clear_count   : clear_t;
  access_count  : access_t;
  active_level  : boolean;
  ack_level     : boolean;
  read_data     : request_t;    -- no reset
  serving       : request_t;
  request_sync  : sync_t;

  -- clocks and ghosts
  core_ticks    : ratio_t;
  resets_left   : reset_count_t;
  acknowledged  : array [request_t] of boolean;
  performed     : array [request_t] of boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

procedure sample(var s : sync_t; level : boolean; early : boolean);
begin
  if early then
    s.second := level;
  else
    s.second := s.first;
  endif;
  s.first := level;
end;

procedure clear_sync(var s : sync_t);
begin
  s.first := false;
  s.second := false;
end;

-- ----------------------------------------------------------------------
-- reg_clk tick: host and register side
-- ----------------------------------------------------------------------

ruleset early_active : boolean; early_ack : boolean do
  rule "reg_clk tick"
    core_ticks >= CORE_MIN
  ==>
  begin
    core_ticks := 0;

    -- register side, from last cycle's inputs
    switch port
    case PORT_IDLE:
      if host = HOST_WAIT_ACK & holdoff = 0 & (!CHECK_ACTIVE | !active_sync.second) then
        holding := current;
        request_level := true;
        port := PORT_REQUEST;
      endif;
    case PORT_REQUEST:
      if ack_sync.second then
        captured := read_data;
        reg_ack := true;
        request_level := false;
        port := PORT_ACK;
      endif;
    case PORT_ACK:
      if host != HOST_WAIT_ACK then
        reg_ack := false;
        port := PORT_IDLE;
      endif;
    endswitch;
    if holdoff > 0 then holdoff := holdoff - 1; endif;

    sample(active_sync, active_level, early_active);
    sample(ack_sync, ack_level, early_ack);

    -- host
    switch host
    case HOST_IDLE:
      if !reg_ack then
        current := (current + 1) % REQUESTS;
        acknowledged[current] := false;
        performed[current] := false;
        waited := 0;
        host := HOST_WAIT_ACK;
      endif;
    case HOST_WAIT_ACK:
      if reg_ack then
        assert captured = current "acknowledge carries another request's data";
        acknowledged[current] := true;
        host := HOST_WAIT_RELEASE;
      else
        assert waited < WAIT_LIMIT "request never acknowledged";
        waited := waited + 1;
      endif;
    case HOST_WAIT_RELEASE:
      host := HOST_IDLE;
    endswitch;
  end;
end;

-- ----------------------------------------------------------------------
-- clk tick: core side
-- ----------------------------------------------------------------------

ruleset early : boolean; finish : boolean do
  rule "clk tick"
    core_ticks < CORE_MAX
  ==>
  begin
    core_ticks := core_ticks + 1;

    switch core
    case CORE_CLEARING:
      if clear_count = 0 then
        core := CORE_IDLE;
        undefine clear_count;
      else
        clear_count := clear_count - 1;
      endif;
    case CORE_IDLE:
      if request_sync.second then
        serving := holding;
        active_level := true;
        access_count := 0;
        core := CORE_BUSY;
      endif;
    case CORE_BUSY:
      if !finish & access_count < ACCESS_TICKS then
        access_count := access_count + 1;
      else
        undefine access_count;
        assert !acknowledged[serving] "acknowledged request performed again";
        performed[serving] := true;
        if request_sync.second then
          read_data := serving;
          ack_level := true;
          core := CORE_ACK;
        else
          active_level := false;
          core := CORE_IDLE;
        endif;
      endif;
    case CORE_ACK:
      if !request_sync.second then
        ack_level := false;
        active_level := false;
        core := CORE_IDLE;
      endif;
    endswitch;

    sample(request_sync, request_level, early);
  end;
end;

-- ----------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------

-- The host abandons a cut request and raises a new one in the first
-- cycle after the reset.
rule "register-port reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  port := PORT_IDLE;
  reg_ack := false;
  request_level := false;
  clear_sync(ack_sync);
  holdoff := USE_HOLDOFF ? HOLDOFF : 0;
  host := HOST_IDLE;
  core_ticks := 0;
end;

-- The read data register keeps its value, because the register side may
-- still see the acknowledge of a cut access through its synchronizer.
-- The clear that follows holds off the request until the register side
-- has dropped the level of an access that it saw acknowledged.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core := CORE_CLEARING;
  clear_count := CLEAR_TICKS;
  undefine access_count;
  active_level := false;
  ack_level := false;
  undefine serving;
  undefine access_count;
  clear_sync(request_sync);
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "both domains out of reset"
begin
  host := HOST_IDLE;
  current := 0;
  waited := 0;
  port := PORT_IDLE;
  reg_ack := false;
  request_level := false;
  holding := 0;
  captured := 0;
  holdoff := 0;
  clear_sync(active_sync);
  clear_sync(ack_sync);
  core := CORE_IDLE;
  undefine clear_count;
  active_level := false;
  ack_level := false;
  read_data := 0;
  undefine serving;
  clear_sync(request_sync);
  core_ticks := 0;
  resets_left := RESETS;
  for r : request_t do
    acknowledged[r] := false;
    performed[r] := false;
  endfor;
end;
