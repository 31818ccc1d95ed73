-- ============================================================================
-- page_chain.m — queue manager page-chain pipeline, cycle by cycle
-- ============================================================================

const
  PAGES      : 4;
  PAGE_WORDS : 2;
  QUEUES     : 2;
  RECMAX     : 2;         -- record length in words, so records span pages
  RECORDS    : 1;         -- eligible records held per queue, one more in writing
  IDS        : 2;         -- record tag, enough to see a stale word
  RESERVE    : 1;         -- free pages needed to admit a record

type
  page_t  : 0..PAGES-1;
  queue_t : 0..QUEUES-1;
  off_t   : 0..PAGE_WORDS;
  len_t   : 1..RECMAX;
  idx_t   : 0..RECMAX-1;
  id_t    : 0..IDS-1;
  npg_t   : 0..PAGES;

  -- a pointer with a separate valid flag, so that nil is not a page number
  ptr_t : record
    valid : boolean;
    page  : page_t;
  end;

  -- A word holds only its record tag. Order inside a record follows from the
  -- ownership checks and the offsets, and a wrong tag shows a stale word.
  word_t : record
    id  : id_t;
  end;

  qstate_t : record
    head   : ptr_t;
    tail   : ptr_t;
    npages : npg_t;
  end;

  fstate_t : record
    head  : ptr_t;
    tail  : ptr_t;
    count : npg_t;
  end;

  opkind_t : enum { OP_NONE, OP_ALLOC, OP_FREE, OP_FLUSH };

  -- An operation carries the whole state it will write in W, computed from
  -- what it read in R.
  op_t : record
    kind      : opkind_t;
    q         : queue_t;
    qnew      : qstate_t;
    fnew      : fstate_t;
    lwrite    : boolean;
    laddr     : page_t;
    ldata     : page_t;
    page      : page_t;     -- page allocated or freed
  end;

  choice_t : enum { C_IDLE, C_ALLOC, C_FREE0, C_FREE1, C_FLUSH0, C_FLUSH1 };

var
  -- link table (EBR) and committed pipeline state
  link  : array [page_t] of page_t;
  qs    : array [queue_t] of qstate_t;
  fs    : fstate_t;

  -- pipeline registers
  op_r  : op_t;
  op_w  : op_t;

  -- SRAM contents, one tag per word, undefined while the page is free
  mem   : array [page_t] of array [0..PAGE_WORDS-1] of word_t;

  -- per queue: port, burst positions and eligible records
  down      : array [queue_t] of boolean;
  flushed   : array [queue_t] of boolean;
  flush_req : array [queue_t] of boolean;
  f_wait    : array [queue_t] of boolean;   -- FLUSH in the pipeline
  wr_off    : array [queue_t] of off_t;
  rd_off    : array [queue_t] of off_t;
  wr_id     : array [queue_t] of id_t;
  rd_id     : array [queue_t] of id_t;
  rd_idx    : array [queue_t] of idx_t;
  rec_len   : array [queue_t] of array [0..RECORDS-1] of len_t;
  rec_count : array [queue_t] of 0..RECORDS;
  r_req     : array [queue_t] of boolean;   -- reader wants its head page freed
  r_wait    : array [queue_t] of boolean;   -- FREE in the pipeline

  -- the single writer (the ingress stream is one packet at a time)
  w_busy : boolean;
  w_q    : queue_t;
  w_len  : len_t;
  w_idx  : idx_t;
  w_page : ptr_t;                           -- burst engine copy of the tail
  w_off  : off_t;
  w_req  : boolean;                         -- writer wants a page
  w_wait : boolean;                         -- ALLOC in the pipeline

  -- ghost: chain that owns each page, QUEUES meaning the free chain
  owner : array [page_t] of 0..QUEUES;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

function nil_ptr() : ptr_t;
var p : ptr_t;
begin
  undefine p;
  p.valid := false;
  return p;
end;

function to_ptr(pg : page_t) : ptr_t;
var p : ptr_t;
begin
  p.valid := true;
  p.page  := pg;
  return p;
end;

-- R-stage reads, with queue state and the free-chain registers forwarded from
-- the operation in W
function read_q(q : queue_t) : qstate_t;
begin
  if op_w.kind != OP_NONE & op_w.q = q then
    return op_w.qnew;
  end;
  return qs[q];
end;

function read_f() : fstate_t;
begin
  if op_w.kind != OP_NONE then
    return op_w.fnew;
  end;
  return fs;
end;

-- The link table is an EBR read in R and written in W.
function read_link(a : page_t) : page_t;
begin
  -- broken variant NO_LINK_BYPASS reads the RAM only
#ifndef NO_LINK_BYPASS
  if op_w.kind != OP_NONE & op_w.lwrite & op_w.laddr = a then
    return op_w.ldata;
  end;
#endif
  return link[a];
end;

procedure free_words(pg : page_t);
begin
  for w : 0..PAGE_WORDS-1 do
    undefine mem[pg][w];
  end;
end;

-- ----------------------------------------------------------------------------
-- Operations entering R
-- ----------------------------------------------------------------------------

procedure issue_alloc(var o : op_t);
var q : qstate_t;
var f : fstate_t;
var pg : page_t;
begin
  q := read_q(w_q);
  f := read_f();
  assert f.count > 0 "allocation from an empty free chain";
  pg := f.head.page;
  clear_op(o);
  o.kind := OP_ALLOC;
  o.q    := w_q;
  o.page := pg;
  o.fnew := f;
  o.fnew.count := f.count - 1;
  if f.count = 1 then
    o.fnew.head := nil_ptr();
    o.fnew.tail := nil_ptr();
  else
    o.fnew.head := to_ptr(read_link(pg));
  end;
  o.qnew := q;
  o.lwrite := false;
  if q.tail.valid then
    o.lwrite := true;
    o.laddr  := q.tail.page;
    o.ldata  := pg;
  else
    o.qnew.head := to_ptr(pg);
  end;
  o.qnew.tail   := to_ptr(pg);
  o.qnew.npages := q.npages + 1;
end;

procedure issue_free(var o : op_t; qi : queue_t);
var q : qstate_t;
var f : fstate_t;
var pg : page_t;
begin
  q := read_q(qi);
  f := read_f();
  assert q.head.valid & q.npages >= 2 "free of a queue without a next page";
  pg := q.head.page;
  assert q.tail.page != pg "free of the tail page";
  clear_op(o);
  o.kind := OP_FREE;
  o.q    := qi;
  o.page := pg;
  o.qnew := q;
  o.qnew.head   := to_ptr(read_link(pg));
  o.qnew.npages := q.npages - 1;
  o.fnew := f;
  o.lwrite := false;
  if f.count = 0 then
    o.fnew.head := to_ptr(pg);
  else
    o.lwrite := true;
    o.laddr  := f.tail.page;
    o.ldata  := pg;
  end;
  o.fnew.tail  := to_ptr(pg);
  o.fnew.count := f.count + 1;
end;

procedure issue_flush(var o : op_t; qi : queue_t);
var q : qstate_t;
var f : fstate_t;
begin
  q := read_q(qi);
  f := read_f();
  clear_op(o);
  o.kind := OP_FLUSH;
  o.q    := qi;
  o.qnew.head   := nil_ptr();
  o.qnew.tail   := nil_ptr();
  o.qnew.npages := 0;
  o.fnew := f;
  o.lwrite := false;
  if q.npages > 0 then
    if f.count = 0 then
      o.fnew.head := q.head;
    else
      o.lwrite := true;
      o.laddr  := f.tail.page;
      o.ldata  := q.head.page;
    end;
    o.fnew.tail  := q.tail;
    o.fnew.count := f.count + q.npages;
  end;
end;

-- ----------------------------------------------------------------------------
-- W stage
-- ----------------------------------------------------------------------------

procedure commit(o : op_t);
var pg : page_t;
begin
  switch o.kind
  case OP_NONE:
  case OP_ALLOC:
    assert owner[o.page] = QUEUES "allocated page not free";
    owner[o.page] := o.q;
    qs[o.q] := o.qnew;
    fs := o.fnew;
    if o.lwrite then link[o.laddr] := o.ldata; end;
    undefine link[o.page];
    w_page := to_ptr(o.page);
    w_off  := 0;
    w_wait := false;
  case OP_FREE:
    assert owner[o.page] = o.q "freed page not owned by its queue";
    owner[o.page] := QUEUES;
    free_words(o.page);
    qs[o.q] := o.qnew;
    fs := o.fnew;
    if o.lwrite then link[o.laddr] := o.ldata; end;
    undefine link[o.page];
    rd_off[o.q] := 0;
    r_wait[o.q] := false;
  case OP_FLUSH:
    -- ghost walk over the flushed chain to mark its words free
    if qs[o.q].npages > 0 then
      pg := qs[o.q].head.page;
      for i : 1..PAGES do
        if i <= qs[o.q].npages then
          assert owner[pg] = o.q "flushed page not owned by its queue";
          owner[pg] := QUEUES;
          free_words(pg);
          if i < qs[o.q].npages then pg := link[pg]; end;
        end;
      end;
    end;
    qs[o.q] := o.qnew;
    fs := o.fnew;
    if o.lwrite then link[o.laddr] := o.ldata; end;
    if fs.count > 0 then undefine link[fs.tail.page]; end;
    flushed[o.q]   := true;
    f_wait[o.q]    := false;
    rec_count[o.q] := 0;
    for i : 0..RECORDS-1 do undefine rec_len[o.q][i]; end;
    rd_off[o.q] := 0;
    rd_idx[o.q] := 0;
    wr_off[o.q] := 0;
    rd_id[o.q]  := wr_id[o.q];
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock: W commits, R moves to W, one granted request enters R
-- ----------------------------------------------------------------------------

ruleset c : choice_t do
  rule "clock"
    c = C_IDLE
    | (c = C_ALLOC  & w_req)
    | (c = C_FREE0  & r_req[0])
    | (c = C_FREE1  & r_req[1])
    | (c = C_FLUSH0 & flush_req[0] & !flushed[0] & op_r.kind = OP_NONE)
    | (c = C_FLUSH1 & flush_req[1] & !flushed[1] & op_r.kind = OP_NONE)
  ==>
  var o : op_t;
  begin
    commit(op_w);
    op_w := op_r;
    clear_op(o);
    switch c
    case C_IDLE:
    case C_ALLOC:
      issue_alloc(o);
      w_req := false;
    case C_FREE0:
      issue_free(o, 0);
      r_req[0] := false;
    case C_FREE1:
      issue_free(o, 1);
      r_req[1] := false;
    case C_FLUSH0:
      issue_flush(o, 0);
      flush_req[0] := false;
      f_wait[0]    := true;
    case C_FLUSH1:
      issue_flush(o, 1);
      flush_req[1] := false;
      f_wait[1]    := true;
    end;
    op_r := o;
  end;
end;

-- ----------------------------------------------------------------------------
-- Writer: admission and write bursts of one word
-- ----------------------------------------------------------------------------

ruleset q : queue_t; n : len_t do
  rule "admit record"
    !w_busy & !down[q] & fs.count >= RESERVE & rec_count[q] < RECORDS
  ==>
  begin
    w_busy := true;
    w_q    := q;
    w_len  := n;
    w_idx  := 0;
    w_page := qs[q].tail;
    w_off  := wr_off[q];
  end;
end;

-- A record admitted before its port went down is written to its end, pages
-- included, because admission has already charged its pages.
rule "writer needs a page"
  w_busy & !w_req & !w_wait
  & (!w_page.valid | w_off = PAGE_WORDS)
==>
begin
  w_req  := true;
  w_wait := true;
end;

rule "write burst"
  w_busy & !w_wait
  & w_page.valid & w_off < PAGE_WORDS
==>
begin
  assert owner[w_page.page] = w_q "write to a page its queue does not own";
  mem[w_page.page][w_off].id := wr_id[w_q];
  w_off := w_off + 1;
  wr_off[w_q] := w_off;
  if w_idx + 1 = w_len then
    -- last burst queued, so the record becomes eligible
    rec_len[w_q][rec_count[w_q]] := w_len;
    rec_count[w_q] := rec_count[w_q] + 1;
    wr_id[w_q] := (wr_id[w_q] + 1) % IDS;
    w_busy := false;
    undefine w_q;
    undefine w_len;
    undefine w_idx;
    w_page := nil_ptr();
    undefine w_off;
  else
    w_idx := w_idx + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Readers: one per queue, read bursts of one word
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "reader needs next page"
    !down[q] & rec_count[q] > 0 & !r_req[q] & !r_wait[q]
    & rd_off[q] = PAGE_WORDS
  ==>
  begin
    r_req[q]  := true;
    r_wait[q] := true;
  end;

  rule "read burst"
    !down[q] & rec_count[q] > 0 & !r_wait[q] & rd_off[q] < PAGE_WORDS
  ==>
  var wd : word_t;
  begin
    assert qs[q].head.valid "read of a queue without pages";
    assert owner[qs[q].head.page] = q "read of a page its queue does not own";
    assert !isundefined(mem[qs[q].head.page][rd_off[q]].id) "read of a word never written or freed";
    wd := mem[qs[q].head.page][rd_off[q]];
    assert wd.id = rd_id[q] "record data out of order";
    rd_off[q] := rd_off[q] + 1;
    if rd_idx[q] + 1 = rec_len[q][0] then
      for i : 0..RECORDS-1 do
        if i + 1 < rec_count[q] then
          rec_len[q][i] := rec_len[q][i+1];
        else
          undefine rec_len[q][i];
        end;
      end;
      rec_count[q] := rec_count[q] - 1;
      rd_idx[q] := 0;
      rd_id[q]  := (rd_id[q] + 1) % IDS;
    else
      rd_idx[q] := rd_idx[q] + 1;
    end;
  end;

  -- Port state
  rule "port goes down"
    !down[q]
  ==>
  begin
    down[q]    := true;
    flushed[q] := false;
  end;

  -- The flush waits for the write and the FREE under way on its queue.
  -- broken variant FLUSH_NO_WAIT does not wait
  rule "flush requested"
    down[q] & !flushed[q] & !flush_req[q] & !f_wait[q]
#ifndef FLUSH_NO_WAIT
    & !(w_busy & w_q = q) & !r_wait[q]
#endif
  ==>
  begin
    flush_req[q] := true;
    r_req[q]     := false;
  end;

  rule "port comes up"
    down[q] & flushed[q]
  ==>
  begin
    down[q]    := false;
    flushed[q] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  -- every page on the free chain, in order
  for p : page_t do
    owner[p] := QUEUES;
    if p < PAGES-1 then link[p] := p + 1; else undefine link[p]; end;
    for w : 0..PAGE_WORDS-1 do undefine mem[p][w]; end;
  end;
  fs.head  := to_ptr(0);
  fs.tail  := to_ptr(PAGES-1);
  fs.count := PAGES;
  for q : queue_t do
    qs[q].head   := nil_ptr();
    qs[q].tail   := nil_ptr();
    qs[q].npages := 0;
    down[q]      := false;
    flushed[q]   := false;
    flush_req[q] := false;
    f_wait[q]    := false;
    wr_off[q]    := 0;
    rd_off[q]    := 0;
    wr_id[q]     := 0;
    rd_id[q]     := 0;
    rd_idx[q]    := 0;
    for i : 0..RECORDS-1 do undefine rec_len[q][i]; end;
    rec_count[q] := 0;
    r_req[q]     := false;
    r_wait[q]    := false;
  end;
  clear_op(op_r);
  clear_op(op_w);
  w_busy := false;
  undefine w_q;
  undefine w_len;
  undefine w_idx;
  w_page := nil_ptr();
  undefine w_off;
  w_req  := false;
  w_wait := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Page ownership, checked whenever the pipeline is empty: every page sits on
-- exactly one chain, and each chain ends at its tail register.
function owners_ok() : boolean;
var seen : array [page_t] of 0..QUEUES+1;
var pg   : page_t;
begin
  for p : page_t do seen[p] := 0; end;
  if fs.count > 0 then
    pg := fs.head.page;
    for i : 1..PAGES do
      if i <= fs.count then
        if seen[pg] > 0 then return false; end;
        seen[pg] := 1;
        if i < fs.count then
          if isundefined(link[pg]) then return false; end;
          pg := link[pg];
        elsif pg != fs.tail.page then
          return false;
        end;
      end;
    end;
  end;
  for q : queue_t do
    if qs[q].npages > 0 then
      pg := qs[q].head.page;
      for i : 1..PAGES do
        if i <= qs[q].npages then
          if seen[pg] > 0 then return false; end;
          seen[pg] := 1;
          if i < qs[q].npages then
            if isundefined(link[pg]) then return false; end;
            pg := link[pg];
          elsif pg != qs[q].tail.page then
            return false;
          end;
        end;
      end;
    end;
  end;
  for p : page_t do
    if seen[p] = 0 then return false; end;
  end;
  return true;
end;

invariant "every page on exactly one chain"
  (op_r.kind = OP_NONE & op_w.kind = OP_NONE) -> owners_ok();

liveness "queues drain"
  !w_busy & op_r.kind = OP_NONE & op_w.kind = OP_NONE
  & forall q : queue_t do rec_count[q] = 0 & qs[q].npages <= 1 end;
