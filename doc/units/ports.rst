.. ============================================================================
.. ports.rst — uplink and downlink link port units
.. ============================================================================

============================
Link Ports: Uplink, Downlink
============================

1 Design
========

The ``uplink`` unit receives four demodulator links and the ``downlink`` unit
drives four modulator links. Both directions use the same link format, so one
CRC-32 step (``link_crc32``), one CRC-8 (``link_crc8``) and one Manchester
coder pair (``link_manchester_tx``, ``link_manchester_rx``) serve both units.
Each port carries two data lanes at 560 Mb/s and a forwarded 280 MHz clock.
The I/O cells turn each lane into 4 bits per 140 MHz SCLK cycle, so a lane
carries one 9-bit symbol every 2.25 SCLK cycles and a port carries
124.4 Msymbols/s. A 48-byte packet takes 54 symbols, which gives 2.30 Mpps
or 885 Mb/s of packets per port. With the 4-byte label push the access
downlink still carries 2.15 Mpps against the 2.08 Mpps that 800 Mb/s of
48-byte packets make.

Each unit holds four identical ports. A port's receive or transmit logic runs
on its SCLK and its scheduling and buffering logic on ``core_clk``.

The interfaces toward the core are listed below with the register stage that
each can take without a change in behaviour.

=====================================  ==========  =================================  ==============================
Signals                                Direction   Protocol                           Register stage
=====================================  ==========  =================================  ==============================
``frm_shown``                          out         one pulse per frame shown          yes, latency only
``frm_next``                           in          one pulse per frame granted        yes, latency only
``frm_valid``, ``frm_word``            out         words of the requested frame,      yes, latency only
                                                   always taken
``frm_ready``                          in          level, room at the merge           yes, within the merge's margin
``port_up``                            out         level                              yes
``elig_*``, ``flush_*``                in          events, registered at the          yes, one is in place
                                                   boundary
``deq_valid``, ``deq_ready``,          out, in     valid held until taken             with a skid buffer
``deq_queue``
``dq_valid``, ``dq_ready``,            in, out     valid and ready, ready uses        with a skid buffer that holds
``dq_word``, ``dq_meta``                           ``dq_word.sop`` and room flags     a presented word until taken
``nh_rd_*`` request and response       out, in     one request in flight per port     yes, latency only
``port_down``                          out         level                              yes
=====================================  ==========  =================================  ==============================

The uplink's frame interface holds no handshake that has to complete in one
cycle. The merge counts the frames shown, requests one frame at a time and
takes every word offered, and the ingress unit document (section 3) gives the
margin that bounds the stages on ``frm_ready``. The rewrite stage acts on a
presented start word before it is taken,
so a stage on the ``dq`` interface must keep a presented word until it is
taken, as a skid buffer does.

2 Uplink Receive Path
=====================

2.1 I/O Cells and Lane Alignment
--------------------------------

The forwarded clock arrives centred on the data and passes through
``ECLKSYNCB`` and a divide-by-two ``CLKDIVF`` to give the port's ``rx_eclk``
and ``rx_sclk``. Each data pin passes through a ``DELAYG`` in
``ECLK_CENTERED`` mode, which matches the lane to the edge clock's insertion
delay, and an ``IDDRX2F`` that delivers bits Q0 (first on the wire) to Q3
every SCLK cycle. The eye budget is given in the Router Pin and Bank Plan,
section 5.1.

A lane searches the nine bit phases one at a time. A symbol other than
``K_TRAIN`` at the trial phase slips the phase by one bit, and no rotation of
``K_TRAIN`` equals ``K_TRAIN``, so the search reaches the right phase within
nine symbols. The lane locks when 32 consecutive symbols at that phase equal
``K_TRAIN``. After lock it delivers one symbol at that phase and counts code
errors over fixed windows of 256 symbols. Eight code errors in a window unlock
the lane. The code check of a symbol is registered and counted one clock after
the symbol is delivered, so the limit unlocks the lane a clock later than a
count in the same clock would. The symbol at the trial phase is registered
before it is judged, so a phase slip takes effect one clock late. No symbol is
missed by this, because two symbols of one lane are always at least two clocks
apart and a slip moves the next one a further bit away. The trial phase is
held as a one-hot word relative to the bit count, which moves four places per
clock and one more on a slip, so finding the symbol end among the four new
bits is a single bit per bit position. The part of each trial window that is
already in the lane's history is compared with ``K_TRAIN`` a clock ahead, so
only the new bits are compared behind the input registers.

Each lane feeds an eight-symbol skew FIFO. When both lanes are locked, the
pairing logic drops symbols from each FIFO until both heads hold
``K_ALIGN`` and then pops them together. From then on it pops one symbol from
each lane as a pair. A ``K_ALIGN`` on only one lane restarts the pairing, and
a ``K_TRAIN`` on either lane after pairing unlocks both lanes, because it means
the far end has restarted training. A skew of up to six symbols (54 bits)
between the lanes is absorbed.

The pairing decision is registered and carried out in the next clock, and no
decision is taken in that clock. A FIFO therefore pops at most once every two
clocks, against the 4/9 symbol per clock that a lane delivers, and a pair
never left more often than that. The empty and full flags of the skew FIFOs
are registered from the next pointers. The pairing takes the lock of both
lanes from a register, so a lost lock flushes the FIFOs one clock later, after
at most one more pair of symbols that were received in lock.

2.2 Deframer
------------

Each symbol is classed (data, ``K_SOF``, ``K_EOF``, ``K_ABORT``, ``K_SYNC``,
``K_ALIGN``, ``K_TRAIN``) as it enters the skew FIFO, and the class bits travel
with it, so neither the pairing nor the deframer compares symbol values.
Pairs are split into one symbol per clock, lane 0 first, and decoded in order.

The deframer has two stages. The decode stage keeps the frame mode, the CRC
delay line and the message bytes, and registers one operation per symbol
(start, data byte, byte to store, end, discard with its reason, message
complete). The frame writer holds the CRC, the length, the error state and
the buffer pointers, and acts on those operations a clock later. No writer
register feeds back into the decode, so the symbol decode and the buffer
space test each have a clock of their own.

``K_SOF`` opens a frame and starts the CRC over its low byte. Data symbols
pass through a four-byte delay line, so the four CRC bytes never reach the
buffer, and the remaining bytes are packed into 8-byte words. ``K_EOF``
writes the last word and the verdict follows a clock later, when the compare
of the CRC register with the residue (``0xDEBB20E3``) has been registered. A
new frame can start in that clock, so the end pointer, length and header slot
of the finished frame are held for the verdict.
A frame is discarded for any of the reasons in the table below, and a
discarded frame never becomes visible to the core.

The discard reasons and the counters they increment are listed below.

=============  ==========================================================
Counter        Cause
=============  ==========================================================
CRC_ERRORS     CRC residue wrong at ``K_EOF``
ABORTS         ``K_ABORT`` inside a frame
OVERSIZE       Length above 1,600 bytes
OVERFLOW       No buffer space for a word
CODE_ERRORS    Length 0, ``K_SOF``, ``K_SYNC``, ``K_IDLE``, ``K_ALIGN``,
               ``K_TRAIN`` or an unknown control symbol inside a frame,
               loss of lane pairing during a frame
=============  ==========================================================

A ``K_SYNC`` outside a frame starts a sent-count message. A ``K_SYNC`` inside
a frame first discards the frame. A control symbol in place of a message byte
abandons the message and is decoded normally. The CRC-8 of the message bytes
is registered before the check byte arrives, which is always at least a clock
after the last count byte.

2.3 Frame Buffer
----------------

The buffer holds 512 words of 72 bits in two EBR, written in ``rx_sclk`` and
read in ``core_clk``. At ``K_SOF`` one word is reserved for the header. Data
words follow, and the header is written last, two clocks after the final data
word. A clock later the frame count is incremented in Gray code. The core side
sees only this count, so a frame is visible only when every word of it has
been written. A discarded frame returns its words by moving the write pointer
back to the commit point.

The writer tests for space with subtractions on the carry chain. The fill
never exceeds 512 words and the reader never passes the commit pointer, so a
pointer is full when bit 9 of its distance from the reader position is set,
and one word on from it is full when bit 9 of its distance from the position
minus one is set. Both use the reader position of the clock before
(``reader_used``), which is never older than the position behind ``freed``,
so a word that the far end had credit for is never refused. The step
decisions and the stepped pointers are kept as separate nets
(``keep`` attribute), because synthesis otherwise merges the operation decode
into the pointer multiplexer, seven LUT levels deep. The Gray decode of the
reader position takes two registers, the upper five bits first, which ages
the fill test and ``freed`` alike by one clock.

The core-side reader shows each new frame on ``obs_visible`` and
``obs_visible_len`` and sends one ``frm_shown`` pulse a clock later. It
fetches headers ahead into a four-word output FIFO. On each ``frm_next`` it
offers the words of one frame, header first, on ``frm_valid`` and
``frm_word`` while ``frm_ready`` is high, and stops after the word with the
end flag. Every committed frame has at least one data word, so every frame
ends. The header gives the number of data words, so the reader needs no empty
check.

2.4 Credit and Sent-Count Repair
--------------------------------

The receiver returns ``freed`` on its credit line. ``freed`` advances by the
cost of a committed frame as the reader releases its words, one word per
clock, so the Gray pointer that carries it into ``rx_sclk`` never changes by
more than one step. A discarded frame frees nothing, because the receiver
cannot know what the sender charged for it.

On a ``K_SYNC`` with a correct CRC-8, ``freed`` is set to the message count
minus the words of committed frames not yet read, which restores the charge of
every discarded or lost frame. SYNC_REPAIRS counts the messages that changed
``freed``.

Credit restarts while the writer is in reset, while either lane is unlocked
and on a ``K_TRAIN`` after pairing. ``freed`` is then held at minus the words
of committed frames still in the buffer, so the frames that still leave the
buffer after the restart are not credited twice.

The credit line carries STATUS and CREDIT messages alternately, and STATUS
alone while the lanes are not both locked, so no CREDIT from a restarted count
reaches a sender that has not yet retrained. STATUS value bit 0 (locked) is
set when both lanes are bit-locked, and bit 1 (ready) when the lanes are
paired and the buffer writer is running. Note that locked cannot wait for
pairing, because the far end sends ``K_ALIGN`` only after it has seen locked.
The message fields are registered, so a message carries the fields of the
clock before it is taken. One message takes 320 SCLK cycles (2.29 µs), so
``freed`` reaches the far end every 4.57 µs. In that time the link delivers
at most 570 bytes,
well inside the 4,096-byte buffer.

3 Uplink Port State
===================

3.1 Clock Monitor
-----------------

A toggle flop on ``rx_sclk`` is sampled in ``core_clk`` through a two-flop
synchronizer. When no toggle has been seen for 256 core cycles (2.56 µs), the
port goes down: ``rx_rst`` is asserted, the frame in progress is lost with
its uncommitted words, and CLOCK_LOSSES is incremented.

3.2 Down, Rejoin and Up
-----------------------

While the port is not up, the reader finishes every frame it has already
shown to the merge, because the merge may have granted it. It then skips the
committed frames by their headers, up to the frame count it saw while the
port was up, and parks. The count is frozen at that point because a held
writer copies the reader's own count, which the reader must not chase. A
parked reader holds its read pointer, freed pointer and frame count still.
The reader's count comparisons are registered from the next counts, and a new
frame is shown one clock after its count arrives.

The rejoin sequence is shown in the table below, with the time of each step
at the nominal clocks.

====  ==============================================================  ==========
Step  Action                                                          Time
====  ==============================================================  ==========
1     Clock toggles seen again for 32 consecutive core cycles          0.32 µs
2     Port held 1,024 core cycles. ECLKSYNCB is stopped at cycle 512   10.24 µs
      and CLKDIVF is reset at cycles 514 to 517, so SCLK restarts on
      a known ECLK phase
3     Reader parked, ``rx_rst`` released                               0.03 µs
4     Writer loads its pointers and frame count from the reader for    0.11 µs
      16 SCLK cycles, then reports ready
5     Core waits 16 cycles after seeing ready, then the port is up     0.19 µs
6     Lanes lock on 32 ``K_TRAIN`` symbols                             0.51 µs
7     STATUS locked reaches the far end within two messages            4.57 µs
8     Far end sends 16 ``K_ALIGN`` pairs, lanes pair                   0.26 µs
====  ==============================================================  ==========

The sum is 16.2 µs, against the 1 ms limit of the specification, before the
sender's hold-off of 9.1 µs. Credit restarts from minus the occupancy, which
is zero here because the reader has parked, and the far end restarts ``sent``
at zero when it sees the credit line go silent.

``port_up`` is asserted when the monitor is up and the lanes are paired.

4 Downlink Transmit Path
========================

4.1 Scheduler
-------------

Each port schedules its four beams (``4p`` to ``4p+3``) in ``core_clk``.
E counts per queue rise on ``elig_valid`` for the port's queues, fall on each decision and
clear on ``flush_valid``. A beam is eligible when the port is up, one of its
queues has E above zero and its available credit

  avail = 8,192 - ((sent - freed) mod 2^16)

is at least 2,048 bytes. The next beam after ``last_beam`` that is eligible is
served. Class 0 goes first. Otherwise deficit round robin runs over classes 1
to K-1 with post-charging, 18-bit signed deficits and the quantum registers,
where a quantum below 2,048 acts as 2,048. ``sent`` and the deficit are
charged with the output length (stored length plus 4 with a push) when the sop
word of the packet arrives. A packet with ``desc_err`` is charged nothing,
because its length cannot be trusted.

The next decision is taken as soon as the queue manager has taken the previous
request, so the queue manager holds the next request while the previous packet
is still being read. Any decision while two are open waits for the charge.
The round robin reaches the last decided beam last, so it is chosen early only
when no other beam is eligible, and a decision for another beam reads no flag,
deficit or credit that the due charge changes. A decision for the beam whose
charge is due is taken early only when ``same_safe`` holds, which tells that
the outcome is the same for any charge up to 1,604 bytes (specification
section 10). It reads the flags of the pending queue, a deficit test of that
queue (``pending_settled``, deficit at most 0 or above 1,604) and a second
credit flag per beam (``credit_room``, at most 4,540 bytes in flight), and it
waits three clocks after every decision so that a refill's flags have landed.
A weighted pending class is then the current class of its beam, so the flags
are read at the pending queue itself. The deficit RAM reads the pending queue
in every clock without a refill, and ``pending_settled`` is registered from
its read stage, three clocks after an access like the flags. An early decision
that zeroes the pending class sets ``charge_void``, and the due charge then
updates ``sent`` but leaves that deficit at zero. The two open decisions are
kept as the charge of the older (``pending_beam``, ``pending_class``) and the
newer (``next_beam``, ``next_class``), which takes the older's place when the
charge is made. Start words arrive in the order of
the requests, because the queue manager answers each request with one start
word.

The decision takes two clocks. The first stage reads one registered flag
per queue (E above zero, deficit above zero) and one per beam (credit
available), and registers the next beam and, for every beam, its class. The
second stage issues that choice only if no first-stage input changed in the
clock between, which makes it the choice that the flags of the second clock
give. An eligibility event changes an input only when its queue was empty.
Credit updates and charges reach the flags two clocks late, through a
register of the bytes in flight per beam, and they and port state changes
hold the second stage for three clocks. Every hold is known a clock ahead,
so the holds are gathered into one register that the second stage reads.
The decrement of E and the deficit refill are applied one clock after the
decision, always before the next one.

The eligibility and flush events of the queue manager are registered once at
the unit boundary with their port already decoded and with a flag for an
eligibility and a flush of the same queue in the same clock, so E moves one
clock after the event, and ``obs_elig`` reports that clock. The E counts
(22 bits) are kept in distributed RAM beside a register flag per queue for E
above zero. An update takes two clocks. The
word is read and registered in the first, and stepped and written back in the
second. An update of the same queue in the next clock takes the stepped value
from the write stage instead of the RAM. The read stage registers the RAM
word, the flushed flag and whether the write stage holds the same queue, and
the write stage chooses among them, so the choice follows a register and not
the RAM read. Each RAM word carries a spare bit for E = 1 beside its count,
which the write stage sets, so the E = 1 test of a decrement picks among the
three sources without a compare. An
eligibility event sets its flag in
the first clock and has priority for the RAM. The decrement after a decision
waits for a clock without an eligibility event, or is merged into an
eligibility event of the same queue, and sets its flag from the write stage.
No decision is taken while a decrement waits or is in the write stage, nor in
the clock after its flag is set. A flush clears the flag and marks the RAM
word as zero, and it wins over an update of the same queue in the same
clock. The mark is removed by the next eligibility event of the queue. A
decrement never meets a marked queue, because the decision takes the mark
and a later flush withdraws the decrement, so a decrement does not touch
the marks.

The deficits are kept in distributed RAM, one word per queue, because only the
port's own refill and charge touch them, one access per clock. A deficit set
to zero is marked in a flag register and the RAM word is ignored until it is
next written. The charge waits for a clock in which no refill is written.
The deficit access is split as the count update is, with the RAM word, the
zeroed flag and the write-stage match registered before the choice. The
decided queue still has E above zero when the second stage issues it,
because every change of an E flag holds the second stage, and a queue with
E above zero is never marked flushed. Only a flush in the decision clock
itself can mark it, and that flush is taken with the decision.

The next weighted class of a beam is the lowest class above ``cur`` with E
above zero, or else the lowest class with E above zero, which wraps round to
``cur`` itself. Both searches run side by side on the flags, so no rotation
by ``cur`` lies on the first stage's path.

Two simulation checks stop the testbench when a queue with E above zero is
marked flushed and when a decrement waits on a marked queue. Both fired on a
copy of the scheduler in which an eligibility event leaves the mark set. A
third stops it when a start word arrives while a decision is open and none is
waiting for its length.

Because at most 6,144 bytes are in flight when a beam is chosen and a packet
is at most 1,604 bytes long, a beam never holds more than 7,748 bytes of the
modulator's 8,192.

4.2 Rewrite
-----------

The rewrite stage takes the sop word with its metadata in the clock in which
it is presented, and streams the packet into the port's packet FIFO one word
per clock, summing the IPv4 header (IHL words) on the way. Which 16-bit lanes
of a word belong to the header is decided when the word before it is taken.
For an access push
the next hop's label is read through the shared ``nh_rd`` port at the same
time, and the four ports are granted round robin, one read per cycle. A
record follows the last word in a small record FIFO, so the framer finds
every packet whole. Only the record waits for the label, because the queue
manager's reader takes the port's next dequeue only after the last word of
the current packet has left it, and a stream held for the label read would
add the read latency to every packet. The frame is aborted when the header
sum is not 0xFFFF, the IHL is below 5, the next-hop read returned an
uncorrectable error or the record carries ``desc_err``.

The header sum runs one clock behind the take, on a registered copy of the
word, so the take enables only the drop flag, the state and that copy. The
record therefore follows the last word by four clocks (last word in the sum
stage, lane add, fold, record) when the label is in. The rewrite accepts no
word in these clocks, which costs nothing at the port's rate, because even a
26-byte packet of four words takes eight clocks of the 26 that one packet
time allows at 3.85 Mpps.

A port that goes down stops its reader in mid-packet, so the rewrite gives
up the rest of that packet and writes no record. A start word inside a
packet is the reader's abort after an SRAM loss. It is written as the
packet's last word, and the record marks the frame as aborted, so the
framer drains the words behind a ``K_ABORT``.

The packet FIFO holds 512 words of 68 bits in two EBR, which covers the
largest packet of 201 words twice. The record FIFO holds 16 records of
41 bits in distributed RAM. Both are instances of the shared restartable
``async_fifo``. The rewrite's writes reach each FIFO through a register. The
level is taken inside the FIFO against the far pointer of the clock before
and registered once as a room flag, which is set while the level is below 509
words or 13 records. The far-side state of both FIFOs reaches the rewrite as
one register. The level behind a room flag misses at most the two writes
issued before a write and the write itself, so the three places of margin
cover them.

The packet FIFO's block RAM cells are placed by hand with their output
register on, because the array's own clock-to-out (5.05 ns in the nextpnr
model) does not fit a ``tx_sclk`` period at four thirds of its frequency.
Synthesis does not use that register when it infers the RAM. A read
therefore delivers its word two clocks after the read enable. At 36 bits the
low half of each word leaves the cell on DOA, and nextpnr takes the DOA
register from REGMODE_A, so both ports are set to OUTREG. With port A left
on NOREG, nextpnr timed the low half with the array's 4.85 ns clock-to-out,
and 140 of the failing ``tx_sclk`` endpoints of the first run in section 13
of the out-of-context record ran from DOA into the prefetch ring. The simulation model of the
cell takes both halves from the port B register, so it did not show the
difference.

Both FIFOs register their empty test against the far pointer of the clock
before, so a word written shows one clock later. Their test of a running
writer is registered too, so a writer restart stops the reads a clock later.
The word read in that clock was written before the restart, and the
restarting writer copies the read pointer until it settles. The downlink
builds both FIFOs with two more read-side options, because the framer takes
a word in eight clocks at most and one record per frame:

- STEP_STAGE holds the read pointer plus one, in binary and in Gray code, in
  registers. They follow the pointer while the read side is blocked and step
  with it on every read, so a read moves flops only. The registered block of
  the empty test keeps the first read after a restart copy a clock behind
  the copy, which lets them catch up. The restart copy takes the writer's
  pointer a clock late from registers, so the Gray decode of the
  synchronized pointer does not reach the read pointer's input. The writer
  holds still for the whole copy, so only the last copy counts.
- STEP_AHEAD holds the read pointer plus two as well. A read loads the
  held step and its Gray code from it and steps it by one, so no increment
  feeds a Gray encode in the same clock. After a restart copy the held
  registers need two clocks to catch up, so the registered block of the
  empty test is held a clock longer.
- READ_GAP leaves the clock after every read without one, so the empty
  compare is made on the current pointer alone, never on the outcome of the
  read in the same clock. In the clock after a read it still holds the
  compare of the pointer before the read, which the gap covers.

Both FIFOs also set WRITE_STAGE on their ``core_clk`` write side. It
registers the reader's ready and settled flags and the full compare, for
both outcomes of the write, and holds the write pointer plus one, so the
registered write from the rewrite meets flops only. The level is gated by
the same registered flags. The level subtract itself is unchanged, so the
room margin above still holds. A reader restart is seen a clock later, so
one more word can be written while the reader restarts. The reader copies
the write pointer for 15 clocks or more after its own reset, so that word is
skipped together with the words that the rewrite writes while ``far_held``
is still low. The full flag can stay set a clock longer, and
the downlink does not use it.

The SRAM controller sets EMPTY_STAGE and STEP_STAGE on its two ``sram_clk``
read sides and SETTLE_STAGE alone on the read-data FIFO's write side, which
holds the end of the writer's settle count as a register equal to its
compare (SRAM Controller unit document, section 3). Its two read sides also
set READ_COPY, which reads the distributed RAM through a kept register of
its own that loads exactly what the low bits of the read pointer load, so
that the placer can put the address beside the RAM while the pointer stays
with the Gray encode and the compares. The uplink does not use the cell.

4.3 Framer and Gearbox
----------------------

The framer runs on ``tx_sclk`` and makes one symbol per clock into a
six-symbol queue, against the 8/9 symbol per clock that the gearbox takes.
A record is released at its frame's ``K_SOF``, and the frame keeps the two
flags (aborted, no data) that it needs at its end, so the next record is read
during the frame. A frame can then start in the clock after the ``K_EOF`` of
the last one when its first word is already in the prefetch ring. A record
read after each frame would take two to three clocks and can put one idle
pair on the wire per frame, which at 48 bytes costs 3.4 % of the access
downlink's rate against a margin of 2.5 %.
Each symbol is staged in a register before it is written to the queue, and
the queue level counts the staged symbol. The packet words are cut into bytes
ahead of the framer, one byte per clock from a two-word prefetch ring through
a stage register into a four-byte queue that carries an end-of-packet flag
with each byte. A word leaves the block RAM's output register two clocks
after its read and lands a clock later in a register that has no enable and
no reset, from which the ring loads it. The route from the block RAM, which
can sit far from the framer in the full chip, then ends at a flop, and no
enable or reset of the ring reaches the RAM side. The ring's words take no
reset, because the word count marks which of them hold data. A ring word is
only ever loaded, by a flag registered a clock early from the FIFO's read data
flag, and the byte to unpack is marked by a one-hot pick over the sixteen bytes
of both words, so the byte select is an AND-OR of flops.
The staged byte counts against the queue's space, so three
bytes wait in the queue and one in the stage at most. The head of the queue
is a register of its own, loaded with the entry behind it on a pop, so the
framer reads flops and never the queue RAM. Taking a byte moves a pointer,
so no enable from the symbol choice reaches a word register. The prefetch
ring is read when fewer than two words are held or in flight (three reads
can be in flight), a test made on the next counts and registered, so the
read enable is one gate behind the FIFO's empty flag. A word taken at the
ring frees a slot whose next word lands four clocks later, against the
eight clocks in which the other word is unpacked. That test and the byte queue's counts are each made
for both outcomes of their latest input (the word taken, the read enable,
the byte popped) and chosen by it last. A frame starts when its record is
ready, its first byte is in the queue and the modulator's last STATUS gave
ready = 1. The three tests are registered flags, and the ready flag is a
copy that the framer takes from the port state a clock late. The label and
the last three CRC bytes are shift registers that move one byte out per symbol.
The symbol is chosen whether or not the pair queue has room, and room gates
only the emit and its side effects. The framer's state moves on room alone,
because no state changes in the clock without a symbol before the CRC.
Each candidate symbol has its own select, decoded from registers, and the
gated candidates are ORed, so no byte passes a priority chain. The
``K_IDLE`` select is decoded from the state, not from the other selects, and
the control flag (bit 8) is set unless one of the four data candidates is
chosen. While the framer is idle, the frame fields (first part,
label, abort and no-data flags) follow the waiting record every
clock, so only the state change waits for the start decision.
After reset it sends ``K_TRAIN`` until the modulator reports locked, then
16 ``K_ALIGN`` pairs. Between frames it sends a ``K_ALIGN`` pair every
4,096 pairs, a ``K_SYNC`` for the next beam in rotation after 16 frames or
256 ``K_IDLE`` symbols, and ``K_IDLE`` otherwise. The idle count leaves out
the pad after each frame (16 at most), the ``K_IDLE`` that may wait for
lane 0 before a ``K_ALIGN`` pair and the ``K_ALIGN`` pairs themselves, 16
after training and one every 4,096 pairs. Fewer than 160 pairs therefore
pass outside frames between two sent-count messages, against the limit of
256 (Payload Router Specification, section 3.4).

A frame is ``K_SOF``, the four label bytes for a push (label, class as TC,
S = 1, TTL = 255), the packet bytes, the CRC-32 least significant byte first
and ``K_EOF``. No frame starts while the last STATUS accepted from the
modulator has ready = 0. The CRC register takes each byte one clock after it is sent,
so one clock without a symbol precedes the CRC bytes. A push frame carries
protocol MPLS. A frame that ends on lane 0
is followed by ``K_IDLE`` on lane 1. An aborted frame is sent as ``K_SOF``
and ``K_ABORT``, and its bytes are then drained from the byte queue at one
per clock. The drain runs beside the framer's states, so ``K_IDLE``,
``K_ALIGN`` and ``K_SYNC`` keep their spacing while up to 1,600 bytes
(11.4 µs) are drained, and the message that restores the aborted frame's
credit comes in the normal rotation. The framer's copy of the ready flag is
held low from the clock after ``K_ABORT`` until the last byte has gone, so
no frame starts during a drain and the start decision gains no term. A
simulation check stops the testbench if a record is released while a drain
runs. The framer keeps its own ``sent`` per beam for ``K_SYNC``, charged a
clock after ``K_SOF`` with the same length as the core side. No ``K_SYNC`` can
start that soon after a ``K_SOF``. The charge reads the beam and the length
(with the label's four bytes added when the record is loaded) from the
record register itself, through one adder per beam. The count and beam of a
``K_SYNC`` hold still from the clock the framer enters it, so its CRC-8
byte, sent two symbols later, comes from a register loaded every clock.
The next record is
requested from a registered flag a clock after ``K_SOF`` and is loaded four
clocks after it at the earliest. Simulation checks stop the testbench if a
record arrives while the last one is still held or if the flag is set while
a record is held or on its way.

The gearbox loads a symbol pair whenever fewer than 4 bits remain and hands
4 bits per lane per clock to an ``ODDRX2F``. A load never comes in two
clocks in a row, and the clock before a load holds 4 to 7 bits, so the pair
is chosen and popped from the queue in that clock into a pair register, and
the lane shift starts at flops. The load and pop flags are registered from
the next bit count. The first load after ``tx_rst`` takes the
register's reset value, the first ``K_BREAK`` pair. The gearbox notes whether
the pairs it has sent leave a frame open, from a flag that each symbol
carries into the queue (frame open after this symbol). A port reset clears the pair queue and that
flag, so when the queue is empty while a frame is open the gearbox sends one
(``K_ABORT``, ``K_IDLE``) pair before the first ``K_TRAIN`` pair, and no frame
is cut by training. The clock lane's ``ODDRX2F``
sends 1010, so the forwarded clock is edge aligned with the data.

4.4 Credit Receiver and Port State
----------------------------------

The credit line is sampled in ``tx_sclk`` through a two-flop synchronizer. A
mid-bit edge is taken when at least six samples have passed since the last
one, so the decoder falls into bit phase within a few bits and tolerates the
±1 % clock difference. A message is accepted when a 40-bit window holds the
sync byte and a correct CRC-8. A bit enters the window a clock after its
edge, from a register. The window then holds still for six samples, so its
sync test, its CRC and its check byte are registered together and compared
a clock later, and the match is acted on a clock after that. A message
leaves the receiver four clocks after the sample that shows the mid-bit edge
of its last bit. A match clears the registered sync test, because the registered copy of the
window is a clock behind the window's clear and would match once more. The
port state takes the message type, the two STATUS outcomes that move it
(locked = 0, and locked = 1 with ready = 0) and the line activity through a
register, a clock after the receiver. The
receiver holds the message fields until the next message, so they are read
directly in that clock. The hold-off count keeps its end as a flag.

The port states are listed below.

==========  ================  ==================================================
State       ``tx_port_rst``   Leaves when
==========  ================  ==================================================
DOWN        asserted          a clock after the line has toggled for 64
                              clocks, ``core_rst`` is released and the core
                              side reports the port down (to TRAINING)
TRAINING    released          after the hold-off, a STATUS with locked = 1 and
                              ready = 0 (to RUNNING), or silence (to DOWN)
RUNNING     released          a CREDIT has been received for every beam (to UP)
UP          released          in RUNNING and UP, silence for 64 samples or a
                              STATUS with locked = 0 (to DOWN)
==========  ================  ==================================================

Every retrain passes through DOWN. A STATUS with locked = 0 arrives while
the line is still toggling, so DOWN is held until ``port_down[p]``,
synchronized back into ``tx_sclk``, shows that the core side has seen the
port go down. By then the queue manager's reader has stopped and the rewrite
stage drops every word and record, so nothing of a packet decided before the
down reaches the FIFOs after their read sides restart. Without this hold the
reset lasted one clock and the FIFOs relied on their own 16-clock restart to
outlast the core side's reaction. TRAINING ignores the credit line for a
hold-off of 1,280 SCLK cycles (four message times), so a STATUS or CREDIT sent
before the modulator saw the new training is never taken as current. Credit
and STATUS messages are acted on only in RUNNING and UP. ``core_rst``,
synchronized into ``tx_sclk``, forces every port to DOWN, so the framer's sent
counts restart together with the schedulers'. The core side raises
``port_up`` one clock after the synchronized state, so the last CREDIT has
landed in ``freed`` when the first decision is taken.

``tx_port_rst[p]`` resets only port p's framer, record and word prefetch and
the read side of its two FIFOs. The framer and the prefetch each take a
register copy loaded with the same next value, so the three are equal in
every clock and no single reset net spans the port. Each FIFO read side takes
a copy of ``tx_port_rst`` of its own one clock late, because the packet FIFO
is placed by its block RAM, far from the framer in the full chip. Both read
requests of the prefetch reset low, so no read is made in that clock. The
FIFOs stay empty for their 16-clock restart after the release, so only the
first read after a port reset comes a clock later. A ``tx_rst`` reaches every
copy at once. The four copies are instances of the kept ``reset_copy`` cell,
so synthesis does not merge them. The gearbox and output cells stay on
``tx_rst``, so the port keeps sending ``K_TRAIN`` and the other three ports
are not disturbed. They take a ``tx_rst`` copy of their own, released in
the same clock as the copy of the port state and framer, because they are
placed by the pins.
``port_down[p]`` follows the UP state in ``core_clk``.
While a port is down, its scheduler drops any dequeue request it holds and
keeps ``sent`` at zero, ``freed`` is cleared once, and the rewrite stage
consumes packets without writing them.

5 Clock Domain Crossings
========================

Every crossing of the two units is listed below. The two-flop synchronizers
are ``sync_bit`` cells marked ``async_reg``.

======================================  ===========  ==================================
Signal                                  Direction    Synchronizer
======================================  ===========  ==================================
Uplink frame count, 10-bit Gray         rx → core    two-flop, one step per frame
Uplink frame buffer words               rx → core    EBR, read only after the count
Uplink frame lengths, 4 × 11 bits       rx → core    held registers, read after count
Uplink reader freed pointer, Gray       core → rx    two-flop, one step per clock
Uplink reader frame count, Gray         core → rx    two-flop, one step per clock
Uplink writer ready                     rx → core    two-flop, then 16-cycle settle
Uplink lane and pairing status          rx → core    two-flop, level
Uplink SCLK activity toggle             rx → core    two-flop, toggle
Uplink counter events, 7 × 3-bit Gray   rx → core    two-flop, one step per clock
Uplink ``hold``                         core → rx    ``core_clk`` copy, ``sync_reset``
Uplink ``clear``                        core → rx    ``core_clk`` copy, ``sync_reset``
Downlink ``clear`` and ``core_rst``     core → tx    ``core_clk`` copy, ``sync_reset``
Uplink ECLKSYNCB STOP, CLKDIVF RST      core → I/O   none, used only while held
Downlink packet FIFO pointers, Gray     both         two-flop, restartable FIFO
Downlink record FIFO pointers, Gray     both         two-flop, restartable FIFO
Downlink credit update toggle           tx → core    two-flop, toggle
Downlink credit beam and value          tx → core    held for a whole message
Downlink port status, 5 bits            tx → core    two-flop, level
Downlink ``port_down`` acknowledge      core → tx    two-flop, level
Credit line inputs                      pin → SCLK   two-flop
======================================  ===========  ==================================

6 Resets
========

Each domain can be reset alone with the results listed below. No port accepts
a transfer while the logic behind it is in reset.

==================  =============================================================
Reset               Effect
==================  =============================================================
``core_rst``        All uplink monitors go down and hold their ports, the readers
                    park and discard committed frames, and credit restarts at
                    minus the occupancy through the rejoin sequence. Every
                    downlink port goes down and retrains. Downlink schedulers
                    clear E, deficits, ``cur`` (1), ``last_beam`` (3),
                    ``sent``, ``freed``, quantum registers and counters. Both
                    sides of the downlink FIFOs restart, so unread packets are
                    dropped and a frame in progress ends in ``K_ABORT``.
``rx_rst[i]``       Made by port i's monitor only. The frame in progress is lost.
                    The writer reloads its pointers from the parked reader.
``tx_rst``          All four downlink ports go down. The output cells are held,
                    then send ``K_TRAIN``. The FIFO readers restart and drop
                    their contents.
``tx_port_rst[p]``  Port p only, as in section 4.4.
``clear``           Power-on reset of everything, and the only reset that
                    clears a FIFO pointer or the uplink counters.
==================  =============================================================

Every register leaves ``clear`` on an edge of its own clock. The ``rx_sclk``
side of each uplink port and the ``tx_sclk`` side of each downlink port take
it from a ``sync_reset`` of their own (``u_clear_sync``), fed by a
``core_clk`` copy of ``clear`` for that port, which is placed by the
synchronizer. The uplink hold and the downlink's ``core_rst`` reach their
``sync_reset`` through such a copy too. Each copy delays the release by one
``core_clk`` cycle. The two sides of a FIFO may leave the clear a few cycles
apart, which the restart rule covers (Payload Router Specification, section 4.3).

7 Registers
===========

The uplink port i answers at unit 0x0010 + i and the downlink port p at unit
0x0020 + p. ``reg_index[1:0]`` selects the port. An uplink access is
acknowledged in the next cycle and a downlink access two cycles after
``reg_req``, and an unknown offset reads 0xDEADBEEF.

The uplink registers are read only and are listed below.

======  ==============  =========================================================
Offset  Name            Content
======  ==============  =========================================================
0x0200  STATUS          [0] clock present, [1] lane 0 locked, [2] lane 1 locked,
                        [3] paired, [4] writer ready, [5] monitor up
0x0204  FRAMES_GOOD     frames committed
0x0208  CRC_ERRORS      frames discarded for a CRC error
0x020C  CODE_ERRORS     frames discarded for a code error
0x0210  ABORTS          frames ended by ``K_ABORT``
0x0214  OVERSIZE        frames longer than 1,600 bytes
0x0218  OVERFLOW        frames without buffer space
0x021C  SYNC_REPAIRS    sent-count messages that changed ``freed``
0x0220  CLOCK_LOSSES    clock losses seen by the monitor
======  ==============  =========================================================

FRAMES_GOOD counts in 32 bits and wraps. The other counters are 16 bits wide
and stop at 0xFFFF, and their upper 16 bits read zero.

The receive counters are kept in ``core_clk``. Each counter's events leave
``rx_sclk`` as a 3-bit Gray count (``uplink_counters``), which steps at most
once per clock. The core side adds the difference of two samples, each of
which can catch the count one event early or late, so a count is exact while
``core_clk`` runs above a sixth of ``rx_sclk``. A counter
takes an event at most two ``rx_sclk`` and five ``core_clk`` cycles after the
writer's verdict register, and a read returns the value of the cycle in which
``reg_req`` is taken. A counter keeps its value while the port's clock is
stopped.

The downlink registers are listed below. QUANTUM is read and write, the others
are read only.

=============  ============  ========================================================
Offset         Name          Content
=============  ============  ========================================================
0x0200         STATUS        [0] up, [1] credit line active, [2] far end locked,
                             [3] CREDIT received, [4] framer training
0x0204         PACKETS       packets queued for sending without abort
0x0208         ABORTS        packets aborted (header sum, next-hop error, desc_err)
0x020C         PORT_DOWNS    transitions to down
0x0210         CREDIT_MSGS   CREDIT messages received
0x0220 + 4c    QUANTUM[c]    [15:0] quantum of class c in bytes, reset 0
0x0240 + 4b    CREDIT[b]     [31:16] ``sent``, [15:0] ``freed`` of beam 4p + b
=============  ============  ========================================================

8 Observation Signals
=====================

The observation signals are one-cycle pulses in ``core_clk`` in the units' top
modules. Each is registered, so a decision reported at cycle t has seen every
event reported before cycle t and none reported at t.

==================================================================  =======================================
Signal                                                              Meaning
==================================================================  =======================================
``obs_visible[i]``, ``obs_visible_len[i]``                          frame became visible, its length
``obs_elig[p]``, ``obs_elig_queue[p]``                              E of the queue incremented
``obs_credit[p]``, ``obs_credit_beam[p]``, ``obs_credit_freed[p]``  ``freed`` of the beam updated
``obs_sched[p]``, ``obs_sched_queue[p]``                            scheduler decision
``obs_port_up[p]``, ``obs_port_down[p]``                            port state change
==================================================================  =======================================

9 Implementation
================

9.1 Out-of-Context Runs
-----------------------

Each unit is synthesized with ``synth_ecp5 -nowidelut`` and placed and routed
out of context with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static``, with every clock at four thirds of its
frequency: ``core_clk`` at 133.3 MHz and every port SCLK at 186.7 MHz. An
out-of-context run has no package pins, and nextpnr places ``IDDRX2F`` and
``ODDRX2F`` only next to a pin. For these runs the I/O cells are replaced by
stand-ins that keep their SCLK registers, and the forwarded clock pin is
timed as the port SCLK. The I/O cells themselves are timed only in the
full-chip run. The packet FIFO's ``DP16KD`` cells are read as empty black
boxes (``--empty-blackboxes``), as in the full-chip flow, so nextpnr places
them with their output register.

nextpnr stops with an error when a clock misses, so one unit's run does not
start the next. Each netlist is made first and its two seeds then run side
by side::

  make BUILD=build/ports build/ports/ports/<unit>_ooc.json
  make BUILD=build/ports build/ports/ports/<unit>_ooc_s1.log SEED=1 &
  make BUILD=build/ports build/ports/ports/<unit>_ooc_s2.log SEED=2

The resources of each unit with the real I/O cells (the netlists of
``make ports-synth``) are listed below. The distributed RAM cells (DPR16X4)
occupy slice LUTs that the LUT4 column does not include.

================  ======  ======  =====  =======  ===  ======
Unit              Budget  LUT4    CCU2C  DPR16X4  EBR  FF
================  ======  ======  =====  =======  ===  ======
uplink            6,000   5,332   960    104      8    5,358
downlink access   10,000  9,872   1,342  156      8    7,770
downlink transit  12,000  11,204  1,298  196      8    7,985
================  ======  ======  =====  =======  ===  ======

The LUT counts come from the one-phase-at-a-time lane search, the skew FIFOs
in distributed RAM, 16-bit error counters, and the eligible counts, deficits
and quantum registers of the downlink in distributed RAM.

The maximum frequencies with the changes that this document describes are
listed below, seed 1 / seed 2, from the counter change on 620bcd4 for the
uplink (section 26 of the out-of-context record) and from the downlink
rework on 1e0eadd (section 13 of the same record) for the downlink. The
uplink SCLK figure is the lowest of the four ports. The uplink meets both
clocks on seed 1. The access downlink meets both
clocks on seed 1. The transit downlink meets ``core_clk`` on seed 2 and
misses ``tx_sclk`` there by one endpoint and 10 ps.

================  ======================  ======================
Unit              ``core_clk`` (133.3)    Port SCLK (186.7)
================  ======================  ======================
uplink            140.0 / 146.9 MHz       192.9 / 185.7 MHz
downlink access   135.3 / 121.4 MHz       187.1 / 167.5 MHz
downlink transit  129.0 / 137.9 MHz       162.2 / 186.4 MHz
================  ======================  ======================

The figures of aeb39b8 itself, on the same commands, are compared below.

================  ==========  ==================  ==================
Unit              Clock       Before (s1 / s2)    After (s1 / s2)
================  ==========  ==================  ==================
uplink            rx_sclk     134.1 / 145.1 MHz   159.3 / 146.3 MHz
uplink            core_clk    142.5 / 147.7 MHz   139.1 / 141.2 MHz
downlink access   tx_sclk     128.6 / 116.9 MHz   151.3 / 157.0 MHz
downlink access   core_clk    123.4 / 114.7 MHz   130.6 / 120.6 MHz
downlink transit  tx_sclk     129.5 / 99.7 MHz    129.3 / 145.1 MHz
downlink transit  core_clk    107.5 / 113.0 MHz   128.7 / 121.8 MHz
================  ==========  ==================  ==================

Small netlist changes move these figures by up to 10 % on the same seed. A
netlist that differed only by the registered reader Gray pointers of
section 9.2 gave 163.9 / 161.3 MHz for the uplink SCLK, so one figure says
little about a change smaller than that.

The uplink was reworked again on commit aad0c54, where it reached
162.1 / 158.5 MHz on its SCLK and 151.3 / 152.8 MHz on ``core_clk``. The
carry-chain fill tests, the store and end flags, the kept pointer nets, the
delayed code check and the registered lock of the pairing (section 2) give
the figures of the first table. Each step is listed with its figures in
section 7 of the out-of-context record.

The downlink was reworked on commit aad0c54, where it reached
135.5 / 155.6 MHz (access) and 154.0 / 147.9 MHz (transit) on ``tx_sclk``
and 132.8 / 119.2 MHz and 107.8 / 112.6 MHz on ``core_clk``. The registered
message decode, read enable, byte flags and queue head, the gated symbol and
register read choices, the header sum behind the take and the scheduler's
flag changes (section 4) took it to 156.1 / 146.9 MHz and
153.5 / 157.4 MHz on ``tx_sclk`` (section 8 of the out-of-context record).
The ``tx_sclk`` read side of the FIFOs, the block RAM's port A register,
the gearbox's pair register, the credit receiver's registered compares and
the framer changes of sections 4.2 to 4.4 then give the figures of the first
table. The downlink grew by 426 LUT4 (access) and 186 LUT4 (transit), mostly
for the adder per beam of the framer's sent counts and the shifted head
word, and the access unit now stands at 9,872 of its 10,000 LUT4 budget.
Section 13 of the out-of-context record lists each step with its figures.

9.2 Clock of Each Part
----------------------

The downlink rework moved no logic between clocks, and the uplink counters
later moved into ``core_clk`` (Out-of-Context Unit Timing, section 26). The
port clocks hold the I/O cells and gearing, lane alignment, the symbol
decode, framing and CRC, and their side of the port FIFOs. They also hold
three parts that the port clock needs or that cannot cross more cheaply:

- the uplink's counter events, which can come in consecutive SCLK clocks
  (one ``K_SOF`` after another), so a toggle per event would lose counts in
  ``core_clk``. Each counter's events leave as a 3-bit Gray count. The
  counters are kept in ``core_clk``, so no ``rx_sclk`` register loads the
  uplink register read, which the placer puts far from the pins.
- the credit line coder of each direction, which is sampled and driven at
  the port's SCLK.
- the downlink's port state, whose ``tx_port_rst`` resets logic of
  ``tx_sclk``.

The uplink reader's two Gray pointers, the downlink's ``port_down`` toward
``tx_sclk`` and the downlink's status toward ``core_clk`` now leave registers.
Before, they left through logic, which could put a glitch into a
synchronizer.

9.3 Open Timing Paths
---------------------

Every worst path has five to nine logic levels and two thirds of its delay
in routing, with single hops of up to 3 ns.

On the uplink SCLK seed 2 is limited by the credit count ``freed``, whose
adder and choice of base take 5.34 ns, 3.85 ns of it routing. Seed 1 misses
on port 0 in the lane search, from the registered trial symbol into the
clock enable of a lane counter (5.43 ns, 3.93 ns of it routing). No worst
uplink SCLK path of either seed has more than five LUT levels. Registering
the full flag of each candidate pointer and picking it a clock
later was tried and was slower (148.7 / 141.9 MHz), because the pick then
lies in front of the step decision.

On ``tx_sclk`` the worst downlink paths have four to six LUT levels and
about 3.9 ns of routing. The one failing endpoint of transit seed 2 runs
from the byte pop into the head byte register (5.37 ns). The other misses
run through the framer's symbol choice and start decision into the staged
symbol and the framer state, and on transit seed 1 from the prefetch ring's
room flag through the read enable into the packet FIFO's read pointer.
The figures of one netlist move by up to 15 % between seeds and between
steps that change little logic. On the full chip (transit, seed 2, one run
of this netlist) ``tx_sclk`` reaches 139.65 MHz against 140.02 MHz. Its nine
failing endpoints are reset inputs of gearbox and status registers, reached
from the shell's single ``tx_rst`` register over 6.35 ns of routing, and the
worst path through logic has 0.435 ns of slack.

On ``core_clk`` the failing downlink endpoints lie in the scheduler, from
the count RAM's read register into the class choice (seven levels, access
seed 2) and from the unregistered ``elig_valid`` input into the class
choice (six levels, transit seed 1). The ``core_clk`` logic did not change
in this rework, and its figures moved between 121 and 143 MHz with the
placement of the ``tx_sclk`` logic.
