-- ============================================================================
-- credit_link.m — credit link protocol with frame loss and resets
-- ============================================================================

const
  CAP     : 3;            -- FIFO size in credit units
  MODULUS : 8;            -- cumulative count wrap
  COSTMAX : 2;            -- largest frame charge
  FDEPTH  : 2;            -- messages on the data link
  RDEPTH  : 2;            -- messages on the credit line

type
  count_t : 0..MODULUS-1;
  occ_t   : 0..CAP;
  cost_t  : 1..COSTMAX;

  fkind_t : enum { F_TRAIN, F_ALIGN, F_FRAME, F_SYNC };
  rkind_t : enum { R_STATUS, R_CREDIT };

  -- STATUS values
  --   0  not locked
  --   1  lanes locked, not paired
  --   2  paired and accepting frames
  status_t : 0..2;

  fmsg_t : record
    kind  : fkind_t;
    value : count_t;
    old   : boolean;        -- ghost, sent before the last sender retrain
  end;

  rmsg_t : record
    kind  : rkind_t;
    value : count_t;
    old   : boolean;        -- ghost, sent before the receiver saw the new training
  end;

  sstate_t : enum { S_TRAIN, S_RUN };
  rstate_t : enum { RX_DOWN, RX_LOCKED, RX_RUN };

var
  -- sender
  s_state   : sstate_t;
  s_sent    : count_t;
  s_freed   : count_t;
  s_have    : boolean;
  s_holdoff : boolean;

  -- receiver
  r_state : rstate_t;
  r_occ   : occ_t;
  r_freed : count_t;

  -- links
  fwd    : array [0..FDEPTH-1] of fmsg_t;
  fcount : 0..FDEPTH;
  rev    : array [0..RDEPTH-1] of rmsg_t;
  rcount : 0..RDEPTH;

  -- ghost: the sender has retrained and the receiver has not yet seen the
  -- new training
  g_stale : boolean;

  -- ghost: faults have stopped, so recovery must use normal rules only
  g_calm : boolean;

function diff(a : count_t; b : count_t) : count_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

-- Link queues
procedure fwd_push(k : fkind_t; v : count_t);
begin
  assert fcount < FDEPTH "data link overrun";
  fwd[fcount].kind  := k;
  fwd[fcount].value := v;
  fwd[fcount].old   := false;
  fcount := fcount + 1;
end;

procedure fwd_pop();
begin
  for i : 0..FDEPTH-2 do
    fwd[i] := fwd[i+1];
  end;
  undefine fwd[FDEPTH-1];
  fcount := fcount - 1;
end;

procedure rev_push(k : rkind_t; v : count_t);
begin
  assert rcount < RDEPTH "credit line overrun";
  rev[rcount].kind  := k;
  rev[rcount].value := v;
  rev[rcount].old   := g_stale;
  rcount := rcount + 1;
end;

procedure rev_pop();
begin
  for i : 0..RDEPTH-2 do
    rev[i] := rev[i+1];
  end;
  undefine rev[RDEPTH-1];
  rcount := rcount - 1;
end;

procedure rev_flush();
begin
  for i : 0..RDEPTH-1 do
    undefine rev[i];
  end;
  rcount := 0;
end;

-- Credit restart
-- Frames still held count against the new credit, so freed starts at minus
-- the occupancy, exactly what a sent-count message of zero would give.
procedure restart_credit();
begin
#ifdef BROKEN_RESTART
  -- broken variant: restart from zero and forget the backlog
  r_freed := 0;
#else
  r_freed := diff(0, r_occ);
#endif
end;

-- Every retrain, whether from a reset or a lost far end, starts a hold-off
-- during which credit-line messages are ignored. Messages sent before the far
-- receiver saw the new training would otherwise be taken as current.
procedure sender_retrain();
begin
  s_state := S_TRAIN;
  s_sent  := 0;
  s_have  := false;
  undefine s_freed;
#ifndef NO_HOLDOFF
  -- broken variant NO_HOLDOFF acts on the credit line at once
  s_holdoff := true;
#endif
  for i : 0..FDEPTH-1 do
    if i < fcount then fwd[i].old := true; end;
  end;
  for i : 0..RDEPTH-1 do
    if i < rcount then rev[i].old := true; end;
  end;
  g_stale := true;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

rule "sender reset"
  !g_calm
==>
begin
  sender_retrain();
end;

rule "sender holdoff ends"
  s_holdoff & !g_stale & !exists i : 0..RDEPTH-1 do i < rcount & rev[i].old end
==>
begin
  s_holdoff := false;
end;

rule "send train"
  s_state = S_TRAIN & fcount < FDEPTH
  & !(fcount > 0 & fwd[fcount-1].kind = F_TRAIN)
==>
begin
  fwd_push(F_TRAIN, 0);
end;

rule "send align"
  s_state = S_RUN & fcount < FDEPTH
==>
begin
  fwd_push(F_ALIGN, 0);
end;

ruleset c : cost_t do
  rule "send frame"
    s_state = S_RUN & s_have & fcount < FDEPTH
    & diff(s_sent, s_freed) + c <= CAP
  ==>
  begin
    fwd_push(F_FRAME, c);
    s_sent := (s_sent + c) % MODULUS;
  end;
end;

-- broken variant NO_KSYNC never repairs credit
#ifndef NO_KSYNC
rule "send sent count"
  s_state = S_RUN & fcount < FDEPTH
  & !(fcount > 0 & fwd[fcount-1].kind = F_SYNC)
==>
begin
  fwd_push(F_SYNC, s_sent);
end;
#endif

rule "sender takes credit-line message"
  rcount > 0
==>
var m : rmsg_t;
begin
  m := rev[0];
  rev_pop();
  if s_holdoff then
    -- ignored while held off
  elsif m.kind = R_STATUS then
    switch s_state
    case S_TRAIN:
      if m.value = 1 then
        s_state := S_RUN;
      end;
    case S_RUN:
      if m.value = 0 then
        sender_retrain();
      end;
    end;
  else
    if s_state = S_RUN then
#ifndef NO_HOLDOFF
      assert !m.old "stale credit accepted";
#endif
      assert diff(s_sent, m.value) <= CAP "credit beyond sent count";
      s_freed := m.value;
      s_have  := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

rule "receiver reset"
  !g_calm
==>
begin
  r_state := RX_DOWN;
  restart_credit();
  rev_flush();
end;

rule "receiver loses lock"
  !g_calm & r_state != RX_DOWN
==>
begin
  if r_state = RX_RUN then restart_credit(); end;
  r_state := RX_DOWN;
end;

rule "receiver takes data-link message"
  fcount > 0
==>
var m : fmsg_t;
begin
  m := fwd[0];
  fwd_pop();
  if m.kind = F_TRAIN & !m.old then
    g_stale := false;
  end;
  switch r_state
  case RX_DOWN:
    -- hunting for lock: only training counts
    if m.kind = F_TRAIN then
      r_state := RX_LOCKED;
    end;
  case RX_LOCKED:
    -- lanes locked, waiting for the pairing marker
    if m.kind = F_ALIGN then
      r_state := RX_RUN;
    end;
  case RX_RUN:
    switch m.kind
    case F_TRAIN:
      restart_credit();
      r_state := RX_LOCKED;
    case F_ALIGN:
    case F_FRAME:
      assert r_occ + m.value <= CAP "frame FIFO overflow";
      r_occ := r_occ + m.value;
    case F_SYNC:
      r_freed := diff(m.value, r_occ);
    end;
  end;
end;

rule "receiver sends status"
  rcount < RDEPTH
==>
begin
  switch r_state
  case RX_DOWN:   rev_push(R_STATUS, 0);
  case RX_LOCKED: rev_push(R_STATUS, 1);
  case RX_RUN:    rev_push(R_STATUS, 2);
  end;
end;

rule "receiver sends credit"
  rcount < RDEPTH & r_state != RX_DOWN
  & !(rcount > 0 & rev[rcount-1].kind = R_CREDIT & rev[rcount-1].value = r_freed)
==>
begin
  rev_push(R_CREDIT, r_freed);
end;

-- ----------------------------------------------------------------------------
-- Core side of the receiver FIFO
-- ----------------------------------------------------------------------------

rule "core reads a unit"
  r_occ > 0
==>
begin
  r_occ   := r_occ - 1;
  r_freed := (r_freed + 1) % MODULUS;
end;

-- A core reset discards the committed backlog without freeing it. The next
-- sent-count message repairs the credit.
rule "core reset"
  !g_calm & r_occ > 0
==>
begin
  r_occ := 0;
end;

-- ----------------------------------------------------------------------------
-- Loss on both wires
-- ----------------------------------------------------------------------------

rule "data-link message lost or damaged"
  !g_calm & fcount > 0
==>
begin
  fwd_pop();
end;

rule "credit-line message lost or damaged"
  !g_calm & rcount > 0
==>
begin
  rev_pop();
end;

rule "faults stop"
  !g_calm
==>
begin
  g_calm := true;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  s_state   := S_TRAIN;
  s_sent    := 0;
  undefine s_freed;
  s_have    := false;
  s_holdoff := false;
  r_state   := RX_DOWN;
  r_occ     := 0;
  r_freed   := 0;
  for i : 0..FDEPTH-1 do undefine fwd[i]; end;
  for i : 0..RDEPTH-1 do undefine rev[i]; end;
  fcount  := 0;
  rcount  := 0;
  g_stale := false;
  g_calm  := false;
end;

invariant "occupancy within the FIFO"
  r_occ <= CAP;

invariant "sender within its credit"
  s_have -> diff(s_sent, s_freed) <= CAP;

liveness "full credit returns"
  g_calm & s_state = S_RUN & s_have & r_state = RX_RUN & r_occ = 0
  & diff(s_sent, s_freed) = 0;
