-- ============================================================================
-- read_credit.m — shared SRAM read path of the dequeue engine
-- ============================================================================

const
  PORTS    : 2;
  FIFO     : 2;           -- read-data FIFO, words
  PORTBUF  : 2;           -- output buffer of a port, words
  FLIGHT   : 2;           -- words on the SRAM round trip
  BURST    : 2;           -- longest read burst, words
  TAGS     : 2;           -- word tag per port, enough to see a reorder

type
  port_t  : 0..PORTS-1;
  burst_t : 1..BURST;
  tag_t   : 0..TAGS-1;

  word_t : record
    port : port_t;
    tag  : tag_t;
  end;

var
  -- SRAM round trip, then the shared read-data FIFO, oldest first
  flight       : array [0..FLIGHT-1] of word_t;
  flight_count : 0..FLIGHT;
  fifo         : array [0..FIFO-1] of word_t;
  fifo_count   : 0..FIFO;

  -- per port: output buffer level, words owed to it and the tag sequence
  portbuf   : array [port_t] of 0..PORTBUF;
  owed      : array [port_t] of 0..FIFO+FLIGHT;
  send_tag  : array [port_t] of tag_t;
  recv_tag  : array [port_t] of tag_t;
  down      : array [port_t] of boolean;

  -- ghost: a port whose modulator stopped never drains again
  stuck     : array [port_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure push_fifo(w : word_t);
begin
  assert fifo_count < FIFO "read-data FIFO overflow";
  fifo[fifo_count] := w;
  fifo_count := fifo_count + 1;
end;

procedure pop_fifo();
begin
  for i : 0..FIFO-2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i+1]; else undefine fifo[i]; end;
  end;
  undefine fifo[FIFO-1];
  fifo_count := fifo_count - 1;
end;

-- Space the engine counts before it issues a burst for port p
function may_issue(p : port_t; n : burst_t) : boolean;
begin
  if fifo_count + flight_count + n > FIFO then return false; end;
#ifndef NO_PORT_CREDIT
  if portbuf[p] + owed[p] + n > PORTBUF then return false; end;
#endif
  return true;
end;

-- ----------------------------------------------------------------------------
-- Engine: one burst per port at a time, only with credit
-- ----------------------------------------------------------------------------

ruleset p : port_t; n : burst_t do
  rule "issue read"
    !down[p] & flight_count + n <= FLIGHT & may_issue(p, n)
  ==>
  begin
    for i : 0..BURST-1 do
      if i < n then
        flight[flight_count].port := p;
        flight[flight_count].tag  := send_tag[p];
        send_tag[p]  := (send_tag[p] + 1) % TAGS;
        flight_count := flight_count + 1;
      end;
    end;
    owed[p] := owed[p] + n;
  end;
end;

-- The oldest word returns into the FIFO, which never holds it back.
rule "word returns"
  flight_count > 0
==>
begin
  push_fifo(flight[0]);
  for i : 0..FLIGHT-2 do
    if i + 1 < flight_count then flight[i] := flight[i+1]; else undefine flight[i]; end;
  end;
  undefine flight[FLIGHT-1];
  flight_count := flight_count - 1;
end;

-- The head word moves to its port buffer, or is dropped for a down port,
-- whose buffer is held in reset.
#ifdef NO_DISCARD
#define DISCARD false
#else
#define DISCARD true
#endif

rule "route head word"
  fifo_count > 0
  & ((down[fifo[0].port] & DISCARD) | (!down[fifo[0].port] & portbuf[fifo[0].port] < PORTBUF))
==>
var p : port_t;
begin
  p := fifo[0].port;
  if !down[p] then
    assert fifo[0].tag = recv_tag[p] "word out of order";
    portbuf[p] := portbuf[p] + 1;
  end;
  recv_tag[p] := (recv_tag[p] + 1) % TAGS;
  owed[p] := owed[p] - 1;
  pop_fifo();
end;

ruleset p : port_t do
  rule "port sends a word"
    portbuf[p] > 0 & !stuck[p] & !down[p]
  ==>
  begin
    portbuf[p] := portbuf[p] - 1;
  end;

  -- Only port 0 stops or goes down, and a stopped port stays up, so port 1
  -- must keep moving on its own.
  rule "modulator stops"
    p = 0 & !stuck[p] & !down[p]
  ==>
  begin
    stuck[p] := true;
  end;

  rule "port goes down"
    p = 0 & !down[p] & !stuck[p]
  ==>
  begin
    down[p]    := true;
    portbuf[p] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for i : 0..FLIGHT-1 do undefine flight[i]; end;
  flight_count := 0;
  for i : 0..FIFO-1 do undefine fifo[i]; end;
  fifo_count := 0;
  for p : port_t do
    portbuf[p]  := 0;
    owed[p]     := 0;
    send_tag[p] := 0;
    recv_tag[p] := 0;
    down[p]     := false;
    stuck[p]    := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "port buffer within its size"
  forall p : port_t do portbuf[p] <= PORTBUF end;

-- Port 1 always gets its next burst through, whatever port 0 does.
liveness "port 1 served"
  portbuf[1] = PORTBUF;
