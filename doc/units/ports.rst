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

2 Uplink Receive Path
=====================

2.1 I/O Cells and Lane Alignment
--------------------------------

The forwarded clock passes through ``ECLKSYNCB`` and a divide-by-two
``CLKDIVF`` to give the port's ``rx_eclk`` and ``rx_sclk``. Each data pin
passes through a ``DELAYG`` in ``ECLK_ALIGNED`` mode, which centres the
edge-aligned data on ECLK, and an ``IDDRX2F`` that delivers bits Q0 (first on
the wire) to Q3 every SCLK cycle.

A lane searches the nine bit phases one at a time. A symbol other than
``K_TRAIN`` at the trial phase slips the phase by one bit, and no rotation of
``K_TRAIN`` equals ``K_TRAIN``, so the search reaches the right phase within
nine symbols. The lane locks when 32 consecutive symbols at that phase equal
``K_TRAIN``. After lock it delivers one symbol at that phase and counts code
errors over fixed windows of 256 symbols. Eight code errors in a window unlock
the lane. The symbol at the trial phase is registered before it is judged, so
a phase slip takes effect one clock late. No symbol is missed by this, because
two symbols of one lane are always at least two clocks apart and a slip moves
the next one a further bit away.

Each lane feeds an eight-symbol skew FIFO. When both lanes are locked, the
pairing logic drops symbols from each FIFO until both heads hold
``K_ALIGN`` and then pops them together. From then on it pops one symbol from
each lane as a pair. A ``K_ALIGN`` on only one lane restarts the pairing, and
a ``K_TRAIN`` on either lane after pairing unlocks both lanes, because it means
the far end has restarted training. A skew of up to eight symbols (72 bits)
between the lanes is absorbed.

2.2 Deframer
------------

Each symbol is classed (data, ``K_SOF``, ``K_EOF``, ``K_ABORT``, ``K_SYNC``,
``K_ALIGN``, ``K_TRAIN``) as it enters the skew FIFO, and the class bits travel
with it, so neither the pairing nor the deframer compares symbol values.
Pairs are split into one symbol per clock, lane 0 first, and decoded in order.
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
abandons the message and is decoded normally.

2.3 Frame Buffer
----------------

The buffer holds 512 words of 72 bits in two EBR, written in ``rx_sclk`` and
read in ``core_clk``. At ``K_SOF`` one word is reserved for the header. Data
words follow, and the header is written last, two clocks after the final data
word. A clock later the frame count is incremented in Gray code. The core side
sees only this count, so a frame is visible only when every word of it has
been written. A discarded frame returns its words by moving the write pointer
back to the commit point.

The core-side reader shows each new frame on ``obs_visible`` and
``obs_visible_len``, raises ``frm_avail`` in the same cycle and streams the
frame on ``frm_valid``, ``frm_ready`` and ``frm_word``, header word first. The
header gives the number of data words, so the reader needs no empty check.
The reader fetches the next header while the merge still reads the previous
frame, and ``frm_avail`` stays high until every shown header has been taken
(``frm_valid`` and ``frm_ready`` on a header word). It is low in the cycle
after the last shown header is taken.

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
pairing, because the far end sends ``K_ALIGN`` only after it has seen locked. One message takes 320 SCLK cycles (2.29 µs), so ``freed`` reaches
the far end every 4.57 µs. In that time the link delivers at most 570 bytes,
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
where a quantum below 2,048 acts as 2,048. The next decision waits until the
sop word of the previous packet has arrived, and then ``sent`` and the deficit
are charged with the output length (stored length plus 4 with a push). A
packet with ``desc_err`` is charged nothing, because its length cannot be
trusted.

The decision takes two clocks. The first stage reads one registered flag
per queue (E above zero, deficit above zero) and one per beam (credit
available), and registers the next beam and, for every beam, its class. The
second stage issues that choice only if no first-stage input changed in the
clock between, which makes it the choice that the flags of the second clock
give. An eligibility event changes an input only when its queue was empty.
Credit updates, charges and port state changes reach the flags a clock late
and hold the second stage for two clocks. The decrement of E and the deficit
refill are applied one clock after the decision, always before the next one.

The eligibility and flush events of the queue manager are registered once at
the unit boundary with their port already decoded and with a flag for an
eligibility and a flush of the same queue in the same clock, so E moves one
clock after the event, and ``obs_elig`` reports that clock. The E counts
(22 bits) are kept in distributed RAM beside a register flag per queue for E
above zero. An update takes two clocks. The
word is read and registered in the first, and stepped and written back in the
second. An update of the same queue in the next clock takes the stepped value
from the write stage instead of the RAM. An eligibility event sets its flag in
the first clock and has priority for the RAM. The decrement after a decision
waits for a clock without an eligibility event, or is merged into an
eligibility event of the same queue, and sets its flag from the write stage.
No decision is taken while a decrement waits or is in the write stage, nor in
the clock after its flag is set. A flush clears the flag and marks the RAM
word as zero, and it wins over an update of the same queue in the same
clock.

The deficits are kept in distributed RAM, one word per queue, because only the
port's own refill and charge touch them, one access per clock. A deficit set
to zero is marked in a flag register and the RAM word is ignored until it is
next written. The charge waits for a clock in which no refill is written.

Because at most 6,144 bytes are in flight when a beam is chosen and a packet
is at most 1,604 bytes long, a beam never holds more than 7,748 bytes of the
modulator's 8,192.

4.2 Rewrite
-----------

The rewrite stage takes the sop word with its metadata in the clock in which
it is presented, and streams the packet into the port's packet FIFO one word
per clock, summing the IPv4 header (IHL words) on the way. For an access push
the next hop's label is read through the shared ``nh_rd`` port at the same
time, and the four ports are granted round robin, one read per cycle. A
record follows the last word in a small record FIFO, so the framer finds
every packet whole. Only the record waits for the label, because the queue
manager's reader takes the port's next dequeue only after the last word of
the current packet has left it, and a stream held for the label read would
add the read latency to every packet. The frame is aborted when the header
sum is not 0xFFFF, the IHL is below 5, the next-hop read returned an
uncorrectable error or the record carries ``desc_err``.

A port that goes down stops its reader in mid-packet, so the rewrite gives
up the rest of that packet and writes no record. A start word inside a
packet is the reader's abort after an SRAM loss. It is written as the
packet's last word, and the record marks the frame as aborted, so the
framer drains the words behind a ``K_ABORT``.

The packet FIFO holds 512 words of 68 bits in two EBR, which covers the
largest packet of 201 words twice. The record FIFO holds 16 records of
41 bits in distributed RAM. Both are instances of the shared restartable
``async_fifo``. The rewrite stage sees each FIFO level through two
registers and writes only while the level two clocks earlier was below 509
words or 13 records, so the two writes that the lag allows still fit.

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
the queue level counts the staged symbol. The packet word, the label and the
last three CRC bytes are shift registers that move one byte out per symbol, so
the symbol choice selects among a few registered bytes. The take of the next
packet word enables the load of all 64 bits of the word register, so it is
kept apart from the symbol choice and formed from flags that are decided a
clock ahead: queue room (registered from the next level), a record with data
waiting, and the last byte of a word that does not end the packet.
After reset it sends ``K_TRAIN`` until the modulator reports locked, then
16 ``K_ALIGN`` pairs. Between frames it sends a ``K_ALIGN`` pair every
4,096 pairs, a ``K_SYNC`` for the next beam in rotation after 16 frames or
256 idle symbols, and ``K_IDLE`` otherwise.

A frame is ``K_SOF``, the four label bytes for a push (label, class as TC,
S = 1, TTL = 255), the packet bytes, the CRC-32 least significant byte first
and ``K_EOF``. No frame starts while the last STATUS accepted from the
modulator has ready = 0. The CRC register takes each byte one clock after it is sent,
so one clock without a symbol precedes the CRC bytes. A push frame carries
protocol MPLS. A frame that ends on lane 0
is followed by ``K_IDLE`` on lane 1. An aborted frame is sent as ``K_SOF``
and ``K_ABORT``, and its words are drained from the FIFO. The framer keeps
its own ``sent`` per beam for ``K_SYNC``, charged at ``K_SOF`` with the same
length as the core side.

The gearbox loads a symbol pair whenever fewer than 4 bits remain and hands
4 bits per lane per clock to an ``ODDRX2F``. It notes whether the pairs it has
sent leave a frame open. A port reset clears the pair queue, so when the queue
is empty while a frame is open the gearbox sends one (``K_ABORT``,
``K_IDLE``) pair before the first ``K_TRAIN`` pair, and no frame is cut by
training. The clock lane's ``ODDRX2F``
sends 1010, so the forwarded clock is edge aligned with the data.

4.4 Credit Receiver and Port State
----------------------------------

The credit line is sampled in ``tx_sclk`` through a two-flop synchronizer. A
mid-bit edge is taken when at least six samples have passed since the last
one, so the decoder falls into bit phase within a few bits and tolerates the
±1 % clock difference. A message is accepted when a 40-bit window holds the
sync byte and a correct CRC-8.

The port states are listed below.

==========  ================  ==================================================
State       ``tx_port_rst``   Leaves when
==========  ================  ==================================================
DOWN        asserted          the line has toggled for 64 clocks,
                              ``core_rst`` is released and the core side
                              reports the port down (to TRAINING)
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
the read side of its two FIFOs. The gearbox and output cells stay on
``tx_rst``, so the port keeps sending ``K_TRAIN`` and the other three ports
are not disturbed. ``port_down[p]`` follows the UP state in ``core_clk``.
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
Uplink counter snapshot request, ack    both         two-flop toggle handshake
Uplink counter snapshot, 7 × 32 bits    rx → core    held until the next request
Uplink ``hold``                         core → rx    ``sync_reset``, 3 flops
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

7 Registers
===========

The uplink port i answers at unit 0x0010 + i and the downlink port p at unit
0x0020 + p. ``reg_index[1:0]`` selects the port. Every read is acknowledged
in the next cycle, and an unknown offset reads 0xDEADBEEF.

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

The receive counters are copied into ``core_clk`` by a continuous handshake,
so a read returns a value at most about 100 ns old. While the port's clock is
stopped the last copy is returned.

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
frequency: ``core_clk`` at 133.3 MHz and every port SCLK at 186.7 MHz
(``make ports-ooc SEED=n``). An out-of-context run has no package pins, and
nextpnr places ``IDDRX2F`` and ``ODDRX2F`` only next to a pin. For these runs
the I/O cells are replaced by stand-ins that keep their SCLK registers, and
the forwarded clock pin is timed as the port SCLK. The I/O cells themselves
are timed only in the full-chip run.

The resources of each unit with the real I/O cells (``make ports-synth``) are
listed below. The distributed RAM cells (DPR16X4) occupy slice LUTs that the
LUT4 column does not include.

================  ======  ======  =====  =======  ===  ======
Unit              Budget  LUT4    CCU2C  DPR16X4  EBR  FF
================  ======  ======  =====  =======  ===  ======
uplink            6,000   5,415   976    104      8    5,590
downlink access   10,000  9,563   1,218  144      8    6,568
downlink transit  12,000  11,351  1,194  184      8    6,795
================  ======  ======  =====  =======  ===  ======

The LUT counts come from the one-phase-at-a-time lane search, the skew FIFOs
in distributed RAM, 16-bit error counters, and the eligible counts, deficits
and quantum registers of the downlink in distributed RAM.

The maximum frequencies on seeds 1 and 2 are listed below (``make -j3
ports-ooc SEED=1``, then ``SEED=2``). The uplink meets its ``core_clk``
target on both seeds. No port SCLK target is met, and the downlink misses
its ``core_clk`` target.

================  ======================  ======================
Unit              ``core_clk`` (133.3)    Port SCLK (186.7)
================  ======================  ======================
uplink            142.5 / 147.7 MHz       134.1 / 145.1 MHz
downlink access   123.4 / 114.7 MHz       128.6 / 116.9 MHz
downlink transit  107.5 / 113.0 MHz       129.5 / 99.7 MHz
================  ======================  ======================

The downlink figures before the word take and the event decode of sections
4.1 and 4.3 were reworked are compared below. Both columns use the same
sources otherwise. The transit unit had only its first seed run before the
change.

================  ==========  ==================  ==================
Unit              Clock       Before (s1 / s2)    After (s1 / s2)
================  ==========  ==================  ==================
downlink access   tx_sclk     104.7 / 104.6 MHz   128.6 / 116.9 MHz
downlink access   core_clk    120.6 / 122.0 MHz   123.4 / 114.7 MHz
downlink transit  tx_sclk     131.5 / not run     129.5 / 99.7 MHz
downlink transit  core_clk    114.7 / not run     107.5 / 113.0 MHz
================  ==========  ==================  ==================

Seed to seed the figures move by up to 30 %, so only the access
``tx_sclk`` gain is larger than the spread. The rework keeps the link format
and the frame and symbol counts. The access full-rate case at 48 bytes
(``access full_rate size=48 run_us=1000`` through ``make test-full``)
carries 2,083 of 2,083 packets on every port at 2.082 Mpps with it.

9.2 Open Timing Paths
---------------------

Every worst path has six to nine logic levels and more than half of its delay
in routing. The uplink SCLK figure is the lowest of the four ports.

The worst uplink SCLK paths run from the pairing state and the symbol class
registers through the deframer decode into the clock enables of the frame
registers (CRC, byte count, word) and the buffer write enable. Registering the
class bits already qualified by a valid symbol and a running writer was tried
and left the decode on the worst path (141.4 / 131.7 MHz), so it was not
kept. Closing SCLK needs the decode split from the frame registers by one
more stage.

The word take of the framer now has six logic levels instead of nine, but
its load enable drives the 64-bit word register and the prefetch ring, and
the routing of that enable takes 4 to 5.7 ns of the path. Closing
``tx_sclk`` needs the take itself registered a word ahead, so that the load
enable leaves a flop. In transit the next level of the pair queue is on the
worst path of seed 1.

On ``core_clk`` the worst downlink paths are the read of the eligible count
RAM at the event's queue, through the flush flag and the write-stage bypass
into the write stage (access, seed 2), the level of the packet FIFO through
its Gray decode into the registered level (access, seed 1) and the rewrite's
take into the packet FIFO write pointer (transit, seed 1). The first needs the
RAM read moved into the event register stage. The other two end inside the
shared restartable FIFO.
