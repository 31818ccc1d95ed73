-- ============================================================================
-- engine_slots.m — slot-ordered queue RAMs of the dequeue engine
-- ============================================================================

const
  QUEUES : 2;
  FRAME  : 3;             -- slots: enqueue, dequeue, maintenance
  DEPTH  : 4;             -- pipeline stages from RAM read to write
  POS    : 2;             -- buffer positions per queue
  LENMAX : 2;             -- record length in positions, 1 on queue 1
  IDS    : 2;             -- record tag, enough to see a record out of order

type
  queue_t : 0..QUEUES-1;
  slot_t  : 0..FRAME-1;
  stage_t : 0..DEPTH-1;
  pos_t   : 0..POS-1;
  depth_t : 0..POS;
  len_t   : 1..LENMAX;
  id_t    : 0..IDS-1;

  ram_t   : enum { R_STATE, R_HEAD, R_TAIL };
  kind_t  : enum { K_NONE, K_ENQ, K_DEQ, K_SCRUB, K_REWRITE };

  -- A queue word is its value. A correctable upset changes no value, so it
  -- is a choice of the scrub read that finds it.
  qword_t : record
    value : 0..POS;
  end;

  -- An operation reads the words it may write at stage 0, takes the newest
  -- write in flight or just made at stage 2, and writes at the last stage.
  op_t : record
    kind  : kind_t;
    q     : queue_t;
    len   : len_t;
    id    : id_t;
    ram   : ram_t;                          -- scrub and rewrite target
    read  : array [ram_t] of 0..POS;        -- RAM words as read at stage 0
    cur   : array [ram_t] of 0..POS;        -- after forwarding, stage 2 on
    wr    : array [ram_t] of boolean;       -- words written at the last stage
    admit : boolean;
  end;

  -- a position of the packet buffer holds a record tag and its length
  cell_t : record
    id    : id_t;
    len   : len_t;
    first : boolean;
  end;

  choice_t : enum { C_IDLE, C_ENQ, C_DEQ, C_SCRUB, C_REWRITE };

var
  slot  : slot_t;
  ram   : array [ram_t] of array [queue_t] of qword_t;
  pipe  : array [stage_t] of op_t;
  done1 : op_t;                             -- copies of the last two writes
  done2 : op_t;

  buf   : array [queue_t] of array [pos_t] of cell_t;

  -- engine and packer view of each queue
  next_id  : array [queue_t] of id_t;       -- tag of the next admission
  want_id  : array [queue_t] of id_t;       -- tag of the next record out
  eligible : array [queue_t] of 0..POS;     -- records written, not dequeued
  deq_fly  : array [queue_t] of 0..POS;     -- dequeues in the pipeline

  -- scrub write-backs waiting for the slot of the owner
  rewrite  : array [ram_t] of array [queue_t] of boolean;

  -- ghost: the word each RAM must hold, in commit order
  truth : array [ram_t] of array [queue_t] of 0..POS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.kind := K_NONE;
end;

function owner(r : ram_t) : slot_t;
begin
  -- The state word is forwarded to every client and takes its write-backs
  -- in the enqueue slot. The head belongs to dequeue, the tail to enqueue.
  switch r
  case R_HEAD: return 1;
  else return 0;
  end;
end;

-- Forward at stage 2: the newest write in flight or just done wins over the
-- RAM word read at stage 0.
function forward(o : op_t; r : ram_t) : 0..POS;
begin
  if pipe[3].kind != K_NONE & pipe[3].q = o.q & pipe[3].wr[r] then
    return pipe[3].cur[r];
  end;
  if done1.kind != K_NONE & done1.q = o.q & done1.wr[r] then
    return done1.cur[r];
  end;
#ifndef NO_LAST_FORWARD
  if done2.kind != K_NONE & done2.q = o.q & done2.wr[r] then
    return done2.cur[r];
  end;
#endif
  return o.read[r];
end;

function wrap(p : 0..2*POS) : pos_t;
begin
  return p % POS;
end;

-- ----------------------------------------------------------------------------
-- Stage 2: forward and compute the words to write
-- ----------------------------------------------------------------------------

procedure resolve(var o : op_t);
var depth : depth_t;
var p : 0..2*POS;
begin
  if o.kind = K_NONE then return; end;
  for r : ram_t do
    if !isundefined(o.read[r]) then o.cur[r] := forward(o, r); end;
    o.wr[r]  := false;
  end;
  switch o.kind
  case K_NONE:
  case K_ENQ:
    -- admission: the limit is the buffer of POS positions
    depth := o.cur[R_STATE];
    o.admit := depth + o.len <= POS;
    if o.admit then
      o.cur[R_STATE] := depth + o.len;
      o.cur[R_TAIL]  := wrap(o.cur[R_TAIL] + o.len);
      o.wr[R_TAIL]   := true;
    end;
    o.wr[R_STATE] := true;               -- WRED average, even on a drop
  case K_DEQ:
    -- the descriptor at the head gives the record
    p := o.cur[R_HEAD];
    assert !isundefined(buf[o.q][p].id) "descriptor read from an unwritten position";
    assert buf[o.q][p].first "head not at a record start";
    assert buf[o.q][p].id = o.id "record out of order";
    o.len := buf[o.q][p].len;
    assert o.len <= o.cur[R_STATE] "record longer than the depth";
    o.cur[R_STATE] := o.cur[R_STATE] - o.len;
    o.cur[R_HEAD]  := wrap(p + o.len);
    o.wr[R_STATE]  := true;
    o.wr[R_HEAD]   := true;
  case K_SCRUB:
    -- broken variant SCRUB_OWN_SLOT writes its own copy back
#ifdef SCRUB_OWN_SLOT
    o.cur[o.ram] := o.read[o.ram];
    o.wr[o.ram]  := true;
#endif
  case K_REWRITE:
    o.wr[o.ram] := true;
  end;
  undefine o.read;
  undefine o.id;
end;

-- keep only what the forward of a later operation reads
procedure trim(var o : op_t);
begin
  undefine o.len;
  undefine o.id;
  undefine o.ram;
  undefine o.admit;
end;

-- ----------------------------------------------------------------------------
-- Last stage: write, with the data and ownership checks
-- ----------------------------------------------------------------------------

procedure commit(o : op_t);
var p : 0..2*POS;
begin
  if o.kind = K_NONE then return; end;
  for r : ram_t do
    if o.wr[r] then
      switch o.kind
      case K_ENQ:
        assert r != R_HEAD "enqueue writes the head";
      case K_DEQ:
        assert r != R_TAIL "dequeue writes the tail";
      end;
    end;
  end;

  switch o.kind
  case K_ENQ:
    if o.admit then
      truth[R_STATE][o.q] := truth[R_STATE][o.q] + o.len;
      -- the record is written from the old tail, then becomes eligible
      p := truth[R_TAIL][o.q];
      for i : 0..LENMAX-1 do
        if i < o.len then
          assert isundefined(buf[o.q][wrap(p + i)].id) "write over a live position";
          buf[o.q][wrap(p + i)].id    := next_id[o.q];
          buf[o.q][wrap(p + i)].first := i = 0;
          if i = 0 then buf[o.q][wrap(p + i)].len := o.len; end;
        end;
      end;
      truth[R_TAIL][o.q] := wrap(p + o.len);
      eligible[o.q] := eligible[o.q] + 1;
      next_id[o.q]  := (next_id[o.q] + 1) % IDS;
    end;
  case K_DEQ:
    truth[R_STATE][o.q] := truth[R_STATE][o.q] - o.len;
    p := truth[R_HEAD][o.q];
    for i : 0..LENMAX-1 do
      if i < o.len then undefine buf[o.q][wrap(p + i)]; end;
    end;
    truth[R_HEAD][o.q] := wrap(p + o.len);
    eligible[o.q] := eligible[o.q] - 1;
    deq_fly[o.q]  := deq_fly[o.q] - 1;
  end;

  for r : ram_t do
    if o.wr[r] then
      assert o.cur[r] = truth[r][o.q] "queue word lost between clients";
      ram[r][o.q].value := o.cur[r];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock: the op of the current slot enters, the pipeline moves
-- ----------------------------------------------------------------------------

function slot_kind(c : choice_t) : boolean;
begin
  switch c
  case C_IDLE:    return true;
  case C_ENQ:     return slot = 0;
  case C_DEQ:     return slot = 1;
  case C_SCRUB:   return slot = 2;
  case C_REWRITE: return slot != 2;
  end;
end;

ruleset c : choice_t; q : queue_t; n : len_t; r : ram_t do
  rule "clock"
    slot_kind(c)
    & (c = C_IDLE -> (q = 0 & n = 1 & r = R_STATE))
    & (c = C_ENQ -> (r = R_STATE & (q = 0 | n = 1)))
    & (c = C_DEQ -> (n = 1 & r = R_STATE & eligible[q] > deq_fly[q]))
    & (c = C_SCRUB -> (n = 2 & q = 0 & forall x : ram_t do !rewrite[x][0] end))
    & (c = C_REWRITE -> (n = 1 & rewrite[r][q] & owner(r) = slot))
  ==>
  var o : op_t;
  begin
    commit(pipe[3]);
    done2 := done1;
    done1 := pipe[3];
    if done1.kind != K_NONE then trim(done1); end;
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    resolve(pipe[2]);
    pipe[1] := pipe[0];

    clear_op(o);
    switch c
    case C_IDLE:
    case C_ENQ:
      o.kind := K_ENQ;
      o.q    := q;
      o.len  := n;
    case C_DEQ:
      o.kind := K_DEQ;
      o.q    := q;
      o.id   := want_id[q];
      want_id[q] := (want_id[q] + 1) % IDS;
      deq_fly[q] := deq_fly[q] + 1;
    case C_SCRUB:
      -- A scrub that only reads needs no pipeline place: it hands any
      -- write-back to the owner.
#ifdef SCRUB_OWN_SLOT
      o.kind := K_SCRUB;
      o.q    := q;
      o.ram  := r;
#else
      rewrite[r][q] := true;
#endif
    case C_REWRITE:
      o.kind := K_REWRITE;
      o.q    := q;
      o.ram  := r;
      rewrite[r][q] := false;
    end;
    -- each operation reads only the words it can write
    switch o.kind
    case K_ENQ:
      o.read[R_STATE] := ram[R_STATE][q].value;
      o.read[R_TAIL]  := ram[R_TAIL][q].value;
    case K_DEQ:
      o.read[R_STATE] := ram[R_STATE][q].value;
      o.read[R_HEAD]  := ram[R_HEAD][q].value;
    case K_SCRUB, K_REWRITE:
      o.read[r] := ram[r][q].value;
    end;
    pipe[0] := o;
    slot := (slot + 1) % FRAME;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  slot := 0;
  for r : ram_t do
    for q : queue_t do
      ram[r][q].value := 0;
      truth[r][q]     := 0;
      rewrite[r][q]   := false;
    end;
  end;
  for s : stage_t do clear_op(pipe[s]); end;
  clear_op(done1);
  clear_op(done2);
  for q : queue_t do
    for p : pos_t do undefine buf[q][p]; end;
    next_id[q]  := 0;
    want_id[q]  := 0;
    eligible[q] := 0;
    deq_fly[q]  := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- every write-back asked for by the scrub can be made
liveness "write-backs made"
  forall r : ram_t do forall q : queue_t do !rewrite[r][q] end end;

liveness "queues drain"
  forall q : queue_t do eligible[q] = 0 end
  & forall s : stage_t do pipe[s].kind = K_NONE end;
