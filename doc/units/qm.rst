.. ============================================================================
.. qm.rst — queue manager and packet buffer unit
.. ============================================================================

=============
Queue Manager
=============

1 Design
========

The ``qm`` unit admits packets from the ingress stream into per-queue chains
of SRAM pages, and reads them back for the four downlink schedulers. A queue
is indexed by {beam[3:0], class[2:0]}, so the access router uses 64 of the 128
indexes and the transit router all of them. Every index owns a page from
power-on, which keeps the chain registers valid for an empty queue.

The unit is built from the blocks listed in the following table.

================  ================================================================
Block             Function
================  ================================================================
``qm_state``      Serialized queue-state pipeline: admission with WRED, dequeue
                  done, page free, flush, limit writes, host reads and scrub
``qm_packer``     Packs admitted packets and their descriptors into the queue's
                  tail word, issues write bursts, allocates and links pages
``qm_engine``     Dequeue engine shared by the four downlink ports: reads the
                  head record, issues SRAM reads against port credit, frees
                  spent pages, writes the new head
``qm_unpack``     One per port inside the engine: 16-word transmit buffer,
                  descriptor state, unpacking into 8-byte words
``qm_request``    Inside the engine: request register with one spare, for the
                  SRAM read command and the state operations
``qm_link``       Link table of 16,384 entries and the free chain
``qm``            Admission front end, command arbitration, read-data routing,
                  flush control, counters, registers and table window
================  ================================================================

A packet flows as follows. Its metadata enters a FIFO at the first word and is
admitted by ``qm_state`` while the words wait in a 32-word FIFO. Admitted
packets go to the packer, dropped ones are read out and discarded. The packer
appends the descriptor and the packet bytes to the queue's tail word, pushes
each full 72-bit word into the write-data FIFO of ``sram_ctrl``, and queues a
write command when a page fills, when six words of one burst are pushed or
when the packet ends. After the last command it
stores the new tail and pulses ``elig_valid``. The dequeue engine reads the
record's descriptor first, sends the dequeue-done operation, then reads the
rest of the record into the port's transmit buffer and writes the new head.

2 Ports
=======

The ports of the unit boundary are listed in the following table.

===================  =====  ======  =================================================
Port                 Dir    Width   Description
===================  =====  ======  =================================================
clear                in     1       Power-on reset, not used (the unit has no CDC pointer)
core_clk             in     1       Core clock, 100 MHz
core_rst             in     1       Reset of every queue-manager register
core_time            in     32      Cycle count, time base of WRED idle decay
enq_valid/ready      \-     1       Ingress packet stream handshake
enq_word             in     69      ``pkt_word_t``
enq_meta             in     68      ``enq_meta_t``, valid with the first word
elig_valid/queue     out    1/7     A packet became eligible
flush_valid/queue    out    1/7     A queue was emptied by a flush
deq_valid/ready      \-     4       Dequeue request per port
deq_queue            in     4x7     Queue of the request
dq_valid/ready       \-     4       Packet stream per port
dq_word              out    4x69    ``pkt_word_t``
dq_meta              out    4x34    ``deq_meta_t``, valid with the first word
port_down            in     4       Downlink port down
sram_*               \-     \-      Core side of ``sram_ctrl``, section 3
scrub_tick           in     1       One scrub step for each RAM
reg_*                \-     \-      Register bus slave, unit 0x0060
===================  =====  ======  =================================================

``reg_index`` is not used. The observation signals of the specification
(``obs_enq*``, ``obs_deq_*``, ``obs_page_free*``, ``obs_flush*``) are plain
signals in ``qm`` and are reached through the hierarchy.

3 Interface to the SRAM Controller
==================================

The queue manager drives the core side of the three clock-crossing FIFOs in
``sram_ctrl`` through the signals in the following table.

===================  =====  ======  =================================================
Signal               Dir    Width   Description
===================  =====  ======  =================================================
sram_cmd_valid       out    1       Command offered
sram_cmd_ready       in     1       Command FIFO has room and its far side up
sram_cmd_write       out    1       1 = write burst, 0 = read burst
sram_cmd_addr        out    20      {page[13:0], word[5:0]} of the first word
sram_cmd_words_m1    out    6       Burst length minus one, within one page
sram_wr_valid        out    1       Write-data word offered
sram_wr_ready        in     1       Write-data FIFO has room and its far side up
sram_wr_data         out    72      Nine packet bytes, byte 0 in [71:64]
sram_rd_valid        in     1       Read-data word, one cycle, never held back
sram_rd_data         in     72      Read data in command order
sram_up              in     1       All three FIFOs usable from the core side
===================  =====  ======  =================================================

A command and a word transfer on ``valid && ready``. The queue manager pushes
every word of a write burst before its command, so the SRAM side always finds
the data of a write it pops. A write burst holds at most six words
(parameter ``BURST_MAX`` of ``qm_packer``), which bounds the wait of a read
queued behind it to seven ``sram_clk`` cycles (Payload Router Specification,
section 8.8). Read data is never held back. The engine issues a read burst
only when the destination port's 16-word transmit buffer has room for every
word of it, counting the words already owed to the port (section 8.2).

4 Records and Pages
===================

A record is a descriptor followed by the packet, packed byte by byte along
the queue's chain. The descriptor formats are those of the specification
(access 4 bytes, transit 2 bytes for MPLS and 4 bytes otherwise). A page holds
64 words of 9 bytes, so 576 bytes.

The tail of a queue is {page, word, fill, data[63:0]}: the page and word of the
partly filled word, the number of bytes in it (0 to 8) and those bytes. The
head is {page, word[6:0], offset, valid, data[71:0]}: the next word to read,
the bytes of it already consumed, and the word itself when it has been read
from the SRAM. A head word index of 64 means that the page is spent and the
next record starts on the next page.

Pages are allocated eagerly. When the packer writes word 63 of a page it
queues the burst, takes a page from the free chain and links it, even if the
record ends there. The number of pages that a record of R bytes allocates is
therefore (tail_pos + R) div 576, with tail_pos = 9 · word + fill, and the
admission stage uses exactly this figure. The engine frees a page when a port
needs the first word of the next page, after the read of word 63 is queued.

Every SRAM word is written once, and read once unless the port moves to
another queue after a read-ahead (section 8). A word is written when its
ninth byte arrives. The engine takes the last bytes of a record from a copy
of the tail word when the record ends in it, and keeps only the offset, so the
word is read from the SRAM once it has been written by a later record. A word
that holds the end of one record and the start of the next is kept as the
head word after the first read.

5 Buffer and Bandwidth
======================

The buffer holds 2^20 words of 9 bytes, 9,437,184 bytes. With up to two
partly used pages per queue index, 256 pages are lost, which leaves 16,128
pages or 9,289,728 bytes. At 400 MB/s a record of L packet bytes and d
descriptor bytes uses (L + d) / L of the rate, which gives the holding times
in the following table.

==============  ==========  ===========  ============
Variant         Record (B)  Words/pkt    Holding time
==============  ==========  ===========  ============
Access, 48 B    52          5.78 x 2     21.44 ms
Transit, 48 B   50          5.56 x 2     22.30 ms
==============  ==========  ===========  ============

The SRAM controller leaves one cycle idle where a read follows a write
(section 5.4 of the SRAM controller document). Every read burst of a record
can follow a write, and a record is read in one burst for its descriptor and
bursts of at most 16 words for the rest, so a record of L bytes costs
2 (L + d) / 9 words and up to 1 + ceil(ceil(L / 9) / 16) idle cycles. At
3.2 Gb/s a packet of L bytes arrives every L / 3 cycles of the 133.33 MHz
SRAM clock. The worst-case load at each packet size is given in the
following table (d = 4 for access and for transit packets other than MPLS,
d = 2 for transit MPLS).

=========  =============  ==========  ==========  =============  ==========
Packet     Idle cycles    Access      Access      Transit MPLS   Margin,
(bytes)    per record     no idle     worst       worst          access
=========  =============  ==========  ==========  =============  ==========
20         2              80.0 %      110.0 %     103.3 %        −10.0 %
40         2              73.3 %      88.3 %      85.0 %         11.7 %
48         2              72.2 %      84.7 %      81.9 %         15.3 %
64         2              70.8 %      80.2 %      78.1 %         19.8 %
128        2              68.8 %      73.4 %      72.4 %         26.6 %
256        3              67.7 %      71.2 %      70.7 %         28.8 %
512        5              67.2 %      70.1 %      69.9 %         29.9 %
1,024      9              66.9 %      69.6 %      69.4 %         30.4 %
1,600      13             66.8 %      69.3 %      69.2 %         30.7 %
=========  =============  ==========  ==========  =============  ==========

For access at 48 bytes the worst case is 11.56 + 2 = 13.56 of 16 cycles.
A burst also ends at a page boundary, which adds on average (L + d) / 576
idle cycles per record and raises the 48-byte figure to 85.3 %. The
read-ahead of section 8 reads at most one word again per record, and only
when the port's next request is for another queue. If every record were
followed by such a request, the 48-byte access figure would rise to
14.56 of 16 cycles, or 91.0 %. A chained record whose descriptor is already
in the window needs no descriptor burst and so saves an idle cycle.
Access packets shorter than 26 bytes would exceed the SRAM cycles at the
full 3.2 Gb/s. The unit is sized for the 8.33 Mpps of 48-byte packets, and
the packer's own rate (below) is the tighter limit for short packets.

The core-side rates are given in the following table, as measured in the
scratch simulation of section 12 at 100 MHz. Packets are offered back to
back, and the measured port is always ready.

=================================================================  ============  ============  =============
Path                                                               Access        Transit       Requirement
=================================================================  ============  ============  =============
Enqueue, 48-byte packets, one queue                                10.05 cycles  10.05 cycles  12 cycles
Enqueue, 48-byte packets, each to a different queue than the last  10.03 cycles  10.02 cycles  12 cycles
Dequeue, one port, 48-byte packets                                 39.7 cycles   37.0 cycles   46 cycles
=================================================================  ============  ============  =============

These figures were measured before the fetch plan and the state pipeline
were given the register stages of section 12.2, and they were not measured
again. The full-rate run of section 12.3 covers the dequeue rate of this
revision at 48 bytes.

The dequeue row was measured before the read-ahead and chaining of
section 8. With them, a backlogged port of the transit full-rate case takes
37.6 to 38.8 cycles per record (section 12.3).

Enqueue leaves 16 % margin. The next packet's tail is read while the current
packet is packed, so a change of queue costs no cycle, and the last write
burst and the tail write are queued in the same cycle. The dequeue figure
of 39.7 cycles covers 52-byte access records and leaves 14 % against the 46
cycles that 2.15 Mpps per port needs. The body of a record is fetched while
the state pipeline checks the dequeue-done length, and the words go out
once the result is back.

The engine's fetch plan (the burst length and the choice between a burst, a
page change, the tail word and nothing) takes stages E1 and E2 of the
port's turn (section 8.1). E1 holds the byte gap to the end of what is
needed and the least of the page, tail and credit limits, and E2 holds the
burst length and the choice. Only the port's own step in E3 changes the
fields that the plan reads, so a plan is never stale when the port acts on
it, except that credit can only have grown since E1, which makes a burst
short but never too long. The earlier rule of two quiet cycles before a
plan is used is therefore gone.

6 Queue-State Pipeline
======================

Every queue-state operation passes through one pipeline of eleven stages,
one operation entering per cycle. The state word of a queue holds
depth[23:0], avg[31:0], t_empty[31:0], tail_pos[9:0], owned[14:0] and
limit[23:0], 137 bits under SECDED. The global free-page count is a register
of the same pipeline.

The 16 WRED profiles are held in distributed RAM, with one copy read at S2c
(min_th and slope) and one at S3 (max_th). The RAM has no reset, so a bit per
field and profile records a write since ``core_rst``, and an unwritten field
reads as its reset value. The register read-back of section 11 uses a third
copy. Both the pipeline's copies and the read-back's are instances of
``qm_profile_ram``.

The stages are given in the following table.

======  ==================================================================
Stage   Work
======  ==================================================================
S0      Issue, state RAM read
S1      Block RAM output register
S1d     SECDED decode
S1a     Forward from S5, S6, S7 and S8, idle time against the word's own
        t_empty
S1b     Forward from S5, idle time from S4 or S5, decay shift
S2a     Forward from S5, idle decay by a multiple of four bits
S2c     Rest of the idle decay, distance of the depth and of min_th from
        the average
S2b     Weighted step added to the average and to its distance from min_th
S3      Thresholds, limit check, page count, product of distance and
        slope (2 MULT18X18D), flags of the new state
S4      Drop probability from the registered product, LFSR draw,
        decision, new state
S5      State RAM write, results, observation pulses, counter update
======  ==================================================================

An operation on a queue does not enter while another operation on the same
queue is in S1, S1d, S1a or S1b, so the next one can follow five cycles
behind. Each client compares its own queue with those four stages, in
parallel with the other clients, and the fixed order then picks the first
request (flush, dequeue engine, admission, host and init, scrub). An
operation five cycles behind another reaches S1b while the earlier one is
in S4, and takes the rest of its state from the write register at S2a. One
six cycles behind takes its state from the write register at S1b, and those
seven to ten cycles behind take it at S1a from S5 to S8 (S6 to S8 are copies
of the write register). From eleven cycles on, the state RAM returns the
written word. Because two operations on one queue are at least five cycles
apart, at most one of S5 to S8 matches, and the four sources and the RAM
word are combined by an OR of one-hot selects. Every forward select is
compared one stage early against the stage that will hold the write, and is
a register when the forward is made. One queue takes an operation every
fifth cycle, so an admission, a dequeue done and a page free of one queue
need 10.5 cycles per 48-byte packet against 12.

The idle time is taken at S1a against the t_empty that the operation read
or took from S5 to S8. An operation five or six cycles ahead, which the
forward at S1a cannot see, changes t_empty only to its own time stamp or
to 0, so S1b takes 5, 6, the time stamp or the S1a difference, and never
subtracts. The shift of idle by IDLE_SHIFT picks five bits with a one-hot
copy of IDLE_SHIFT, and the clamp at 31 uses a mask. Both copies are
registers and follow a write of IDLE_SHIFT one cycle later.

The idle decay is split between S2a, which shifts by the multiple of four,
and S2c, which shifts by the rest. The distance above min_th is carried
through S2c and S2b as the decayed average less min_th in the same 24.8
fixed point. S2b adds the weighted step to both sums side by side, and
flooring the second by 2^8 gives exactly avg[31:8] - min_th of the
specification.

S3 registers the flags that S4 needs (depth compared with the dequeued
bytes, zero depth before and after the admission, zero average before and
after the update), so S4 chooses the decay flag of the new word without
testing it. The next LFSR value is held in a register beside the state, and
FREE_RESERVE + 5 is kept as a register written with FREE_RESERVE. The
DOWN test stays at S3, two cycles before ``obs_enq``.

The admission request at the head of the metadata FIFO is copied into a
register before it meets the issue interlock. The register is loaded only
when it is empty, so one admission can issue every second cycle, against at
most one packet every four cycles from the header pipeline. The engine's
operation also comes from a request register, loaded in the port's turn,
so the engine's sequence is not on the interlock path. The register is
cleared in the cycle after the operation is taken, and the result returns
while the body of the record is still being read.

The block RAM output of the state RAM and of the link table is registered
before its SECDED decoder, because the RAM's clock-to-output of about
5.1 ns alone takes two thirds of the 7.5 ns cycle at 133.3 MHz. Reads of
both therefore take two cycles. The block RAM read port of every per-queue
RAM has no enable, so no grant reaches it. A refill of the free chain's
entry after its head holds off page allocation for both cycles.

Events are stamped with ``core_time`` of the cycle in which the observation
pulse is seen, and that time is used for the idle decay and for t_empty.
``core_time`` must advance by one every cycle, because S1a and S1b take
the stamp from registers loaded ahead.

The relations that the stages rely on are checked by simulation assertions
in ``qm_state``: no issue against an operation in flight on its queue, each
registered forward select equal to its compare in the cycle of use, at most
one write stage forwarding at S1a, the S1b idle time equal to the time
stamp less the forwarded t_empty, the decay flag of the new word equal to
its test on the word, the LFSR look-ahead one draw ahead of the state, and
``core_time`` advancing by one. ``qm_fifo`` checks its registered head and
flags against its storage and level, ``qm_link`` its scrub write compare
against the write port, and ``qm`` its counter forward selects.

7 Admission and WRED
====================

Admission applies the rules of the specification in order: DOWN, FREE, LIMIT,
WRED, ADMIT. DOWN covers a port that is down and a queue that is being
flushed after a descriptor error. A port can come up again before the
flushes of its queues have all run. From the cycle after a port goes down
until its last flush has taken effect, an arrival for that port therefore
waits at the head of the admission FIFO, and later arrivals wait behind it.
It is then decided by the rules above, so it is dropped as DOWN if the port
is still down, and it is never dropped as DOWN on a port that is up nor
admitted into a chain that is about to be freed. The wait lasts for one
flush operation per queue of the port.

The free-page count used by rule 2 is an
account kept in the pipeline: an admission subtracts the pages that its record
will allocate, page frees and flushes add theirs. It does not depend on how
far the packer has got.

The average is updated at every arrival, dropped ones included, with the
formula and LFSR of the specification. When an arrival finds the queue empty
with a non-zero average, the idle decay is applied and t_empty is set to the
arrival's time stamp, whatever the decision. An empty queue whose arrivals
are dropped therefore decays each idle interval once. The profile is chosen by class and
colour (index {class, colour[0]}), and the weight by class. A draw of 16 LFSR
steps happens exactly when the decision reaches the probability test, so a
drop by an earlier rule, a host packet or an average outside the thresholds
leaves the LFSR unchanged.

8 Dequeue Engine
================

8.1 Turns
---------

One engine serves the four downlink ports. Each port's progress (its phase,
queue, fetch page and word, byte counts, tail copy and head entry) is held in
registers indexed by port, and the engine works on one port per cycle in a
fixed turn of four. Port *p* enters the engine's four-stage pipeline in
cycles 4\ *k* + *p* and acts three cycles later, so its state is written
back before its next turn reads it and no port can have two steps in flight.
The stages are given in the following table.

=====  =====================================================================
Stage  Work
=====  =====================================================================
E0     Port of the turn, copy of the port state that E1 reads, and the four
       deficits need_end − covered + 2\ *k* (*k* = 0 to 3)
E1     Byte gap (one deficit plus the pending length), page, tail and
       credit limits
E2     Burst length from a thermometer of 16 comparisons, the fetch plan,
       copy of the port state that E3 reads
E3     One step of the port's sequence, request registers and unpacker
       commands loaded, state written back
=====  =====================================================================

E0 and E2 copy a port's state into stage registers instead of selecting it
in E1 and E3. Only E3 writes that state, and the port's previous E3 lies one
cycle before its E0, so each copy equals the state at its use. E3's commands
to the port's ``qm_unpack`` (accept, clear, descriptor start, body start,
stop, mark, extension acknowledge, tail-word push) are registered and land
one cycle later, still before E1 of the port's next turn reads the unpacker.

The descriptor check runs beside the turn. D0 samples the port's window in
the cycle of its E3, D1 decodes the descriptor into a register, and D2
applies the result to the unpacker in the cycle of the port's next E1, which
takes a result in D2 as if it were applied.

The head and tail RAMs and the link table each take requests from one
register of the engine. The SRAM command path and the state pipeline take
them from a register with one spare behind it (``qm_request``), so the
engine drives both from registers. A port whose turn finds the register, or
the spare, busy tries again in its next turn. E3 tests only the spare, so
its decision never depends on a grant of the same cycle. Returns (head and
tail entries, link results, operation results, SRAM words) are routed by a
port tag and latched per port until the port's turn takes them, so the
engine never stalls on a port that is waiting.

8.2 Read Credit
---------------

Each port has a transmit buffer of 16 SRAM words in ``qm_unpack``. The
engine issues a read burst only when the port's credit, 16 less the words in
its buffer and the words owed to it, covers every word of the burst. Words
owed are counted from the cycle the burst enters the command register or its
spare, so a burst that waits behind write bursts is already charged, until
the cycle the word leaves the port's SRAM word register for the buffer.
The four buffers bound the words in flight to 64, half the 128 words of the
read-data FIFO of ``sram_ctrl``, which the core side empties at one word per
cycle and never holds back. A port that is full or stalled therefore never
holds words at the head of the shared read path, and the FIFO cannot
overflow, whatever the ports do. The SRAM controller keeps its assertion
that the FIFO is never written when full. A staged word (section 8.3) that
has returned waits outside the buffer and is counted in neither, but the
port issues no read from its return until it is pushed, so the bound holds.
A tail word that waits for earlier reads is counted against the credit of the
staged read.

Every read command carries its port's epoch bit (section 9), and a returning
word whose bit differs from its port's is dropped before it reaches the
buffer.

8.3 Record Sequence
-------------------

A port accepts a request when it is idle, reads the queue's head and tail
entries, and fetches the words that hold the descriptor. Words before the
tail word are read from the SRAM. The tail word itself is taken from the tail
copy when the fetch plan reaches it, so the record counts as fetched without
waiting for the reads issued before it. The word is copied into a register
of its own in the next cycle, because the next queue's tail entry can return
before the word leaves, and it is pushed once every one of those reads has
returned, so the word order is kept. The port's ``qm_unpack`` checks the descriptor and
reports the record length R, and the engine sends dequeue done with R,
normally in the same turn. While the pipeline checks R against the queue's depth, the
engine fetches the rest of the record. A length of 0, above 1,600, an
uncorrectable descriptor or a record longer than the depth is a descriptor
error. Otherwise the record is streamed to the port with ``deq_meta`` on the
first word, and the new head is written.

A descriptor that ``qm_unpack`` has checked but the engine has not yet taken
is already counted by the fetch plan of E1, because the engine applies
exactly that change in the turn that acts on the plan. The body read then
leaves in the same turn as the dequeue-done operation.

Once the length is known, the fetch runs four bytes past the end of the
record, so that the next record's descriptor is usually on hand. These bytes
are read only from words ahead of the tail word on the current page, which
are always in the SRAM, and the read-ahead never takes a page change or the
tail word.

A request for the queue just read is chained to the record before it. It is
taken once the last bytes of that record have moved into the output
register, or later while the port is idle, provided no flush of the queue
has started since the head was written. The chained record starts where the
previous one ends in the unpacking window, so the head and tail reads are
left out. Only the tail is read again, because the new record may end past
the copy. Until that copy is back the engine fetches only words ahead of the
old tail word, which is safe because the tail only moves forward. No request
is chained after a record that ended in the tail word, for a blocked queue,
or for a request held across an SRAM loss.

The head is written when a record is not followed by a chained one. After
the last word of a record, the engine waits up to three turns for the port's
next request before it writes the head, because a request for the same queue
then chains. A request for another queue or a flush of the queue ends the
wait at once, and a request for another queue is accepted in the turn of the
head write. The head is the oldest word in the window with its offset, and a
word read ahead past it is dropped and read again by the next record of the
queue.

The downlink offers its next request while the record before it is still
being read (Link Ports chapter, section 4.1). Once every byte of the record
is fetched and its dequeue done is sent, the engine reads the head and tail
entries of a request for another queue while the record drains, and then the
first SRAM word of the new record after its head word, if that word lies
before the tail word on the head page and the port's credit covers it. The
draining record stops its look-ahead, because the tail copy now belongs to
the next queue, and it ends only once the staged read is posted, though not
necessarily returned. The head word and the staged word are held beside the
transmit buffer. Each port has a head word register, loaded with every head
entry returned to the port in the cycle that the head RAM's output register
takes it, so the same register also serves a head word pushed on its
return. Each port also has an SRAM word register, loaded with every word of
the port in the cycle that the engine's return register takes it. The
staged word stays there, because no other word returns to the port while it
is held. The request is accepted in the turn of the head write. The
head word is pushed two cycles later, after the registered clear of the
window, and the staged word in the next cycle or as it returns, so the
descriptor is usually checked in the port's next turn. The staged read is
the last read of the port before the accept, so a count of the words owed
ahead of it marks its word when it returns.

When the head entry holds no word and the descriptor runs past the staged
word (head offset above 5 in the access router, 7 in the transit router),
the word after it is read in the turn of the accept, if it lies before the
tail word on the same page. That read returns after the clear and after the
held words, so it needs no register of its own and goes straight to the
buffer, and the descriptor check waits for one SRAM round trip from the
accept instead of from the port's first fetch turn. Prefetched entries are
dropped, and read again, if a flush of the next queue began after they were
read, because the flush blocks the queue for its whole run.

A page change reads the link table and then, in one step, writes the head
with the new page, frees the spent page on the free chain and sends the
page-free operation. The spent page is freed only once neither the command
register nor its spare holds a read of the port. A port reset drops the
port's requests still held in the request registers except a head write,
and the flush of a queue waits while an engine head write of that queue is
held, so a flush never splices the chain from a freed page, in this or any
other sequence of the engine.

8.4 Unpacking
-------------

Bytes are unpacked through a window of three SRAM words and a byte offset
into the oldest one. Only the two oldest words are viewed. An output word
takes eight bytes at the offset, a descriptor takes two or four, and the
oldest word is dropped once its ninth byte is used. The third word lets the
buffer refill the window whenever it holds fewer than three words, so the
refill does not wait for the bytes taken in the same cycle. Both byte sums
(offset plus take, offset plus descriptor size) are formed ahead, and the
take only selects one. A word pushed into an empty buffer goes straight to
the window, which wins back the cycle of the port's SRAM word register.
The offset of a new record starts at the head's stored offset. The window,
its shifter and the output register are built once per port, because each
port streams on its own ``dq`` interface.

On a descriptor error the engine waits until no word is owed to the port,
discards the port's buffer and window, asks for a flush of the queue, and
after the flush sends one word with sop = eop = 1 and ``desc_err`` = 1.
Register 0x022C counts every descriptor error of every port, also when two
ports find one in the same cycle.

8.5 Operations on One Queue
---------------------------

The state pipeline keeps its issue interlock, which holds an operation on a
queue while another one on that queue is in S1, S1d, S1a or S1b (section 6). The
engine's operations wait in a queue of two until the interlock lets them
in, and the fixed order of section 6 serves the engine ahead of admission,
so a backlogged enqueue never holds off a dequeue. A queue belongs to one
port, and the engine queues at most one operation for that port per turn of
four cycles and at most two per record (dequeue done and page free), so an
admission waiting for the same queue is taken within a few cycles. This
bound follows from the design and was not measured.

8.6 Stage Relations
-------------------

Several registers of the engine are read a cycle after they are loaded, or
a value is copied a stage ahead of its use. Each such relation is checked by
a simulation assertion in ``qm_engine`` or ``qm_request`` (off in
synthesis), which stops the run with the message given. The relations are
listed in the following table.

==========================================================  ============================================================
Assertion message                                           Relation
==========================================================  ============================================================
``E1 copy of port p is stale``                              A port's E1 copy (phase, fetch word, deficit) equals its
                                                            state when E1 uses it.
``E3 copy of port p is stale``                              A port's E3 copy (phase, fetch page and word, byte counts)
                                                            equals its state when E3 acts.
``command to port p lands in the cycle of its E1``          A registered command never lands in the cycle of the port's
                                                            E1.
``head word of port p returned into its clear``             No head word returns in the cycle of the port's registered
                                                            clear.
``two words pushed to port p in one cycle``                 At most one of SRAM word, tail word and head word is pushed
                                                            to a port per cycle.
``tail word of port p copied over a staged word``           No staged word is held when a tail word is copied.
``staged word of port p returned over an owed tail word``   No staged word returns while the port owes a tail word
                                                            that is not being pushed.
``word of port p returned ahead of its record's head or``   The second descriptor word read with the accept returns
``staged word``                                             after the clear, the head word and the held staged word.
``word pushed to port p that was not owed to it``           A word leaving the SRAM word register is owed to a port
                                                            that was up in the cycle before.
``word pushed to port p differs from its source``           Every pushed word equals its source as returned (SRAM
                                                            word, head word, held staged or tail word), so the head
                                                            and SRAM word registers loaded a cycle ahead hold it.
``n operations counted for port p, other than those held``  Every operation counted in a port's op_waiting is held in
                                                            the operation register or its spare.
``spare held behind an empty register``                     A request waits in the spare only behind a taken register
                                                            (``qm_request``).
``push while the spare is taken``                           No push meets a taken spare (``qm_request``).
``descriptor check applied outside its port's E1``          D2 applies a descriptor check in the cycle of the same
                                                            port's E1, which takes it as applied.
``page freed by port p with no head write held``            From the page free of a page change until its head write
                                                            is granted, that write is held in the head register.
``prefetched word of port p pushed into its clear or a``    A held head word or staged word is never pushed in the
``head return``                                             cycle of the port's registered clear or of a head return.
``staged word of port p is not the last owed before its``   The word that the count of words ahead marks as staged is
``record``                                                  the last one owed, or the last but the second descriptor
                                                            word, or returns after its record's head word.
==========================================================  ============================================================

The assertion on a word not owed stops ``engine_down_twice``, a listed
known miss. After two downs of downlink 1 within one round trip a word
reaches the port that is not owed to it. A port epoch of one bit cannot tell
two such downs apart (section 9), which is the likely cause, but the run was
not traced further.

9 Flush and Resets
==================

A flush empties one queue. It is requested when a port goes down (every queue
of the port) or by the engine for a port after a descriptor error. One port's
request is taken into the pending set per cycle, the lowest port first, and
the port is released when a flush of its own queue finishes after its
request was taken. The engine latches that release, because the port's turn
may come up to three cycles later.

A port can come up again while the flushes of its last down are still
running, and the head of a queue that the engine left in the middle of a
chain still points at records already sent. The engine therefore holds
every dequeue request of a port until that port's down flushes have all run
(``port_flushing``), and then answers it with a ``desc_err`` word, as for a
blocked queue. A request that the downlink offers while those flushes run,
which it can do while the engine holds its previous one, is marked and
answered with a ``desc_err`` word as well when it is taken, even after the
flushes have ended, because its queue may have been flushed after the
decision.
The flush control takes one queue at a time:

1. The queue is blocked, so new arrivals drop as DOWN.
2. After 10 cycles, when admissions already in the pipeline have landed, the
   count of admitted packets is taken, and the flush waits until the packer
   has finished every one of them and no port of the engine holds the queue.
3. A flush operation in the state pipeline sets depth and tail_pos to 0 and
   owned to 1, adds owned − 1 pages to the free account and pulses
   ``obs_flush`` and ``flush_valid``.
4. The whole chain, head page to tail page, is spliced onto the free chain, a
   new page is taken for the queue, and head and tail are written.
5. The block is lifted.

The page count seen by a reference model follows three rules. A dequeue
frees one page at a time, each shown by ``obs_page_free`` with a count of 1.
A flush returns owned − 1 pages at once, in the cycle of its ``obs_flush``
pulse, where owned is the number of pages in the queue's chain (1 for an
empty queue, plus the pages that admissions allocated, minus the pages
freed by dequeues). No ``obs_page_free`` pulse is given for them. After an
SRAM-domain reset the free account is loaded with 16,256 before the 128
``obs_flush`` pulses of the re-initialization, and those flushes add
nothing.

The engine stops a port that goes down at once, clears its progress and its
requests still waiting in the request registers except a head write, and
drops the reads still coming back. Every read command carries an epoch bit of its port, which
turns over when the port goes down, and a returning word whose bit differs
from its port's is dropped before it reaches the buffer, so a port that is
up again before its old reads return never takes their words. A port that
goes down twice within one round trip would see its epoch match again.

A port that receives a request for a blocked queue waits for the flush
and answers with the ``desc_err`` word, because the queue is then empty.

A request that a downlink still holds when the SRAM side comes back was
decided before the flush of its queue, so the engine answers it with the
``desc_err`` word at once and reads nothing. Reading the emptied queue would
find no valid descriptor and start a second flush, and the arrivals that meet
that flush would be dropped as DOWN on a port that is up.

When the SRAM side goes down (``sram_up`` = 0), or after ``core_rst``, the
packer and the engine stop, the admission FIFOs are emptied, and
``enq_ready`` stays low. When the SRAM side is back, the link table is
rewritten (16,384 cycles), every queue is given its own page again, a flush
operation per queue pulses ``flush_valid``, and the free account is loaded
with 16,256. A packet cut at the input is then read to its end and dropped.
A dequeue in progress on a ``dq`` port, whether its request was only
accepted or some of its words were sent, ends with one word with sop = eop =
1, ``desc_err`` = 1 and no data, offered after the word already held on the
port. The downlink then aborts the frame with K_ABORT. ``dq_valid`` never
falls without a transfer, except on a port that is itself down, whose
downlink is in reset. The port takes no new request before that word is
taken.

10 Meetings on One Queue or Word
================================

The head and tail RAMs are shared in a fixed frame of 16 cycles, with the
read and the write port of each scheduled apart, so a client is granted
only in its own cycles and never waits on another client's request. Every
block RAM output is registered before its decoder and the decoded word again
before it reaches a client, so read data returns three cycles after the
grant. The owners of the frame are given in the following table, where
cycle *k* counts ``core_clk`` cycles modulo 16.

=============  ========================================  =====================================
Port           Cycles *k* mod 4 = 0, 1, 2                Cycles *k* mod 4 = 3, *k* div 4 =
                                                         0, 1, 2, 3
=============  ========================================  =====================================
Tail, read     Packer at even *k*, engine at *k* = 1,    Flush, host, flush, scrub
               5, 9, 13
Tail, write    Packer                                    Flush, init, flush, scrub
Head, read     Engine                                    Flush, host, flush, scrub
Head, write    Engine                                    Flush, init, flush, scrub
=============  ========================================  =====================================

The packer's tail read of a new packet is on its loop and the engine's is
not, so the packer takes every second read cycle of the tail RAM (section
12.3). The engine needs one tail read per record, at most one in twelve
cycles at the 48-byte rate of four ports, against one in four. A scrub write-back goes in the scrub's own cycle and is dropped if a
client wrote the word in or after the cycle of the scrub read.

The outcome where operations meet on one queue, page or word is given in the
following table.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Two admissions to one queue            Serialized, the second sees the first's depth
                                       and average (forwarded from S5)
Engine operation and an admission of   Serialized by the interlock, the engine first
the same queue                         when both wait (section 8.5)
Dequeue reaches the tail word while    The engine uses the stored tail copy, which holds
the packer appends to the queue        every eligible byte. The packer writes the word
                                       later, and the queue's next record reads it
Dequeue of a queue being flushed       Waits for the flush, then returns ``desc_err``
Request for the queue just read        Chained. The head entry keeps the earlier head
                                       until the chain ends, and a flush of the queue
                                       waits, because the port still holds it
Flush between a head write and a       The flush blocks the queue, which ends the
request for the same queue             chain. The request is then served from the head
                                       entry, or waits for the flush
Dequeue request held across an SRAM-   Answered with ``desc_err`` when the SRAM side is
domain reset                           back, with no read and no further flush
Flush while the packer writes the      The flush waits for the end of the packet, whose
queue                                  ``elig_valid`` comes first, then empties the queue
Flush while a port holds the queue     Port down: the engine aborts the port first.
                                       Descriptor error: the engine asked for the flush
Flush while an engine head write of    The flush waits until the write is granted, also
the queue is held                      when its port has gone down
Flush of a queue whose entries a port  The prefetched entries and staged word are
has prefetched                         dropped, and the request reads them again
Arrival for a port whose flushes are   Waits until the port's last flush has taken
still pending                          effect, then is decided by the rules of section 7
Page free and allocation of one page   A freed page is appended to the free chain after
                                       its last read command is queued, and any later
                                       write to it is queued after that command
Scrub and a client write to one word   The scrub write-back is dropped if a client wrote
                                       the word between the scrub read and its write
Scrub of the state RAM                 An operation of the pipeline, never out of order
Host limit write and an admission      Serialized in the pipeline
Host state read and a scrub operation  The host result is matched by its own client
                                       number, never by a scrub result
Tail prefetch and a flush of the next  The flush waits for the prefetched packet, which
packet's queue                         was admitted before the queue was blocked
Client write and a read of the same    Every per-queue RAM writes one cycle late and
RAM word in the next cycle             passes the written data to such a read
Head or tail write and a read of the   The read returns the word as it was before the
same word in the same cycle            write. Only the engine's tail read (with a packer
                                       write) or a host read (with an init write) can
                                       meet a write so
=====================================  ===================================================

11 Registers and Tables
=======================

The registers of unit 0x0060 are listed in the following table. Error counts
saturate at 0xFFFF and are cleared when read. An error found in the cycle of
the clearing read is counted from zero, so it appears in the next read.
LINK_ECC to COUNT_ECC count the words that the scrub finds, and DESC_ECC the
descriptors that the readers decode. Reads by the clients and through the
table window are not counted.

==========  ==================  ========  =========================================
Offset      Name                Reset     Content
==========  ==================  ========  =========================================
0x0200      STATUS              0         [0] ready, [1] sram_up, [2] flush busy,
                                          [3] link init busy
0x0204      FREE_PAGES          0         Free-page account (16,256 after init)
0x0208      FREE_RESERVE        64        [14:0] reserve of admission rule 2
0x020C      IDLE_SHIFT          10        [4:0]
0x0210      WEIGHTS             9 each    [4c+3:4c] weight of class c (1 to 15)
0x0214      LFSR                ACE12345  Write loads the seed (0 loads 0xACE12345),
                                          read returns the state
0x0218      LINK_ECC            0         [15:0] corrected, [31:16] uncorrectable
0x021C      STATE_ECC           0         Same for the queue-state RAM
0x0220      HEAD_ECC            0         Same for the head RAM
0x0224      TAIL_ECC            0         Same for the tail RAM
0x0228      COUNT_ECC           0         Same for the counter RAM
0x022C      DESC_ECC            0         Same for descriptors read by the engine
0x0230      LINK_FREE           0         Pages on the free chain
0x0300+16p  WRED_MIN[p]         FFFFFF    min_th[23:0] of profile p = {class, colour}
0x0304+16p  WRED_MAX[p]         FFFFFF    max_th[23:0]
0x0308+16p  WRED_SLOPE[p]       0         slope[15:0]
==========  ==================  ========  =========================================

The tables of the window are listed in the following table.

======  ==========  ============  ==================================================
Id      Name        Index         Data
======  ==========  ============  ==================================================
0x61    QCOUNT      {queue,       DATA0 packets, DATA1 bytes of the packets as stored,
                    result[2:0]}  without the descriptor, where result is the
                                  admission result 0 to 4. Write sets both counts
0x62    QLIMIT      queue         DATA0 limit[23:0], reset 0x100000
0x63    QSTATE      queue         DATA0 depth, DATA1 avg, DATA2 t_empty, DATA3
                                  {owned[30:16], tail_pos[9:0]}. Read only
0x64    LINK        page          DATA0 next page. Read only
0x65    HEAD        queue         Raw head entry, 98 bits. Read only
0x66    TAIL        queue         Raw tail entry, 88 bits. Read only
======  ==========  ============  ==================================================

A command is taken when busy is clear, the table is one of these six and the
index is below the table's entry count (1,024 for QCOUNT, 16,384 for LINK
and 128 for the others). Only QCOUNT and QLIMIT take a write. Any other
command, including a TBL_CMD value other than 1 or 2, is ignored and leaves
TBL_STATUS and TBL_DATA as they were. TBL_SEL, TBL_INDEX and TBL_DATA ignore
writes while busy is set, so the entry and the data of a running command
cannot change under it.

A read loads DATA *k* with bits [32k+31:32k] of the entry, and the words and
bits above the table's width read 0. It sets TBL_STATUS[1] for an
uncorrectable word and TBL_STATUS[2] for a corrected one, as its own read
found them. A word that the state or counter pipeline takes from a write
stage was not decoded, so it reports neither. A write leaves TBL_DATA as the
host wrote it. The path of each table is given in the following table.

======  ==========================================  ==========================
Table   Path                                        Words loaded by a read
======  ==========================================  ==========================
QCOUNT  Counter pipeline, after the admissions      DATA0 and DATA1
QLIMIT  Queue-state pipeline, host operation        DATA0
QSTATE  Queue-state pipeline, host operation        DATA0 to DATA3
LINK    Link table read port, after the refill,     DATA0
        the readers and the scrub
HEAD    Head RAM, host cycle of the frame           DATA0 to DATA3
TAIL    Tail RAM, host cycle of the frame           DATA0 to DATA2
======  ==========================================  ==========================

The 32-bit counters wrap. The byte counter of one queue wraps after 10.7 s at
the full 400 MB/s. A counter update registers the block RAM output before
its decoder and the decoded word before its adders, and forwards from the
four write stages that its read can miss, so an admission, a host access
and a scrub of one word in consecutive cycles are all kept. An admission
and a host write write their word back. A host read writes nothing, and the
scrub writes back only a word that it corrected, so an uncorrectable word
keeps its check bits and is found again by every later read. The scrubs of
the other RAMs follow the same rule. In the queue-state pipeline a scrub
operation writes its word only when it found a single error.

12 Resources and Verification
=============================

12.1 Logic
----------

The unit was synthesized with ``make synth-qm`` (``yosys synth_ecp5
-nowidelut``, flattened) at 56e9ef4, the RTL of the last row of the change
table below. The results and the estimates of the requirements are given in
the following table.

=========  ==============  ======  ===========  ===========  ===========
Variant    LUT4            FF      DP16KD       MULT18       DPR16X4
=========  ==============  ======  ===========  ===========  ===========
Access     15,512 / 7,000  11,624  35 / 28      2 / 4        201
Transit    15,583 / 9,000  11,510  35 / 32      2 / 4        199
=========  ==============  ======  ===========  ===========  ===========

The block RAMs are the link table (20), the state RAM (5), the head RAM (3),
the tail RAM (3) and the counter RAM (4). The unit remains more than twice
the 7,000 (access) and about 73 % above the 9,000 (transit) LUTs of the
requirements. The single dequeue engine in place of the four readers saves
738 LUT4 and 690 flip-flops (access) and 669 LUT4 and 683 flip-flops
(transit), far less than
the four readers' share suggested, because the streaming half of a reader
(transmit buffer, unpacking window and its shifter, output register) is
still built once per port, and the engine's per-port registers are read
through multiplexers at two stages. The turn fields that only E3 writes
are now held in distributed RAM (part of the aea5efd row below). Sharing
one unpacking window among the ports is not made.

The share of each block was taken from hierarchy-preserving runs of the
access variant (``read_slang --keep-hierarchy``, ``synth_ecp5
-noflatten``), before and after the chained dequeue and one-hot select rows
of the change table below, given in the following table. Constants do not
cross the block boundaries in such a run, so its totals of 16,784 and
17,190 LUT4 are above the flattened figures. One ABC9 call of each run stopped on an internal assertion, and
the netlists hold no unmapped gates afterwards.

==================================  ===============  ===============
Block                               Before           After
==================================  ===============  ===============
``qm_reader``, each of four         1,373 to 1,378   1,534 to 1,542
``qm`` itself                       2,643            2,643
``qm_state`` with its RAM           2,806            2,798
``qm_shared_ram``, head             1,495            1,395
``qm_shared_ram``, tail             1,450            1,309
``qm_packer``                       1,169            1,177
``qm_link`` with its RAM            675              675
Counter RAM                         492              492
WRED profile RAMs, two copies       312              312
FIFOs                               245              245
==================================  ===============  ===============

The figures include each block's SECDED encoders and decoders, which come
to 2,499 LUT4 in both runs, 15 % of the total. The state RAM's 137-bit
word alone takes 673 of them. The four readers hold 36 % of the unit.

The changes of the unit and their effect on the flattened count are given
in the following table.

===========================================================  ==========  ==========
Change                                                       Access      Transit
===========================================================  ==========  ==========
Previous revision                                            18,758      19,055
Profiles in RAM, flush requests, head write, window shifter  14,388      14,627
Binary-step shifters for the idle decay and weight in S2     14,306      14,625
Head and tail RAMs without a read bypass                     14,243      14,584
Head word field zeroed as before where no word is kept       14,266      14,602
Fetch plan in two register stages                            14,340      14,613
State decode stage, S2 split, registered admission request   14,802      15,104
Block RAM output registers, registered reader grants         14,792      15,217
Chained dequeue, read-ahead, head taken from the window      15,486      15,677
One-hot selects, one transit decoder, registered request     15,286      15,380
Slot-ordered head and tail RAMs, write bursts, port epoch    14,987      15,156
Counter RAM output register, fourth counter forward          15,080      15,168
Single dequeue engine in place of the four readers           14,342      14,499
Registered forwards, FIFO heads and flags, stage S2c         14,738      14,814
Narrow metadata FIFOs, error counters without a front mux    14,510      14,577
Registered engine inputs, outputs and stage copies           15,315      15,512
Both of the rows above, merged at 17a8da4                    15,535      15,733
Prefetch, staged read and later mends, at aea5efd            16,395      16,519
Head and SRAM word registers loaded a cycle ahead            15,744      15,892
Unpack take flags and packer slot tables, at 620bcd4         16,035      16,239
Packer tail load and rotation, counter and error clears      15,369      15,640
One-hot E3 port, turn inputs formed in E2, at 56e9ef4        15,512      15,583
===========================================================  ==========  ==========

The head and SRAM word row was measured on a tree without the unpacker take
flags and packer slot tables of the Out-of-Context Unit Timing record,
section 21, which had moved the transit unit from 16,519 to 16,931 LUT4 on
their own. The source of 620bcd4 holds both changes, and ``make synth-qm``
gives it 16,035 and 16,239 LUT4 and 11,496 and 11,416 flip-flops (section 29
of that record). The same make rules on an export of 620bcd4 give these
counts again.

The packer row takes back 666 LUT4 (access) and 599 LUT4 (transit) outside
the engine, with no flip-flop added and no cycle moved (section 29 of that
record). The packer chooses a tail load ahead of its placement terms, loads
every tail word that it reads a cycle early from the tail RAM's decoded word
and feeds every slot from one rotation of the input word and descriptor.
The counter update selects only the newest matching write stage, the
counter RAM word and the twelve error counters are cleared through the
flip-flops' synchronous reset, and the table window ORs in the host copies
of a counter word and a link.

The one-hot row forms in E2 the values that the acting port's registers will
hold in E3, holds the E3 port one-hot as well, and compares the request of
every port before the port picks the result, so the turn selects no per-port
value through the port number. Measured alone against 620bcd4 it adds 43
LUT4 and 128 flip-flops (access) and saves 84 LUT4 and adds 94 flip-flops
(transit), and the engine alone moves by 17 and −3 LUT4 (section 30 of that
record). The row itself is ``make synth-qm`` at 56e9ef4, which holds both
changes, and lies 143 LUT4 above the packer row (access) and 57 below it
(transit). Changes of this size move the flattened count by up to about 100
LUT4 either way through the mapping.

The head and SRAM word row removes two of the selects that the prefetch of
section 8.3 put on each port's 72-bit word paths. The head word register
takes the head RAM's word from its decoder in the cycle that the RAM's
output register does, so a head word pushed on its return comes from that
register too. The SRAM word register of each port takes every word of the
port in the cycle that the engine's return register takes it, and it also
holds the staged word. The push select thus has three sources again, and the
tail word's copy goes into a register of its own with no select in front.
The row saves 651 LUT4 (access) and 627 LUT4 (transit) and adds 188
flip-flops in both variants, and the record timing is unchanged (section
8.6).

Exact rewrites of the engine move this flattened count by more than they
save. A trial that adds a port's planned burst and staged read through one
adder, proved equal to that row by an equivalence check, takes 12 LUT4
fewer in the engine alone but 109 fewer on the access unit, and the same
trial with one more exact rewrite takes 35 more. It was not taken, because
two of four transit seeds out of context lost 3.45 to 5.04 MHz (record
"Queue Manager Word Paths, Size Trials at aea5efd").

The second row holds four changes: the WRED profiles in distributed RAM,
one reader flush request per cycle, the reader's head write taken from
last_word, and a four-step window shifter. The profiles were 1,024
flip-flops read through three 16-way multiplexers (S2, S3 and the register
read-back). In distributed RAM each read port is its own RAM copy, 32
DPR16X4 cells in all, and the bits that mark a written field keep the reset
values. The pending-flush vector was indexed by every reader, once to set a
bit and once through a 128-way multiplexer to release the reader, about 940
LUT4 by a run without that logic. A single decoder now sets the vector, and
a reader is released by comparing its queue with the queue of each flush
that finishes. The reader's window view was an indexed part-select with a
4-bit offset, which maps as a 16-way multiplexer per bit. The offset never
exceeds 8, and the four-step shifter cut a reader alone from 1,486 to 1,323
LUT4.

The three rows from the two-stage fetch plan to the block RAM output
registers add the register stages of section 12.2. They cost 526 LUT4 and
1,330 flip-flops in the access variant and 615 LUT4 and 1,331 flip-flops in
the transit variant, mostly in the forward multiplexers and the extra state
words of the queue-state pipeline.

The chained dequeue of section 8 costs 130 to 160 LUT4 per reader, spread
over the chain and resume tests, the rebase of the byte counts, the
read-ahead in the fetch plan and the tail refresh. The one-hot select row
wins part of it back. The state pipeline's forward at S1a and the client
fields of the head and tail RAMs were priority chains of 2-to-1
multiplexers, although at most one of their selects can be true, and they
are now an OR of one-hot selects. The transit reader checks D1 and D2 in
different cycles and now uses one decoder for both, and the fetch gap and
the test for the end of the record come from one signed difference. Net of
the two rows, the unit grew by 494 LUT4 (access) and 163 LUT4 (transit).

The slot-ordered row replaces the request-and-grant arbiters of the head and
tail RAMs by the fixed frame of section 10, registers both block RAM outputs
before their decoders, turns on the RAMs' own write bypass, caps write
bursts at six words and adds the port epoch of section 9. It saves 299 LUT4
(access) and 224 LUT4 (transit), mostly the priority chains and the compare
that held a read behind a write, and adds 598 flip-flops in both variants
for the output registers, the bypass data and the longer read return. The
epoch's wider tag FIFO takes 4 more DPR16X4 cells. The counter RAM's output
register and its fourth forward stage add 301 flip-flops and 93 LUT4
(access) or 12 LUT4 (transit).

The registered engine row registers the engine's SRAM word return, its
commands to the unpackers, its read commands and state operations, and the
descriptor check, and adds the stage copies of section 8.1 and a third
window word per port. It was measured at 37bc8da, where the row before gives
14,334 and 14,460 LUT4, and adds 981 LUT4 (access) and 1,052 LUT4 (transit)
and 647 and 668 flip-flops. The third window word and the direct load of
each port's window take 72 two-way selects per port each, about 290 LUT4
each over the four ports by that count, which was not measured separately.

A hierarchy-preserving run of the access variant with the RTL of the
single-engine row (same commands as above, total 15,761 LUT4) gives the
engine's parts in the following table, each without the blocks below it.
It was not repeated for the later rows.

==========================================  =======
Block                                       LUT4
==========================================  =======
``qm_engine`` itself                        2,573
``qm_unpack``, each of four                 646
Descriptor decoder of the engine            113
Tag and operation queues of the engine      46
Engine with all its parts                   5,316
==========================================  =======

Before the single-engine row the four readers were the largest part, each
with its own sequencer, fetch planning, unpacking window, output register
and descriptor decoders. That row replaces them by the engine of section 8.
The sequencer, the fetch plan, the descriptor decoders, the request
registers and the page changes are built once, and each port keeps its
transmit buffer, window, shifter and output register. The engine takes a
step for a port once every four cycles, and a chained record needs three
to five steps, so it does not have to fold states to keep up.

The rows of the registered forwards and the narrow metadata FIFOs rework the
parts outside the engine for timing (section 6 and section 12.2). The
forward selects, the FIFO head registers and flags, the four parallel issue
compares and stage S2c cost 404 LUT4 (access), and narrowing the metadata
FIFOs to the fields that each reader takes and computing the error counters
without a mux in front of their adders won back 228. A hierarchy-preserving
run of the access variant with the RTL of the narrow FIFO row (same commands
as above, total 15,904 LUT4) gives the parts outside the engine in the
following table, each with its RAMs and SECDED.

==========================================  =======
Block                                       LUT4
==========================================  =======
``qm`` itself                               2,790
``qm_state`` with its RAM and profiles      3,010
``qm_shared_ram``, head                     1,092
``qm_shared_ram``, tail                     983
``qm_packer``                               1,095
``qm_link`` with its RAM                    596
Counter RAM                                 492
WRED profile RAM, read-back copy            156
FIFOs outside the engine                    324
Outside the engine, total                   10,538
==========================================  =======

The SECDED encoders and decoders outside the engine come to 2,047 LUT4 of
these, the state RAM's alone to 673. The unit's top level holds the
admission front end, the flush control with its 128 pending bits, the
counter update, the register read-back and table window, and the six
error counters.

12.2 Timing
-----------

Out-of-context place and route uses nextpnr-ecp5 with the static placer,
one thread per seed and ``core_clk`` constrained to 133.3 MHz (``make
ooc-qm``, one seed of one variant with ``make build/qm/qm_v0_s1.log``). The
unit does not meet timing on any seed. The results are given in the
following table.

==========================================================================  ==========  ==========  ==========  ==========
Revision                                                                    Access s1   Access s2   Transit s1  Transit s2
==========================================================================  ==========  ==========  ==========  ==========
First round, byte rings                                                     44.9 MHz    not run     41.8 MHz    not run
Window unpacking, interlock of four cycles                                  46.00 MHz   47.27 MHz   46.83 MHz   48.32 MHz
Tail prefetch, late RAM writes, fetch plan registers, single blocked queue  49.99 MHz   48.54 MHz   51.06 MHz   49.87 MHz
Registered WRED product, counter read stage, held request and port hold     52.76 MHz   51.26 MHz   51.26 MHz   52.53 MHz
Profiles in distributed RAM, flush requests, window shifter                 53.86 MHz   not run     52.95 MHz   not run
Binary-step shifters, head and tail RAMs without read bypass                49.32 MHz   49.59 MHz   50.82 MHz   48.89 MHz
Head word field zeroed as before                                            49.12 MHz   49.96 MHz   48.32 MHz   48.63 MHz
Fetch plan in two register stages                                           50.97 MHz   52.24 MHz   51.49 MHz   not run
State decode stage, S2 split, registered admission request                  58.36 MHz   60.19 MHz   61.11 MHz   59.64 MHz
Block RAM output registers, registered reader grants                        60.22 MHz   61.04 MHz   62.62 MHz   62.77 MHz
Chained dequeue, read-ahead, head taken from the window                     60.43 MHz   61.17 MHz   59.39 MHz   59.60 MHz
One-hot selects, registered reader request, scrub decision a cycle later    62.32 MHz   60.74 MHz   61.57 MHz   63.22 MHz
Head and tail RAM frame, registered RAM outputs, write bursts, port epoch   62.38 MHz   63.08 MHz   62.95 MHz   64.95 MHz
Counter RAM output register, fourth counter forward                         62.95 MHz   61.25 MHz   53.11 MHz   61.70 MHz
Single dequeue engine in place of the four readers                          58.32 MHz   62.52 MHz   63.47 MHz   62.88 MHz
Same engine at 37bc8da                                                      62.31 MHz   63.06 MHz   60.56 MHz   63.30 MHz
Registered forwards and FIFO heads, stage S2c, narrow metadata FIFOs        66.42 MHz   66.12 MHz   66.55 MHz   63.86 MHz
Registered engine inputs, outputs and stage copies                          69.77 MHz   67.69 MHz   67.72 MHz   69.37 MHz
Both of the rows above, merged at 17a8da4                                   71.15 MHz   70.83 MHz   73.42 MHz   81.94 MHz
Prefetch, staged read and later mends, at 4933aa2                           74.11 MHz   72.17 MHz   68.51 MHz   70.84 MHz
Head and SRAM word registers loaded a cycle ahead                           75.01 MHz   73.94 MHz   72.96 MHz   75.53 MHz
Unpack take flags and packer slot tables, at 620bcd4                        76.02 MHz   80.03 MHz   78.43 MHz   79.01 MHz
Packer tail load and rotation, counter and error clears                     80.18 MHz   79.63 MHz   78.60 MHz   84.89 MHz
One-hot E3 port, turn inputs formed in E2, alone on 620bcd4                 77.86 MHz   82.73 MHz   80.31 MHz   81.80 MHz
==========================================================================  ==========  ==========  ==========  ==========

The five rows after the merge at 17a8da4 were placed with the commands of
the ``make ooc-qm`` targets on the netlists of ``make synth-qm``
(Out-of-Context Unit Timing record, sections 25, 29 and 30, which also give
further seeds). The packer and one-hot rows were each placed alone on
620bcd4, and the source of 56e9ef4, which holds both, was not placed out of
context. In the runs of the packer row every worst path has 9.3 to 10.0 ns
of routing, and five of the eight start at the engine's E3 port register.
The one-hot row shortens the paths from that register on four of six runs.
Its worst paths, of 9 or 10 LUT levels, then lie in an unpacker, from the
state pipeline into the SRAM write data, in the link table, from the
one-hot port into the per-port return enables, from the admission side into
the engine and through the E1 credit compare.

The single-engine row comes from ``make build/engine2/qm/qm_v0_s1.log`` and
the same targets for the other seeds and variant (``BUILD=build/engine2``),
and the row merged at 17a8da4 from ``make ooc-qm`` on the merged tree. The
single engine leaves the unit where it was, between 58 and 64 MHz, and no
run comes near 133.33 MHz. Two runs end inside a port's unpacking (a
transmit buffer or window register, through the window shifter and the byte
count, to the window registers), with 4.90 and 5.30 ns of logic and 11.10
and 10.46 ns of routing. The other two end on an E1 register of the engine,
starting at ``ready`` (access s1, 4.01 ns of logic and 13.13 ns of routing)
or at E3's port register (transit s2, 3.71 ns and 12.20 ns), through the
step decision, a buffer write and the credit subtraction. The names inside
these paths are merged by synthesis, so the exact cells between the two ends
are not given here. The histograms of all four runs still hold hundreds of
endpoints below −5 ns across the unit, so no single step on the engine would
move the unit's figure much.

The registered engine row was placed at 37bc8da, where seed 1 gives 62.31
MHz (access) and 60.56 MHz (transit), with the same targets in
``BUILD=build/engine4`` and ``--sdf`` added. The worst path of each of its
runs lies in the state pipeline (three runs) or runs from the admission side
through the operation select of ``qm.sv`` into the engine's operation
register over the grant of the same cycle (access s2, 3.37 ns of logic and
11.40 ns of routing). The engine alone (``qm_engine`` as the top, seed 1)
reaches 78.00 MHz (access, 65.98 MHz at 37bc8da) and 82.62 MHz (transit), so
the engine still holds failing paths that the unit's figure hides. The steps
and their paths are recorded in the out-of-context record, section 11.

The worst path of each run of the rows from the two-stage fetch plan to the
counter RAM register is given in the following table. Logic includes the
clock-to-output of the source.

====================  ===========  ==========================================  =======  =======
Revision              Run          Worst path                                  Logic    Routing
====================  ===========  ==========================================  =======  =======
Two-stage plan        Access s1    S2 average update, st2 to below3            6.25 ns  13.34 ns
Two-stage plan        Access s2    S2 average update, st2 to below3            6.58 ns  12.51 ns
Two-stage plan        Transit s1   S2 average update, st2 to below3            6.73 ns  12.63 ns
S2 split              Access s1    State RAM output through its decoder        7.78 ns  9.38 ns
S2 split              Access s2    Link table output through its decoder       7.78 ns  8.86 ns
S2 split              Transit s1   Reader request through the interlock to     3.40 ns  13.00 ns
                                   the reader's own enables
S2 split              Transit s2   State RAM output through its decoder        7.37 ns  9.41 ns
RAM registers         Access s1    Packer tail request through the tail RAM    3.40 ns  13.25 ns
                                   arbiter to its write registers
RAM registers         Access s2    Reader request through the interlock to     3.49 ns  12.91 ns
                                   the state RAM read enable
RAM registers         Transit s1   Reader request through the interlock to     3.19 ns  12.79 ns
                                   the state RAM read enable
RAM registers         Transit s2   Reader request through the interlock to     3.19 ns  12.75 ns
                                   the state RAM read enable
Chained dequeue       Access s1    Head RAM output through its decoder to      7.33 ns  9.21 ns
                                   the scrub control
Chained dequeue       Access s2    Same as access s1                           7.35 ns  9.00 ns
Chained dequeue       Transit s1   Counter RAM output through its decoder to   7.75 ns  9.09 ns
                                   the counter forward
Chained dequeue       Transit s2   Reader request through the interlock to     3.58 ns  13.20 ns
                                   the state RAM read enable
One-hot selects       Access s1    Counter RAM output through its decoder to   7.75 ns  8.30 ns
                                   the counter forward
One-hot selects       Access s2    Same as access s1                           7.75 ns  8.71 ns
One-hot selects       Transit s1   Reader fetch plan, space limit through      6.08 ns  10.16 ns
                                   three carry chains
One-hot selects       Transit s2   Same as access s1                           7.54 ns  8.28 ns
Counter RAM register  Access s1    Reader 2 output byte count through the      6.07 ns  9.83 ns
                                   window retire and the word FIFO count to
                                   the fetch plan's space limit
Counter RAM register  Access s2    Same path, ending on the plan's space       6.01 ns  10.31 ns
                                   test
Counter RAM register  Transit s1   Same path from reader 2's output word       6.28 ns  12.52 ns
Counter RAM register  Transit s2   Same as transit s1                          6.22 ns  9.96 ns
====================  ===========  ==========================================  =======  =======

The fetch plan was split into a stage for the gap and the limits and one
for the burst, and the burst is taken from a thermometer of 16 comparisons
instead of a division by 9 and a chain of minimums. The state pipeline's S2
average update then became the worst path, which was split in two with the
distance above min_th carried alongside (section 6). The same step gave the
state RAM a decode stage of its own and registered the admission request,
the two paths that had been of similar length in earlier runs. The block
RAM clock-to-output of 5.05 ns then made the RAM outputs through their
decoders the worst paths, and registering them left control paths whose
delay is mostly routing.

In the block RAM register runs, the worst paths crossed the unit. A request
started in a reader or in the packer, passed an arbiter and ended on the
enables of a RAM's registers, with 12.7 to 13.3 ns of routing against 3.2 to
3.5 ns of logic.

The chained dequeue changed no logic on those paths, but its first runs
placed differently and the transit variant lost about 3 MHz, on the counter
RAM path and on the reader request path. In the next step the reader's
request leaves from a register, which takes the reader's state decode off
the interlock, and the head and tail RAMs decide a scrub write-back one
cycle after the read, which takes their outputs and decoders off the scrub
control. The counter RAM output through its decoder then limits three of
four runs, with 7.5 to 7.8 ns of logic of which 5.05 ns is the block RAM's
clock-to-output. It needs the output register that the state RAM and the
link table have, and one more forward stage in the counter update. That
change, a state RAM read that does not wait for the interlock and requests
to the head and tail RAM arbiters taken from registers are not made, and
the unit reaches about 61 % of its 100 MHz operating clock.

The head and tail RAM frame and counter RAM rows come from ``make
build/engine/qm/qm_v0_s1.log`` and the same targets for the other seed and
variant, with the RTL as it stood after each step. The first of them removes
the head and tail RAM arbiters from every path, the second gives the counter
RAM its output register and a fourth forward stage. Neither moves the unit
much, because the worst path of every run of both lies inside a reader, from
its output byte count through the window retire, the word FIFO count and the
buffer space into the registers of its fetch plan, five carry chains with
6.0 to 6.3 ns of logic and 9.8 to 12.5 ns of routing. The transit seed 1 run
of the counter RAM row placed that path worst, at 53.11 MHz. These are the
readers' unpacking and planning paths that the single dequeue engine
replaces, and no step on them was made, so in those runs the unit reaches 40
to 47 % of its 133.33 MHz target.

The rows of the same engine at 37bc8da and of the registered forwards come
from the ``make ooc-qm`` netlists and nextpnr command, with an SDF written
for the endpoint listing of the Out-of-Context Unit Timing record, section
12. The engine sets every figure of those runs. Outside the engine the
failing endpoints fell from 2,697 to 2,931 per run to 1,815 to 2,112, and
those below -4 ns from 845 to 1,025 to 96 to 188. The worst of them (-5.2 to
-6.8 ns) run through the packer's take and tail request into the data FIFO,
the tail RAM and the link table, and the state RAM decoder takes -2.8 to
-4.8 ns. No path outside the engine meets the 7.5 ns period yet.

12.3 Verification
-----------------

The rework of the parts outside the engine (section 6 and the rows of the
registered forwards and the narrow metadata FIFOs in sections 12.1 and 12.2)
was checked with the top-level testbench (``make test``, both variants) in a
work tree at 37bc8da holding only the queue manager's own files changed. 80
cases passed, access ``engine_down_twice`` missed as listed, in its third
trial instead of with 12 packets left, and transit ``engine_down_twice``
passed, which the list reports as an unexpected pass. Before stage S2c both
cases missed as listed. The full-rate lines at 48 and 49 bytes (access) and
48 bytes (transit) delivered every packet, 2.081 to 2.082 Mpps per port at
48 bytes access, 2.018 to 2.019 at 49 bytes and 2.127 to 2.128 Mpps at 48
bytes transit, with mean latencies of 4.02 to 4.26, 8.98 to 9.27 and 6.35 to
6.55 µs.

Each assertion of section 6 was seen to fail in the access testbench on a
copy of the RTL, not part of the repository, with one planted fault. The
faults and the first case that failed on each are given in the following
table.

==============================================================  ======================
Planted fault                                                   Failing case
==============================================================  ======================
FIFO head loaded from the word under the head                   ``b2b_queue``
FIFO flag of two or more words cleared by a push onto two       ``ipv4_mix``
Interlock without S1b                                           ``b2b_queue``
S1a select of S6 compared against S1a instead of S1d            ``ipv4_mix``
S1b write select compared against S1d instead of S1a            ``ipv4_mix``
S1a idle time taken against the stamp of S1b                    ``b2b_queue``
Time stamp register one cycle short                             ``ipv4_mix``
Decay flag of a dequeue from the old depth                      ``ipv4_mix``
LFSR look-ahead stepped from the state                          ``wred_after_drain``
Counter forward select of S2 without its index compare          ``ipv4_mix``
Link scrub compare of the packer's write inverted               ``ipv4_mix``
Packer room test at 8 bytes instead of 9                        ``ipv4_mix``
==============================================================  ======================

The S1b write select fault passed ``b2b_queue``, ``wred_after_drain``,
``wred_congestion`` and ``b2b_policer``, and the LFSR fault passed
``ipv4_mix`` and ``label_budget``, because those cases never place two
operations on one queue six or seven cycles apart, or make no WRED draw.

The dequeue engine was checked with the top-level testbench (``make test``,
both variants) on the work tree, with the sources of the other units as
they stood at the time. All 69 cases of the CI list passed, the ten
``engine_*`` cases written for the engine among them. The four readers gave
67 passes on the same list at the start of the work, and the two failures
were the ``engine_sram_stages_max`` cases, which passed while they were
still listed as known misses. Two faults of the engine's first version were
found by the list and fixed. A port planned the tail word from the previous
copy while its tail was being read again, and found a descriptor error that
flushed a good queue (``ipv4_mix`` and 33 other cases). A page was freed
before the dequeue done of its record, which the reference model rejected in
three transit cases.

The probes of ``head_after_read_ahead`` now watch the engine. The read grant
of port 0 is the engine's command grant with port 0 as its owner, a head
access of port 0 is a grant of the engine's head request register while it
holds port 0, and a head read of port 0 returns when the engine routes a
head entry to port 0. The case keeps its checks and passes with 47 (access)
and 51 (transit) valid head writes, every offset 0 to 8 read back.

The full-rate cases that concern the engine were run with a list of
200 µs runs (``run_us=200``), not the 1 ms runs of the committed full list,
on the engine and on a copy of the tree with the four readers. The
per-port rates are given in the following table.

=====================================  ====  ================  ================  ===========
Case                                   Port  Engine (Mpps)     Readers (Mpps)    Needed
=====================================  ====  ================  ================  ===========
``engine_rate_chain``, access          0     2.010             2.013             2.042
``engine_rate_chain``, transit         0     2.192, passes     passes            2.042
``engine_rate_26``, transit            0     2.828             2.991             3.769
``engine_rate_26``, transit            1     2.692             2.993             3.769
``engine_rate_26``, transit            2     2.688             2.990             3.769
``engine_rate_26``, transit            3     2.896             2.992             3.769
=====================================  ====  ================  ================  ===========

The access chain case and the 26-byte case fail with both. In the first,
port 0 takes about 50 cycles per chained 48-byte record, most of it the SRAM
round trip behind the write bursts of the other three ports, which the
chain bound of the specification's section 8.8 limits. In the second, the
engine's ports lose 3 to 10 % against the readers, because each step of a
port waits for its turn. The 1 ms runs, the other full-rate cases, the netlist smoke test
and the coverage run were not made with the engine.

The fixed frame of the head and tail RAMs, the write-burst cap, the error
counters cleared on read, the port epoch of section 9 and the counter RAM's
output register were checked with the top-level testbench (``make test``,
both variants) on a copy of the last commit with only the queue manager
files replaced, because other units were being changed in the working tree
at the time. All 53 cases of the CI list passed. A first frame that gave the
packer one tail read cycle in four failed the access ``label_budget`` case
at 1.54 Mpps per port against the 2.0 Mpps it requires. State counters in a
copy of the packer and the readers, not part of the repository, showed the
packer waiting 5.9 cycles per packet in its tail read state against 0.4
before, while the readers waited for data. The frame of section 10 gives the
packer every second read cycle and the case passes at 2.12 to 2.13 Mpps per
port, as before the change. The cap on write bursts then lowers it to 2.10
Mpps per port, because a record that fills six words waits one cycle for its
command.

The counter forward was checked in a copy of the unit, not part of the
repository, that adds an update of one counter word at gaps of 1 to 6
cycles whenever the state pipeline gives none, and compares every word's
last written packet count with a count of its updates. Over the
``b2b_queue`` case it used the forwards from the four write stages 183,
183, 183 and 182 times with no mismatch, and a copy without the fourth
forward gave one mismatch.

No case of the list reads an error counter in the cycle of an error, meets
a client write and a read of one head or tail word in one cycle, or returns
read data for a port that has gone down and come up again, so these three
changes are not covered by a case.

Both steps of the chained dequeue were checked with the top-level
testbench (``make test``, both variants) on a copy of the tree with the
sources of the other units as they stood at the time, and all 49 cases of
the CI list passed after each step.

The full-rate cases (``make test-full`` with a list holding ``transit
full_rate size=48 run_us=1000 limit_us=3000`` and the same line for
access) were run with the previous queue manager and with this one, with
the same sources of the other units. Each port was sent 2,083 packets, and
the per-port results are given in the following table.

=======  ====  ========  =========  =====  =================  ================
Variant  Port  Reader    Delivered  Mpps   Latency mean (µs)  Latency max (µs)
=======  ====  ========  =========  =====  =================  ================
Transit  0     Previous  2,083      2.128  5.46               24.17
Transit  0     Chained   2,083      2.128  5.42               24.17
Transit  1     Previous  2,083      2.128  5.52               24.27
Transit  1     Chained   2,083      2.129  5.47               24.27
Transit  2     Previous  1,879      1.900  69.55              111.51
Transit  2     Chained   2,083      2.128  4.60               24.56
Transit  3     Previous  2,083      2.129  5.70               24.48
Transit  3     Chained   2,083      2.129  5.64               24.49
Access   0     Previous  2,083      2.082  3.74               4.33
Access   0     Chained   2,083      2.082  3.64               3.99
Access   1     Previous  2,083      2.082  3.47               3.90
Access   1     Chained   2,083      2.082  3.42               3.69
Access   2     Previous  2,083      2.082  3.56               3.94
Access   2     Chained   2,083      2.082  3.51               3.85
Access   3     Previous  2,083      2.082  3.67               3.95
Access   3     Chained   2,083      2.082  3.60               3.92
=======  ====  ========  =========  =====  =================  ================

The transit case failed with the previous reader, because port 2 stayed
backlogged and 204 admitted packets were still queued at the end. With the
chained reader it passes, and port 2 drains its early backlog faster than
the other ports. The access case passes with both.

The access lines of the full-rate list at 49 and 26 bytes were run in the
same way. At 49 bytes both readers deliver 2,041 of 2,041 packets per port
(2.038 to 2.040 Mpps). At 26 bytes the previous reader carried 2.215 to
2.228 Mpps per port and the chained one 3.337 to 3.338 Mpps, against
3.846 Mpps offered, and the case fails with both (1,311 to 1,327 and 49 to
50 packets per port not delivered). The second figure is close to the 3.433 Mpps
that a downlink can carry at this size, so the reader is no longer the
limit there.

The reader's loop was measured in the transit case with a copy of the
reader that prints its state changes, which is not part of the repository.
With the previous reader port 2 took 52.6 cycles per record over 1,878
records that never reached the tail word, the scheduler's own seven cycles
from the first word of a record to its next request included. With the
chained reader the three longest backlogged runs of port 2 (11 to 16
records) took 37.6 to 38.8 cycles per record, against the 48 that
2.083 Mpps needs. A chained record whose descriptor is already in the
window takes 23 to 38 cycles, a page change about 75. In the access case
no queue stays backlogged for more than six records.

The head write was cross-checked by another copy of the reader, also
outside the repository, which tags every word of its buffer and window with
the SRAM address it was read from and compares each head entry with the tag
and offset of the oldest window word. Over the 47 top-level cases of the CI
list it checked 1,475 head writes, 162 of them with a read-ahead word in the
window, with no mismatch. On a copy that wrote the head word index as the
last word read less one, it failed in all four cases run. The CI cases
themselves passed on that faulty copy, because none of them reads such a
head entry back after the port has served another queue. No case of the
list covers that sequence.

The checks below belong to the previous revision and were not repeated.

Each of the three timing steps of the previous revision was checked with the
top-level testbench (``make test``, both variants), with the sources of the
other units as they stood at the time of each run. After the second and
the third step all 49 cases of the CI list passed. After the first step
46 passed, and the three others failed only because three cases listed as
known misses of the downlink (``reset_tx`` and ``downlink_retrain_holdoff``)
passed. The two access cases gave the same result with the previous queue
manager, and the transit case was not rerun with it. No case forces two
readers to ask for a flush in the same cycle or a head or tail read to be
held behind a write. Whether the traffic of the case list reached those
paths, and whether it placed two operations on one queue at each distance
from four to nine cycles, which selects each forward source of section 6,
was not checked.

The access full-rate case (``make test-full TB_VARIANTS=access`` with a
list holding ``access full_rate size=48 run_us=1000 limit_us=3000``, so
48-byte packets at 8.33 Mpps over four ports for 1 ms) was run on that
revision and on the one before it, with the same sources of the other
units. The per-port results are
given in the following table.

====  ===============  =========  =====  =================  ================
Port  Queue manager    Delivered  Mpps   Latency mean (µs)  Latency max (µs)
====  ===============  =========  =====  =================  ================
0     Registered RAMs  2,083      2.082  3.74               4.33
0     Earlier          2,083      2.082  3.64               3.92
1     Registered RAMs  2,083      2.082  3.47               3.90
1     Earlier          2,083      2.082  3.37               3.77
2     Registered RAMs  2,083      2.082  3.56               3.94
2     Earlier          2,083      2.082  3.47               3.86
3     Registered RAMs  2,083      2.082  3.67               3.95
3     Earlier          2,083      2.082  3.58               3.92
====  ===============  =========  =====  =================  ================

Each port was sent 2,083 packets and delivered all of them with both queue
managers, so the longer pipelines cost no throughput at this rate. The mean
latency rose by 0.09 to 0.10 µs, about ten ``core_clk`` cycles, and the
maximum by 0.03 to 0.41 µs. The transit variant and the other sizes of the
full-rate list were not run.

Two properties of the new logic were checked by a script, not part of the
repository. The thermometer burst equals the minimum of the word count
ceil(gap / 9), clamped to 16, and the limit, for every 12-bit gap and every
limit up to 16. The distance carried through S2b equals
avg[31:8] - min_th of the specification in 25 bits, over 200,000 random
and boundary values of the average, depth, weight and min_th. The script
reported mismatches on copies with a step of 10 bytes in the thermometer
and with an offset in the distance.

An earlier SAT proof in Yosys (``sat -prove``), not part of the repository,
showed the four-step window shifter equal to the indexed part-select for
every offset up to 8, and the binary-step shifts of S2 equal to the plain
shifts for every input. The same proof failed on a copy with one shifter
step taken from the wrong slice.

The previous revisions were also checked with a scratch testbench, not part
of the repository, that drove ``qm`` and ``sram_ctrl`` with a pipelined ZBT
model in both variants. It was not rerun for the last two revisions. It checked:

* packet order and contents over 60 random packets on 44 queues
* 40 records of 900 to 1,600 bytes on one queue across pages, with the free
  count and the link table's free count restored
* a WRED sequence of 16 arrivals against a hand computation (three drops)
* a port going down during a 1,600-byte write, with other ports unaffected
* a single and a double bit error in stored descriptors
* the rates of section 5, with every packet delivered and checked
* a reset of the SRAM domain alone with packets queued and one being
  written (128 flushes, free count restored, traffic resumed)
* a reset of the SRAM domain alone while port 0 is inside a 1,600-byte
  packet, with one ``desc_err`` word closing it and the port forwarding
  again afterwards
* ``dq_valid`` never falling without a transfer on a port that is up
* the idle decay of an empty queue whose arrivals are dropped, read back
  through the QSTATE table after each arrival
* a reset of the SRAM domain alone for 270 SRAM cycles while every port
  reads and arrivals continue, with every later packet delivered intact
* a dequeue request held across a reset of the SRAM domain, answered with
  one ``desc_err`` word, with no further flush and every later arrival to
  that queue admitted and delivered
* the QCOUNT packet and byte counts of 40 counter words against the
  admissions seen
* a port that is up again 20 cycles after going down, with four arrivals
  for a queue flushed late in the sequence admitted and delivered

Scrub steps ran every 37 cycles throughout. Every check passed in both
variants. The check of the SRAM-reset abort, the check of the idle decay and
the check of the held request and the check of the early return were each
seen to fail on a copy of the RTL
with the change removed. The counter check passed on a copy without the
third forward stage, because one queue's admissions are at least four cycles
apart, so that stage is not exercised. The
host tables other than QSTATE and QLIMIT, scrub correction of an injected
error and a reset of the core domain alone were not simulated.

The overlap of section 8.3 and the scheduler's second decision were run with
the full-rate case ``engine_rate_spread`` (``run_us=500``, seed 1), in which
every uplink sends 48-byte packets at 800 Mb/s to the sixteen beams in turn,
so every record of a port comes from another queue than the one before. The
results per variant are given in the following table.

=======  ================  ===================  =======================  ================
Variant  Mpps per port     Backlog, start, end  Last out after last in   Latency max
=======  ================  ===================  =======================  ================
Access   2.078 to 2.083    10 to 11, 12 to 14   5.55 to 6.21 µs          7.49 to 9.82 µs
Transit  2.080 to 2.085    7 to 9, 8 to 9       3.85 to 4.19 µs          5.79 to 6.69 µs
=======  ================  ===================  =======================  ================

Each port carries the 2.083 Mpps offered with a backlog that does not grow.
The same case run on a4a57f5, whose engine read the head and tail entries and
the descriptor only after the record before had ended, carried 1.526 to
1.547 Mpps (access) and 1.697 to 1.711 Mpps (transit), and its backlog grew
to 273 to 284 and 193 to 201 packets.
