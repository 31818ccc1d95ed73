.. ============================================================================
.. specification.rst — payload router specification
.. ============================================================================

==============================
Payload Router Specification
==============================

.. contents::
   :depth: 2

1 Design
========

The payload router forwards packets from four uplink ports to sixteen
downlink beams in a regenerative multibeam payload. One SystemVerilog source
builds two images for the LFE5U-85F-7BG554, selected by the top-level parameter
``VARIANT``. The access router (``VARIANT = 0``) looks up IPv4 and IPv6 routes,
pushes a mesh label and polices terminals. The transit router
(``VARIANT = 1``) swaps or pops labels and polices label paths. Both images
share one shell, which contains the link ports, the SRAM controller, the
register bus, clocking and resets, and is placed in fixed regions of one
floorplan.

Each uplink port receives CRC-32 framed packets from one demodulator board.
The four ports are merged round-robin, a whole packet at a time, into one
64-bit stream at 100 MHz. The stream is parsed as IPv4, IPv6 or MPLS, looked
up, policed, rewritten and offered to a queue. Admitted packets are stored in
two external 36-Mbit ZBT SRAMs that act as one 72-bit memory. Each downlink
port serves the four beams of one modulator board, and within a beam the
strict class is served ahead of the weighted classes.

1.1 Variants
------------

The two variants differ in the items listed in the following table.

=========================  ===============================  ================================
Item                       Access (``VARIANT = 0``)         Transit (``VARIANT = 1``)
=========================  ===============================  ================================
Classes per beam           4 (class 0 strict, 1 to 3 DRR)   8 (class 0 strict, 1 to 7 DRR)
Queues                     64                               128
Queue index                {beam[3:0], 0, class[1:0]}       {beam[3:0], class[2:0]}
Policers                   4,096, index = next hop          2,048, index from label entry
IPv4 / IPv6 prefixes       8,192 / 2,048                    none, unlabeled IP is a miss
Label table                8,192 entries                    32,768 entries
Next hops                  4,096                            none
Mesh label push            at the downlink rewrite          none
Buffer descriptor          4 bytes                          2 bytes (MPLS) or 4 bytes
=========================  ===============================  ================================

Beam *b* (0 to 15) belongs to downlink port b[3:2] and is beam b[1:0] of that
port. Packets of 1 to 1,600 bytes are accepted from the uplinks. The access
push makes output packets of up to 1,604 bytes. Both variants index queues
with class[2:0], so the fifth access class planned after the first release
needs no new index.

1.2 Units
---------

The design is divided into the units below. Each unit's registers, latencies
and internal structure are given in its own chapter under ``doc/units/``.

====================================  =====  ================  ==============================
Unit                                  Count  Module            Clocks
====================================  =====  ================  ==============================
Uplink receiver, deframer, CRC        4      ``uplink``        ``rx_sclk[i]``, ``core_clk``
Ingress merge, parser, exceptions     1      ``ingress``       ``core_clk``
Lookup                                1      ``lookup``        ``core_clk``
Policers                              1      ``policer``       ``core_clk``
Queue manager, WRED, free list        1      ``qm``            ``core_clk``
SRAM controller                       1      ``sram_ctrl``     ``sram_clk``, ``core_clk``
Downlink scheduler, rewrite, framer   4      ``downlink``      ``core_clk``, ``tx_sclk``
Register bus, scrub, statistics       1      ``host``          ``core_clk``
====================================  =====  ================  ==============================

The hierarchy is ``router_top`` (pads, PLLs, resets) above ``router_core``,
which holds the instances ``u_uplink``, ``u_ingress``, ``u_lookup``,
``u_policer``, ``u_qm``, ``u_sram``, ``u_downlink`` and ``u_host``.

1.3 Unit Interfaces
-------------------

Inside ``core_clk`` every packet bus carries ``pkt_word_t`` = {sop, eop,
nbytes[2:0], data[63:0]}, with a valid and ready pair. A transfer happens on
valid and ready. Byte 0 of a word is in data[63:56], and nbytes gives the
valid bytes of the last word, 0 meaning 8. The interfaces between units are
listed in the following table, and their exact ports are those of the
module declarations in ``rtl/``.

==========================  ==============================================================
Interface                   Content
==========================  ==============================================================
Uplink FIFO word, 72 bits   Header word first, written last at commit: length[10:0],
                            proto[17:16], beam field[19:18], flags[71:64] = 0x80. Data
                            words: 8 bytes and flags {0, eop, 000, nbytes[2:0]}.
Uplink to ingress           Per port, committed frames only: a ``frm_shown`` pulse per frame
                            made visible, a ``frm_next`` pulse per grant, and the words of
                            that one frame on ``frm_valid`` and ``frm_word`` while
                            ``frm_ready`` is high, every word taken. Each signal can take
                            register stages (ingress unit document, section 3).
Ingress to lookup           One request per packet, at most one every 4 cycles,
                            {kind[1:0], key[127:0]}, kind 0 IPv4, 1 IPv6, 2 label. Answers
                            in order after the fixed latency LK_LATENCY (at most 57, built
                            as 57 access and 10 transit): {hit, ecc_err, action[1:0],
                            nh[11:0], beam[3:0], label[19:0], policer[11:0]}.
Ingress to policer          At most one request every 4 cycles, {index[11:0],
                            length[10:0] as received, time[31:0]}. Answers in order after
                            PL_LATENCY (at most 16, built as 16): {color[1:0], ecc_err}.
Ingress to queue manager    Packet words with ``enq_meta`` on the first word: queue[6:0],
                            color[1:0], length[10:0] as stored, nh[11:0], proto[1:0], push,
                            host, seq[31:0].
Queue manager to downlink   ``elig_valid``, ``elig_queue`` (one per cycle at most) and
                            ``flush_valid``, ``flush_queue``. Per port ``deq_valid``,
                            ``deq_ready``, ``deq_queue`` from the scheduler, and the packet
                            words back with ``deq_meta`` {queue, length, nh, proto, push,
                            desc_err} on the first word.
Downlink to lookup          NEXTHOP reads for the push, one per cycle, answered after
                            3 cycles with {label[19:0], error}.
Queue manager to SRAM       Ordered burst commands {write, addr[19:0], words_m1[5:0]},
                            each within one page, with write data and read data FIFOs
                            and ``sram_up`` while all three are usable from
                            ``core_clk``.
Register bus                ``reg_req`` for one cycle, ``reg_we``, ``reg_index[3:0]``,
                            ``reg_addr[15:0]``, ``reg_wdata[31:0]``. The unit answers with
                            ``reg_ack`` for one cycle within 16 cycles and ``reg_rdata``.
==========================  ==============================================================

A free-running 32-bit counter ``core_time`` in the shell counts ``core_clk``
cycles from ``core_rst`` and is the time base of the ingress, the policer, the
queue manager, the schedulers and every observation event. ``scrub_tick``
comes from the shell (section 11.2).

1.4 Reference Documents
-----------------------

The techniques below follow published designs of the same kind.

* "Research on a Special-Purpose High-Performance Packet Forwarding Engine and
  Its Key Technologies", master's thesis, Xidian University. Chapter 3 (system
  design) describes one processing channel for IPv4, IPv6 and MPLS headers,
  as in section 5. Chapter 4 describes TCAM-based route lookup for the three
  protocols, which section 6 replaces by a sorted interval table in block RAM.
  Chapter 5 describes QoS forwarding with a whole-packet round-robin merge of
  the input ports, classification and hierarchical output scheduling, as in
  sections 5.1, 5.4 and 10.
* "ATM line card, packet buffer controller and table-driven CRC-32 for a core
  router", master's thesis, National University of Defense Technology. Its
  chapter on the packet buffer controller describes queue chains in an
  external buffer, and its chapter on the table-driven CRC-32 describes the
  byte-wise CRC used by the framers.

2 Rates
=======

2.1 Uplink
----------

Each port carries two lanes at 560 Mb/s. Nine-bit symbols striped over the two
lanes give 2 × 560 / 9 = 124.4 M symbols/s, or 995.6 Mb/s of bytes. A frame of
*L* packet bytes takes *L* + 6 symbols (start, CRC, end), so a 48-byte packet
takes 54 symbols and a port carries 124.4 / 54 = 2.305 Mpps, or 885 Mb/s of
48-byte packets. The sent-count message of 4 symbols after every 16 frames
lowers this to 880.9 Mb/s, which is 10.1 % above the required 800 Mb/s.

An odd symbol count is padded to the next pair. With the padding and the
sent-count messages, a port carries 800 Mb/s of packets of every length from
30 bytes up. Shorter packets are carried at the full symbol rate, which is
less than 800 Mb/s of packet bytes.

2.2 Merge and Header Pipeline
-----------------------------

Four ports at 800 Mb/s give 3.2 Gb/s, or 8.33 Mpps of 48-byte packets. The
merged stream moves 64 bits per ``core_clk`` cycle, 6.4 Gb/s. A 48-byte packet
takes its header word and six data words, so 8.33 Mpps uses 58.3 % of the
stream. The header pipeline takes one packet every four cycles, 25 Mpps, which
is three times the load. Four ports at the full symbol rate deliver more than
25 Mpps only for packets of 12 bytes or less, which back up into the uplink
FIFOs and are held back by credit.

2.3 Downlink
------------

An access downlink sends a 48-byte packet as 52 bytes after the push, which
is a frame of 58 symbols. A port therefore sends 124.4 / 58 = 2.146 Mpps, or
2.136 Mpps after the sent-count messages, against the 2.083 Mpps that 800 Mb/s
of 48-byte packets make. The margin is 2.5 %. With padding, an access
downlink carries 800 Mb/s of input packets of every length from 46 bytes up.
A transit downlink does not grow the packet and has the uplink figures of
section 2.1. A downlink port receives traffic from all four uplinks, so the
queues of section 8 absorb any excess.

3 Links
=======

Uplinks and downlinks use the same link format. The demodulator is the
sender on an uplink and the router is the sender on a downlink.

3.1 Lanes and Symbols
---------------------

Each port has two data lanes at 560 Mb/s DDR and a forwarded 280 MHz clock.
On an uplink the demodulator sends the clock a quarter period after the data,
centred in each bit, and the router receives it with a centred-mode input
delay (DELAYG, ECLK_CENTERED). On a downlink the router sends data edge
aligned, and the modulator shifts the clock by a quarter period itself
(Router Pin and Bank Plan, section 5.2). The I/O cells (IDDRX2F, ODDRX2F) pass four bits per lane
per 140 MHz SCLK cycle, Q0 or D0 first on the wire. A symbol is nine bits
{k, byte[7:0]}, k first, sent on one lane. Symbols go in pairs, even symbols on
lane 0 and odd symbols on lane 1, sent at the same time.

The control symbols (k = 1) are listed in the following table. Any other value
with k = 1 is a code error.

==========  =======================================  ====================================
Symbol      Value                                    Use
==========  =======================================  ====================================
K_IDLE      0x100                                    Fill between frames
K_SOF       0x140 | {beam[1:0], proto[1:0]}          Start of frame, uplinks send beam 0
K_EOF       0x160                                    End of frame, after the CRC
K_ABORT     0x170                                    Abandons the frame in progress
K_SYNC      0x180 | beam[1:0]                        Starts a sent-count message
K_ALIGN     0x1C0                                    Lane pairing marker, both lanes
K_TRAIN     0x1F0                                    Training pattern
==========  =======================================  ====================================

Protocol codes are 0 for IPv4, 1 for IPv6, 2 for MPLS and 3 reserved. A frame
with code 3 is passed on by the receiver and punted by the ingress as
MALFORMED.

3.2 Training and Alignment
--------------------------

After a reset or a clock return the sender transmits (K_TRAIN, K_TRAIN) pairs.
A sender whose lanes may restart at a new bit phase, as the router's after a
``tx_sclk`` reset, first transmits 32 pairs of 0x1FF. Every bit phase of 0x1FF
reads as a code error, so a receiver still locked to the old phase drops back
to training, where it would otherwise read K_TRAIN at four of the nine phases
as data symbols and stay locked.
Each receiver lane searches the nine bit offsets and locks when 32 consecutive
symbols equal K_TRAIN. The receiver then reports ``locked`` on its credit line.
The sender answers with at least 16 (K_ALIGN, K_ALIGN) pairs, and the receiver
pairs its two lane FIFOs on K_ALIGN. The port is up when both lanes are locked
and paired. Outside frames the sender repeats one (K_ALIGN, K_ALIGN) pair every
4,096 symbol pairs.

The receiver drops back to training on 8 code errors in 256 symbols, or on a
K_TRAIN after pairing, and discards a frame in progress. K_TRAIN while locked
but not yet paired is expected and keeps the receiver locked.

3.3 Frames
----------

A frame is K_SOF(beam, proto), the packet bytes as data symbols, the CRC-32 in
four data symbols and K_EOF. A frame with an odd symbol count is followed by
K_IDLE in the same pair. A frame or a sent-count message can start in either
lane position.

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the byte 0x40 | beam << 2 | proto
followed by the packet bytes. It is sent least significant byte first.

The receiver discards a frame on a CRC error, a code error, K_ABORT, K_SOF
inside a frame, any control symbol inside a frame other than K_EOF (K_IDLE
included), a length of 0 or above 1,600 bytes, or FIFO overflow. A discarded
frame never becomes visible to the core.

3.4 Credit and Sent-Count Repair
--------------------------------

Credit is counted with 16-bit cumulative counts that wrap. The sender keeps
``sent`` and the receiver returns ``freed``, so a lost credit message delays
credit and never creates it. The units and limits of the two directions are
given in the following table.

================  ===================================  ==================================
Item              Uplink                               Downlink, per beam
================  ===================================  ==================================
Credit unit       One 8-byte FIFO word                 One byte
Charge of *L*     1 + ceil(*L* / 8) words              Output length in bytes
Receiver buffer   512 words (4.5 KB, 2 EBR)            8,192 bytes in the modulator
Sending rule      (sent − freed) mod 2^16 + c ≤ 512    avail[b] ≥ 2,048 (section 10)
================  ===================================  ==================================

For the downlink, avail[b] = 8,192 − ((sent[b] − freed[b]) mod 2^16).
Because no output packet is longer than 1,604 bytes, a beam is never charged
past its buffer.

A frame can be lost or damaged after the sender has charged it. The receiver
cannot know the charge of a damaged frame, so it frees only the words of
frames that it commits and that then leave its FIFO, and frees nothing for a
discarded frame. The credit that a discarded frame leaves behind is restored by
the sent-count message. Between frames the sender transmits K_SYNC(beam),
count[15:8], count[7:0] and a CRC-8 (polynomial 0x07, initial value 0, over the
low byte of K_SYNC and the two count bytes, MSB first). The count is the
sender's ``sent`` for that beam and covers every frame sent before the
message. On a good message the receiver sets ``freed := count − occupancy``,
where occupancy is what it holds of committed frames for that beam, after
discarding a frame that the message cut. A message with a bad CRC-8 is
ignored. The sender transmits a sent-count message at least once every 256
symbol pairs while idle and after at most 16 frames, rotating through the
beams on a downlink.

Whenever the receiver restarts its credit (after its reset, a loss of lock, or
K_TRAIN after pairing) it sets ``freed := −occupancy`` and not zero, because
committed frames may still wait in the FIFO for the core. The sender restarts
with ``sent := 0`` whenever it retrains. Section 14 gives the failing case for
a restart at zero.

3.5 Credit Line
---------------

Each port has one LVDS pair in the reverse direction. It carries a Manchester
code (IEEE 802.3 convention, 0 is high to low at mid-bit) at 17.5 Mb/s, which
is the port SCLK divided by 8. The far end oversamples it with its own 140 MHz
SCLK, eight samples per bit, and tolerates ±1 % rate difference. Messages of
40 bits are sent back to back, MSB first, as listed in the following table.

=========  ======  =========================================================
Field      Bits    Content
=========  ======  =========================================================
sync       8       0xB5
type       4       1 = CREDIT, 2 = STATUS
index      4       CREDIT: beam 0 to 3, STATUS: 0
value      16      CREDIT: cumulative freed, STATUS: [0] locked, [1] ready
crc8       8       Polynomial 0x07, initial 0, over type, index and value
=========  ======  =========================================================

The receiver slides a 40-bit window over the decoded bits and accepts a
message when the sync byte matches and the CRC-8 checks. The uplink receiver
sends STATUS and CREDIT alternately. The modulator sends STATUS and then
CREDIT for beams 0 to 3, five messages in rotation. ``locked`` means both lanes
have found their symbol boundaries, and ``ready`` means the lanes are paired
and the logic behind the port is out of reset. The sender starts no frame
while the last STATUS it accepted has ``ready`` = 0. After a retrain the
sender starts no frame before its first CREDIT. A line with no transition
for 64 samples (8 bit times) means the far end has lost its clock.

Every time the sender retrains it ignores the credit line for a hold-off of
four message times (160 bit times, 9.14 µs, 1,280 SCLK cycles) and then leaves
training on the first STATUS with ``locked`` = 1 and ``ready`` = 0. A message
that was in progress when the far receiver saw the new training ends within
0.26 µs (32 symbols) plus two message times, 4.83 µs, so the hold-off has a
margin of 1.9. Without it, a STATUS and a CREDIT from before the retrain are
taken as current (section 14.1).

3.6 Port Down and Rejoin
------------------------

A ``core_clk`` monitor counts toggles of each forwarded uplink clock through a
toggle synchronizer. No toggle for 256 core cycles takes the port down. The
port's ``rx_rst[i]`` is held and its uncommitted frame is discarded. The core
side delivers every frame that it has already shown to the merge
(``obs_visible``), because the merge may have granted it in the same cycle,
and discards the committed frames not yet shown. When toggles resume the
reset is held for 1,024 more core cycles, CLKDIVF is realigned and the port
trains. Credit restarts at minus the words still held, which covers a frame
that is still being read.

A downlink port goes down when its credit line falls silent, and also on a
STATUS with ``locked`` = 0 while it is up. It sends K_TRAIN while down and
comes up on a toggling credit line, a STATUS with ``locked`` = 1 and the first
CREDIT for each beam.

The rejoin after the clock returns is bounded in the following table. Figures
of the far end are marked as assumed, because the demodulator and modulator
follow this same specification.

=============================================  ================  =========================
Step                                           Uplink            Downlink
=============================================  ================  =========================
Reset hold after toggles resume                10.24 µs          not applicable
Lane lock, nine offsets of 32 symbols          4.7 µs            4.7 µs (assumed)
STATUS to the sender, two messages             4.6 µs            4.6 µs (assumed)
Sender hold-off (runs from its retrain)        9.1 µs (assumed)  9.1 µs
16 K_ALIGN pairs                               0.3 µs            0.3 µs
First CREDIT for every beam                    4.6 µs            11.4 µs (assumed)
Total                                          33.5 µs           30.1 µs
=============================================  ================  =========================

Both totals are below the 1 ms limit by a factor of about 30.

3.7 Credit Loop Size
--------------------

A freed count reaches the sender within one message period and one message
time. For an uplink this is 4.57 + 2.29 = 6.86 µs, in which a sender at the
full symbol rate can use 207 words with 1-byte frames or 110 words with 48-byte
frames. A frame starts only when its whole charge fits, so full rate needs
the loop plus one largest frame, 207 + 201 = 408 words, and the FIFO holds 512.
For a downlink beam a CREDIT comes every five messages, so the loop is
11.43 + 2.29 = 13.7 µs, or 1,706 bytes at the full symbol rate. The beam stops
at avail < 2,048, which leaves 6,144 bytes of window, 3.6 times the loop.

4 Clocks, Crossings and Resets
==============================

4.1 Clocks
----------

The design runs on the clocks listed in the following table.

==========================  ============  ==========================================
Clock                       Frequency     Source
==========================  ============  ==========================================
``core_clk``                100 MHz       PLL UR, 25 MHz reference, VCO 800 MHz / 8
``sram_clk``                133.33 MHz    PLL UR, VCO 800 MHz / 6
``sram_pin_clk``            133.33 MHz    PLL UR, VCO 800 MHz / 6, 3.28 ns after
                                          ``sram_clk``
``rx_eclk[i]``              280 MHz       Forwarded clock pin, centred on the data,
                                          ECLKSYNCB
``rx_sclk[i]``              140 MHz       CLKDIVF ÷ 2 of ``rx_eclk[i]``
``tx_eclk``                 280 MHz       PLL UL, 40 MHz reference, ECLKSYNCB per bank
``tx_sclk``                 140 MHz       PLL UL, phase aligned with ``tx_eclk``
Host SCK                    ≤ 12.5 MHz    Host, sampled in ``core_clk``, not a clock
==========================  ============  ==========================================

``core_clk`` and ``sram_clk`` come from one PLL but every path between them
crosses through a FIFO and is treated as asynchronous. ``sram_pin_clk`` clocks
only the DDR cells of the two SRAM clock pins and their reset synchronizers,
so that the SRAM edge falls 3.28 ns after the pad registers launch (SRAM
controller chapter, section 5.4). The ECLK to SCLK phase
of the downlink ODDRX2F cells is an assumed figure of the transmit timing
budget.

4.2 Clock Crossings
-------------------

Every crossing is listed in the following table. The bound is the largest
routed delay allowed from the source register to the first destination
register, and for a Gray pointer or a held bus also the largest skew between
its bits. It is one period of the destination clock for every crossing, which
is stricter than a held bus needs, except crossing 8. Its Gray counts can
step on consecutive ``rx_sclk`` edges, so it is held to one period of the
source clock.

===  ========================  ========================  ================================  =========
No.  From                      To                        Signal and synchronizer           Bound
===  ========================  ========================  ================================  =========
1    ``rx_sclk[i]``            ``core_clk``              Frame count, 10-bit Gray,         10.0 ns
                                                         two registers
3    ``rx_sclk[i]``            ``core_clk``              Frame words in EBR, read only     10.0 ns
                                                         after the count
4    ``core_clk``              ``rx_sclk[i]``            Reader freed pointer and frame    7.14 ns
                                                         count, Gray, two registers
5    ``rx_sclk[i]``            ``core_clk``              Writer ready, two registers       10.0 ns
                                                         and a 16-cycle settle
6    ``rx_sclk[i]``            ``core_clk``              Lane and pairing status,          10.0 ns
                                                         level, two registers
7    ``rx_sclk[i]``            ``core_clk``              Clock activity toggle, two        10.0 ns
                                                         registers
8    ``rx_sclk[i]``            ``core_clk``              Receive counter events, 3-bit     7.14 ns
                                                         Gray per counter, two registers
9    ``core_clk``              ``rx_sclk[i]``            Port hold (``rx_rst[i]``) and     7.14 ns
                                                         power-on clear, a
                                                         ``sync_reset`` each
10   ``core_clk``              I/O cells                 ECLKSYNCB stop, CLKDIVF reset,    none
                                                         static while the port is held
11   ``core_clk``              ``sram_clk``              Command and write-data FIFO       7.50 ns
                                                         write pointers, Gray
12   ``sram_clk``              ``core_clk``              Their read pointers, Gray         10.0 ns
13   ``sram_clk``              ``core_clk``              Read-data FIFO write pointer,     10.0 ns
                                                         Gray
14   ``core_clk``              ``sram_clk``              Read-data FIFO read pointer,      7.50 ns
                                                         Gray
15   ``core_clk``,             the other                 FIFO side ready flags,            7.50 ns,
     ``sram_clk``                                        ``sync_bit``                      10.0 ns
16   ``core_clk``              ``tx_sclk``               Packet and record FIFO write      7.14 ns
                                                         pointers, Gray, per port
17   ``tx_sclk``               ``core_clk``              Packet and record FIFO read       10.0 ns
                                                         pointers, Gray, per port
18   ``core_clk``,             the other                 Packet and record FIFO ready      7.14 ns,
     ``tx_sclk``                                         flags, ``sync_bit``               10.0 ns
19   ``tx_sclk``               ``core_clk``              Credit update toggle, beam and    10.0 ns
                                                         value held for a message
20   ``tx_sclk``               ``core_clk``              Port status, 5 bits, level,       10.0 ns
                                                         two registers
20a  ``core_clk``              ``tx_sclk``               Port down acknowledge per port,   7.14 ns
                                                         level, ``sync_bit``
21   Credit pad                ``tx_sclk``               Manchester line, two registers    7.14 ns
22   Host pads                 ``core_clk``              SCK, CS_N, MOSI, two registers    10.0 ns
23   ``reset_n``, CONTROL      every domain              Reset release, ``sync_reset``     period of
                                                         or ``sync_bit`` set to one
                                                                                           the domain
24   ``sram_clk``              ``sram_pin_clk``          SRAM clock pin reset release,     7.50 ns
                                                         ``sync_reset``
===  ========================  ========================  ================================  =========

Crossing 10 drives the clock cells only while the port is held in reset and
is not timed. Number 2 is not used. It was the uplink frame lengths, which
feed only an observation output and are removed by synthesis. An uplink
port only sends credit, so crossing 21 has no ``rx_sclk[i]`` end. The uplink
and downlink chapters describe crossings 1 to 10 and 16 to 21 in detail.

4.3 Pointers Across a One-Sided Reset
-------------------------------------

No reset that covers only one side of a crossing clears a FIFO pointer.
Pointers are cleared only by ``clear``, the power-on reset of both sides. The
side that keeps running discards what it holds for the other side. The side
that restarts copies the far side's synchronized pointer before its reset is
released, while a synchronized ready flag holds the far side still, and waits
15 cycles for the far pointer to settle. The shared ``async_fifo`` cell
implements this rule, and the uplink commit FIFO follows the same rule.

Every register takes ``clear`` released on its own clock. The ``core_clk``
side of a crossing takes ``clear`` itself. The far side takes it through a
synchronizer in its own domain (``u_clear_sync`` in each uplink port, each
downlink port and the SRAM controller), fed by a ``core_clk`` copy of
``clear`` that is kept apart for each unit. Assertion is asynchronous on
both sides, so both sides enter the clear together, but they leave it up to
one ``core_clk`` cycle and three far-side cycles apart, in either order.

This is safe because a pointer can move only after both ready flags have
been seen. While one side is still in the clear, its pointer, its ready flag
and its own synchronizers are held at zero. The side that has left the clear
therefore samples a constant zero pointer and a low ready flag. A writer leaving first sets its ready flag after its own
settle time but admits no word until the reader's flag has been seen for 15
cycles. A reader leaving first waits for the writer's flag before it copies,
and then copies a write pointer of zero. Either way both pointers are still
zero when the first word is admitted, and a late release only delays that
word. The uplink writer is also held by ``rx_rst[i]`` until the port has
trained, so it copies the reader's pointer of zero in the same way. The
``async_fifo`` unit testbench holds either side in the clear for up to 1 µs
after the other has left it and fails if the writer admits or the reader
offers a word in that time.

4.4 Domain Resets
-----------------

Each domain has its own reset, asserted asynchronously and released
synchronously. ``clear`` follows ``reset_n`` and the lock of the core PLL, and
``tx_rst`` also follows the lock of the transmit PLL. The host can reset
``core_clk``, ``sram_clk`` or ``tx_sclk`` alone for 64 ``core_clk`` cycles
through the shell's CONTROL register. The port hold of each uplink port and
``core_rst`` of each downlink port reach their ``sync_reset`` through a
``core_clk`` copy of their own, which is placed by the port and delays the
release by one ``core_clk`` cycle. What a reset of one domain alone does is
given in the following table.

=====================  ==============================================================
Reset                  Effect when asserted alone
=====================  ==============================================================
``clear``              Power-on reset of every domain, including CDC pointers.
``core_rst``           Merge, ingress, lookup and policer pipelines, queue manager
                       state, schedulers, host and ``core_time`` restart. Table RAM
                       contents are kept, except the queue limits, which return
                       to 0x10_0000. Every uplink and downlink port goes down
                       and rejoins as in section 3.6, so credit restarts at both
                       ends of every link and the framers' sent counts restart
                       with the schedulers' counts. Committed uplink frames are
                       discarded. The downlink packet FIFOs are discarded by their
                       ``tx_sclk`` side, and a frame in progress ends with K_ABORT.
                       The SRAM command FIFOs are discarded by the SRAM side. The
                       queue manager rewrites the link table (16,384 cycles) and
                       gives every queue one page before it admits again.
``sram_rst``           The SRAM controller drops its pending commands and reads.
                       The queue manager cancels outstanding reads, ends the
                       packets being sent to the downlinks with an abort, flushes
                       every queue and holds ``enq_ready`` low until the SRAM side
                       is back, the link table is rewritten and every flush has
                       taken effect.
``rx_rst[i]``          Uplink *i* alone retrains and discards its uncommitted frame
                       and the committed frames not yet shown to the merge.
                       Credit restarts at minus its occupancy. Other ports are not
                       disturbed.
``tx_rst``             All four framers and credit receivers restart. Every port
                       goes down and its queues are flushed. The PLL and the
                       ECLKSYNC cells keep running.
``tx_port_rst[p]``     Downlink *p* alone sends K_TRAIN, its credit state restarts
                       and the queue manager flushes its queues and drops new
                       arrivals for its beams (reason DOWN). The other three ports
                       carry on undisturbed.
=====================  ==============================================================

4.5 Transfers During Reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. The rules
are listed in the following table.

=============================  ==============================================================
Interface                      Rule
=============================  ==============================================================
Uplink data link               STATUS ``ready`` = 0 while ``rx_rst[i]`` or ``core_rst`` is
                               asserted or the FIFO far side is not ready. The sender starts
                               no frame. A frame that still arrives is discarded as overflow.
Uplink frame FIFO, core side   ``frm_valid`` = 0 until the read side has copied the write
                               pointer and the far side is ready.
Ingress to queue manager       ``enq_ready`` = 0 during ``sram_rst`` and its flushes.
Queue manager to SRAM          Command FIFO reports full while the SRAM side is down.
Downlink, core side            No dequeue for the beams of a port that is down.
Register bus                   Every unit acknowledges within 16 cycles in any reset state
                               of ``sram_clk``, ``rx_sclk`` or ``tx_sclk``, from core-side
                               copies of the other domain's registers.
Host SPI                       A frame that overlaps ``core_rst`` is ignored.
=============================  ==============================================================

5 Ingress
=========

5.1 Merge
---------

The merge grants the next port, round-robin from the last granted port plus
one, among ports whose committed frame was visible in an earlier cycle. The
last granted port is 3 after reset, so the first grant goes to the first
ready port from port 0. The merge takes the whole packet before it grants
again, grants at most once every 4 cycles, and holds back while 32 packets
are between grant and output or 6 between grant and lookup request. The
grant stamps the packet with a sequence number, counted from 0 after reset,
and with ``time`` = ``core_time`` at the grant.

5.2 Checks and Precedence
-------------------------

Each packet is checked in the order below, and the first check that applies
decides. Reason codes are those of section 12.4.

======  ========================================================================
Proto   Checks, in order
======  ========================================================================
IPv4    *L* < 20, version ≠ 4, IHL < 5, total length ≠ *L*, IHL · 4 > *L*,
        bad header checksum: MALFORMED. IHL > 5: OPTIONS. TTL ≤ 1: EXPIRED.
        Access: lookup miss or invalid next hop: ROUTE_MISS. Transit:
        ROUTE_MISS.
IPv6    *L* < 40, version ≠ 6, payload length + 40 ≠ *L*: MALFORMED. Next
        header 0: OPTIONS. Hop limit ≤ 1: EXPIRED. Lookup as IPv4.
MPLS    *L* < 4: MALFORMED. Label < 16: LABEL_RESERVED. Label ≥ table size:
        LABEL_RANGE. TTL ≤ 1: EXPIRED. Invalid entry, an access entry whose
        next hop is invalid, or a transit entry with action 2 or 3:
        LABEL_MISS. Pop with S = 0 and *L* < 8: MALFORMED.
Code 3  MALFORMED.
======  ========================================================================

A pop with S = 1 exposes the inner packet, which must be IPv4 or IPv6 by its
first nibble and passes that protocol's MALFORMED, OPTIONS and EXPIRED checks
on *L* − 4 bytes. An uncorrectable lookup error takes the place of the miss
check of its protocol, after EXPIRED, so a malformed or expired packet is
still punted when its lookup failed. It drops the packet with reason
TABLE_ERROR, counted and not punted. Punted packets are not policed. An
uncorrectable policer error is taken ahead of the colour and also gives
TABLE_ERROR, and a red packet is dropped with reason POLICED.

Every packet makes exactly one lookup request, including a packet already
marked by an earlier check, whose result is then ignored. A packet of
protocol code 3 sends kind 0 with a zero key. The policer request carries the
length as received, before a pop. A punted or dropped packet is reported with
queue 0, next hop 0, push 0, colour 0 (2 for POLICED), and the length and
protocol as received. A forwarded packet reports the length and protocol as
stored, which are those of the inner packet after a pop, and next hop 0 in
the transit router.

5.3 Rewrite
-----------

The rewrites that keep the packet size are applied to the stream before
buffering. The TTL or hop limit is decremented. The IPv4 checksum is patched
as in RFC 1624 equation 3, with m = {TTL, protocol} and m′ = {TTL − 1,
protocol}: sum = (~HC & 0xFFFF) + (~m & 0xFFFF) + m′, the carries are folded
twice and HC′ = ~sum & 0xFFFF. A swap replaces the label and decrements its
TTL, keeping TC and S. A pop with S = 0 gives the new top label the outer TTL
minus one. A pop with S = 1 decrements the inner TTL or hop limit, with the
IPv4 checksum patched.

In the access router an IP hit goes to queue {nh.beam, class} with push = 1
and policer = nh. A label swap takes its label and beam from the next hop with
push = 0, and a pop takes the beam from the next hop. In the transit router a
swap or pop takes beam, policer and out label from the label entry, and push
is 0.

5.4 Class
---------

The class of an IPv4 or IPv6 packet is DSCP_MAP[DSCP] (TOS or traffic class
bits [7:2]). The class of an MPLS packet is TC_MAP[TC] of the label as
received. The access router uses the map value modulo 4.

5.5 Punt FIFO and Host Injection
--------------------------------

Options, expired packets, misses, reserved labels and malformed packets are
punted to the host through a FIFO of 1,024 words of 32 bits that the host
reads over SPI. A punt record is a header word {reason[31:28], port[27:26],
proto[25:24], length[10:0]} followed by ceil(*L* / 4) words of the packet
bytes as received, big-endian, with the last word padded with zeros. The host
sees a record only after its last word is written.

Punts pass a token bucket *B*, counted in 1/65,536 packet and full after
reset. With T(t) = 1 in a cycle whose decision takes a token, it is
updated every cycle as

.. code-block:: text

   B(t + 1) = min(PUNT_BURST · 65,536, B(t) + PUNT_RATE) − T(t) · 65,536

A punt is accepted at its decision cycle *t* only when B(t) ≥ 65,536,
PUNT_BURST ≠ 0 and the FIFO has room for the whole record. Otherwise it is
dropped with reason PUNT_LIMIT. PUNT_RATE resets to 64 (packets per 2^16
cycles) and PUNT_BURST to 16.

The host can send a packet into any queue. It writes INJ_META0 {queue, proto,
push, length} and INJ_META1 {nh}, pushes the packet four bytes at a time into
INJ_DATA and writes INJ_GO. INJ_GO is refused when the length is 0 or above
1,600, or when fewer than ceil(length / 4) words were written since INJ_META0.
In the access router the queue index has bit 2 clear, and another index is
forbidden.
An injected packet carries ``host`` = 1, colour 0 and sequence number
0xFFFF_FFFF, goes to the queue manager at the next packet boundary, skips
WRED but still updates the average, and is subject to tail drop.

6 Lookup
========

6.1 Sorted Interval Table
-------------------------

The access router keeps each address family as a sorted table of interval
starts. Every prefix covers one address range, and the starts of all ranges
and the addresses just after their ends cut the address space into intervals
with one longest-prefix result each. Entry *e* holds {key[31:0], result[12:0]}
with result = {valid, nh[11:0]}. A lookup returns the result of the largest
*e* with key[e] ≤ address, or the DEFAULT result when there is none. An
unused entry repeats the key and result of the entry before it, so equal keys
always carry equal results. The table compiler spreads the unused entries
evenly through the table, which leaves a spare entry near any later insert.

The leaf array holds eight entries per word, {entry7, ..., entry0} with entry
= {result[12:0], key[31:0]}, 45 bits (141 bits for IPv6). A heap of separators
above it selects the leaf word with one read per level. The IPv4 table has
2,048 leaf words and 2,047 separators in 11 levels, and the IPv6 table has 512
leaf words and 511 separators in 9 levels. Separator *n* at depth *d* is the
key of entry 0 of leaf word m · 2^(11−d) + 2^(10−d), with m = n − 2^d. The walk
is n := 2n + (address ≥ sep[n]) eleven times, and the leaf word is n − 2,048.
In the leaf word the largest *i* with key ≤ address is taken. If there is
none, the result is DEFAULT for word 0 and the result of entry 0 otherwise,
which the update order of section 6.5 keeps correct.

6.2 Why the Size is Fixed by the Prefix Count
---------------------------------------------

Each prefix adds at most two interval starts, its first address and the
address after its last. 8,192 IPv4 prefixes therefore make at most 16,384
starts besides 0, and 2,048 IPv6 prefixes at most 4,096, whatever their
lengths and nesting. The table is sized to these counts and every legal table
fits.

A trie with one level per RAM bank fails this test, because the capacity of
each bank is fixed while a legal table can put its whole fan-out on any one
level. Two cases show it.

* Nested prefixes. Take the chain 1/1, 01/2, 001/3, up to 0^(k−1)1/k, and then
  4,096 prefixes of length k + 12 under 0^k. Every prefix of the chain holds a
  node on its own level, so path compression cannot lift the 4,096-way fan-out
  toward the root, and level k + 12 must hold 4,096 leaves and level k + 11
  2,048 nodes. Because k can be anything from 0 to 20, every bank from level
  12 to level 32 must hold 4,096 entries. The banks then need at least
  21 × 4,096 + 4,095 = 90,111 node slots, against the 16,383 that the largest
  binary trie of 8,192 prefixes needs. With the chain above about 8,192
  prefixes of length k + 13, every bank from level 13 to level 32 must hold
  about 8,192 slots, 163,840 in all. At 48 bits per slot with check bits that
  is 7.9 Mbit, or 427 EBR, more than the 208 of the device.
* 8,192 /32 routes that differ in their top 13 bits. A fixed-stride trie
  stores a separate path below bit 13 for every route and needs about 321 EBR.
  The interval table stores the 16,384 starts of these routes, exactly its
  capacity.

6.3 EBR Count
-------------

The EBR count follows from the table sizes and the SECDED check bits, as
given in the following table. Each separator is one SECDED word. A leaf word
is protected in check groups, two IPv4 entries (90 data bits) or one IPv6
entry (141 data bits) per group, so that each group is decoded beside the
blocks that hold it. The top separator levels are kept in flip-flops and LUT
RAM. The lookup unit chapter gives the block shapes.

================================  ======  ==========  ============  =====
Store                             Words   Data bits   Code bits     EBR
================================  ======  ==========  ============  =====
IPv4 separators, levels 4 to 10   2,032   32          39            5
IPv4 leaf                         4,096   180         196 (2 × 98)  49
IPv6 separators, levels 6 to 8    448     128         137           4
IPv6 leaf                         1,024   564         600           34
                                                      (4 × 150)
LABEL_A                           8,192   14          20            10
NEXTHOP (two ports)               4,096   25          31            8
Access total                                                        110
LABEL_B                           32,768  38          45            80
================================  ======  ==========  ============  =====

The IPv4 leaf store holds each leaf word as two rows of four entries, read
in consecutive cycles, and is 4,096 × 196 bits in 4,096 × 4 blocks,
ceil(196 / 4) = 49 EBR. LABEL_B is 45 bits wide, five 2,048 × 9 blocks across and sixteen
deep, 80 EBR. The EBR of every unit are given in the following table.

==========================  ======  ========
Unit                        Access  Transit
==========================  ======  ========
Uplink, four ports          8       8
Ingress                     5       5
Lookup                      110     80
Policer                     20      11
Queue manager               35      35
SRAM controller             4       4
Downlink, four ports        8       8
Total                       190     151
==========================  ======  ========

Both images fit the 208 EBR of the device. The requirements estimate 64 EBR
for the lookup and 144 for the access image, which the tables of the access
router exceed. The policer needs 20 and 11 blocks against the estimated 16
and 8, because 4,096 state words of 80 bits are 327,680 bits and one block
holds 18,432.

6.4 Labels and Next Hops
------------------------

The access label table LABEL_A has 8,192 entries of {action (0 SWAP, 1 POP),
valid, nh[11:0]}, indexed by the label. NEXTHOP has 4,096 entries of {valid,
beam[3:0], label[19:0]} and a second read port for the downlink push. The
transit table LABEL_B has 32,768 entries of {valid, action[1:0], beam[3:0],
policer[10:0], label[19:0]}, and an entry whose action is 2 or 3 is treated
as invalid. Labels 0 to 15 are reserved and never looked up.

The response fields for a hit are given in the following table. A miss, an
invalid next hop and an uncorrectable error in any word that the request read
give ``hit`` = 0, and ``ecc_err`` = 1 clears every other field.

==========  ==================  ==================  ==================  ==================
Field       IP route (access)   Label SWAP (A)      Label POP (A)       Label (transit)
==========  ==================  ==================  ==================  ==================
action      FWD_IP              SWAP                POP                 SWAP or POP
nh          route next hop      entry next hop      entry next hop      0
beam        next hop beam       next hop beam       next hop beam       entry beam
label       next hop label      next hop label      0                   entry label
policer     nh                  nh                  nh                  entry policer
==========  ==================  ==================  ==================  ==================

V4_DEFAULT and V6_DEFAULT are plain registers without check bits
(section 16).

6.5 Hitless Update
------------------

A host write changes one table word at once. Writes to the lookup tables are
spaced at least 64 core cycles apart (TBL_STATUS.busy stays set), and every
lookup reads each word at most once in its walk of at most 57 cycles, so a
lookup sees the tables either before or after any one write. Register
copies of separators, which the walk reads in place of the table word,
follow a write within seven cycles, and 7 + 57 stays within the spacing. The table
compiler orders its writes so that every intermediate image answers every
address with its old or its new route. An insert shifts entries toward the
tail one at a time, the moved entry first duplicating its neighbour so that
the table stays sorted. When the first key of a leaf word rises, its
separator is rewritten before the leaf word, and when it falls, after it.
Otherwise an address between the two keys would walk to a word that holds no
key at or below it. Results are rewritten in place.

7 Policer
=========

Each policer is a colour-blind two-rate three-colour marker (RFC 2698) with
two token buckets. The time base is a tick of 1,024 core cycles, now =
time[31:10] (22 bits). Tokens are counted in 1/64 byte. The profile table
POL_CFG holds 256 entries of {pbs[63:48], cbs[47:32], pir[31:16], cir[15:0]},
rates in 1/64 byte per tick and bursts in bytes. Profile 0 means not policed.
The state table POL_STATE holds, per policer, {profile[71:64], ts[63:44],
tp[43:22], tc[21:0]}.

For a packet of *L* bytes at time ``now`` the policer computes, with exact
integers and saturation:

.. code-block:: text

   if profile = 0: colour = GREEN, state unchanged
   dt   = min((now − ts) mod 2^20, 2^18 − 1)
   tc'  = min(tc + cir·dt, cbs·64)
   tp'  = min(tp + pir·dt, pbs·64)
   need = L·64
   if   tp' < need: colour = RED
   elif tc' < need: colour = YELLOW, tp' −= need
   else:            colour = GREEN,  tp' −= need, tc' −= need
   store {profile, ts = now mod 2^20, tp', tc'}

A red packet still stores the refilled buckets and the new time stamp. The
transit router takes the index modulo 2,048, ignoring bit 11. An
uncorrectable state word, or an uncorrectable profile word under a non-zero
profile, gives red with ``ecc_err`` set and leaves the state word unwritten,
and the ingress drops the packet as TABLE_ERROR.

A packet on the same index as the one before sees that packet's result through
forwarding. Host writes and scrub write-backs are operations of the policer
pipeline. The scrub re-stamps a word whose dt has reached 2^18 − 1 by applying
the refill with *L* = 0, so ts never aliases. The host must keep cbs·64 ≤
cir·(2^18 − 1) and pbs·64 ≤ pir·(2^18 − 1), which means every bucket refills
within 2.68 s. This is a configuration rule and is not enforced.

8 Packet Buffer
===============

8.1 Organization
----------------

The two SRAMs run in lockstep as 1,048,576 words of 72 bits, nine bytes per
word, byte 0 in bits [71:64]. The buffer is divided into 16,384 pages of 64
words. Each queue is a chain of pages, and records are packed byte by byte
along the chain, so no word is wasted between records. A record is a
descriptor followed by the packet. The queue manager keeps each queue's partly
filled tail word and partly read head word on chip, so every SRAM word is
written once and read once. The next-page pointers of all chains, the free
chain included, are kept in one link table of 16,384 entries of 14 bits plus
6 check bits (20 EBR).

8.2 Records and Descriptors
---------------------------

The descriptor tells the downlink what the record holds. Its formats are given
in the following table. Descriptors carry SECDED and are stored big-endian.

=====================  ======  =======================================================
Descriptor             Bytes   Content
=====================  ======  =======================================================
Access                 4       SECDED(26) over {proto[25:24], push[23], nh[22:11],
                               length[10:0]}
Transit, MPLS          2       SECDED(11) over d = length, d < 0x7F0
Transit, other         4       D1 = SECDED(11) over 0x7F0 | proto, then D2 =
                               SECDED(11) over length
=====================  ======  =======================================================

A dequeue never reads past the queue's on-chip byte count. An uncorrectable
descriptor gives ``desc_err`` to the downlink with no data words, flushes that
queue alone and is counted.

8.3 Command Order
-----------------

The queue manager sends burst commands, each within one page, through a single
ordered command FIFO into ``sram_clk``. Write data goes through a parallel
FIFO and read data returns through a third. A write burst is queued only when
all its data is in the write-data FIFO, and a packet becomes eligible for
dequeue only after its last write burst is queued. The single order then
guarantees that a packet is never read before its own words are written.

8.4 Admission
-------------

The queue manager decides admission when it takes the first word of a packet.
The first rule that applies decides, in the order below.

======  ==============================================  ==========
Order   Condition                                       Result
======  ==============================================  ==========
1       The queue's beam is on a down port              DROP_DOWN
2       free_pages < free_reserve + 5                   DROP_FREE
3       depth[q] + record bytes > limit[q]              DROP_LIMIT
4       WRED drops (not for host packets, section 9)    DROP_WRED
5       None of the above                               ADMIT
======  ==============================================  ==========

depth[q] counts the bytes of admitted records not yet dequeued, descriptors
included. Rule 1 also applies to a queue that is being flushed after a
descriptor error. An arrival for a port whose flushes have not all run waits
before the rules are applied (section 8.6). A dropped packet's words are still taken from the stream and
discarded.

free_pages is an account kept in the queue-state pipeline and does not depend
on how far the writes have got. Every queue index owns one page from reset,
so 16,256 pages are free after reset. Pages are allocated when the writer
fills word 63 of a page, even when the record ends there, so a record of *R*
bytes allocates exactly (tail_pos + *R*) div 576 pages, with tail_pos =
9 · word + fill of the queue's tail, and an admission subtracts that count.
Page frees and flushes add their pages back. The five pages of rule 2 exceed
the three new pages that the largest record (1,604 bytes) can need.

8.5 SRAM Load and Holding Time
------------------------------

A record of *L* bytes takes (*L* + *d*) / 9 words, with *d* the descriptor
size, and is written once and read once. At 800 Mb/s per port the SRAM load is
2 · (*L* + *d*) / 9 · 4 · 10^8 / (8 *L*) / 133.33 MHz, or 0.6667 · (*L* + *d*)
/ *L*. The load therefore falls with packet size, and its worst point is the
shortest packet that the links can still carry at 800 Mb/s (section 2.1),
26 bytes. The holding time is the usable buffer divided by 400 MB/s, scaled by
*L* / (*L* + *d*). The usable buffer leaves out two partly used pages for each
of the 128 queue indexes, 256 pages or 1.6 %, which gives 16,128 pages of
576 bytes, 9,289,728 bytes. The raw buffer would hold 23.6 ms.

The figures per variant are given in the following table. The transit figures
assume MPLS records (*d* = 2), because a pop to IP shortens the packet by the
4 bytes its descriptor adds.

=======================  ============  ============  ============  ============
Packet length            Access load   Access hold   Transit load  Transit hold
=======================  ============  ============  ============  ============
26 bytes (worst)         76.9 %        20.13 ms      71.8 %        21.57 ms
48 bytes                 72.2 %        21.44 ms      69.4 %        22.30 ms
1,500 bytes              66.8 %        23.16 ms      66.8 %        23.19 ms
=======================  ============  ============  ============  ============

ZBT SRAM needs no turnaround cycle, so the controller must sustain each load
in the table without one. At 48 bytes the transit buffer meets the 22 ms requirement and
the access buffer does not. The access buffer reaches 22 ms from 72-byte
packets and the transit buffer from 36-byte packets. The access shortfall is
an open target (section 16). Counting only the 64 queues of the access router
(128 pages) raises its 48-byte figure to 21.61 ms, still short.

The controller as built does not meet this requirement. It keeps one idle
cycle on each write-to-read turn, because the pads would have to release DQ
within 0.5 ns, between the hold time of the last write word and the SRAMs
turning their drivers on. The release itself can fall anywhere within
±0.5 ns of assumed spread between the I/O-cell delays, a range wider than
the window, so no clock edge or phase places it inside (SRAM controller
chapter, section 5.4). Every such turn ends a run of writes, and a record
is written in 1 + (*L* + *d*) / 576 bursts on average, so the access load
rises to 79.0 % at 48 bytes and 89.1 % at 26 bytes, and the transit MPLS
load to 76.2 % and 83.9 %. The Payload Router Known Issues list this with
its arithmetic.

The controller's pad slices add two ``sram_clk`` register stages each way
between its core part and every SRAM pin. They lengthen the round trip of a
read by six ``sram_clk`` cycles (45 ns) and leave the SRAM cycles that each
load takes unchanged.

8.6 Flush and SRAM-Domain Reset
-------------------------------

A downlink port that goes down has its queues flushed, and later arrivals for
its beams are dropped and counted (reason DOWN) until it is up again, so its
backlog cannot take buffer from the other ports. A flush is an operation of
the queue manager pipeline, taken one queue at a time. The queue is marked
down, so new arrivals for it drop as DOWN. The packets already admitted to it
are written to their end, a read under way on it stops (port down) or has
already ended (descriptor error), and only then is the flush operation
issued, the depth set to 0 and the chain spliced onto the free chain. A
dequeue request that meets a queue being flushed waits for the flush and is
answered with a ``desc_err`` word, because the queue is then empty.

A port can come up again before the flushes of its queues have all run.
From the cycle after a port goes down until its last flush has taken effect,
an arrival for that port waits at the head of the admission FIFO, and later
arrivals wait behind it. It is then decided by the rules of section 8.4, so
it drops as DOWN only if the port is still down, and it is never admitted
into a chain that is about to be freed. Its ``obs_enq`` comes later than it
would otherwise, never with a different result. A dequeue request that a
downlink still holds when the SRAM side comes back was decided before the
flush of its queue, and it is answered at once with a ``desc_err`` word and
no read. A request that a downlink offers while the flushes of its own down
still run is answered in the same way when it is taken.

On a reset of the SRAM domain alone the queue manager cancels outstanding
reads, aborts the packets it is sending to the downlinks, flushes every queue
and holds ``enq_ready`` low until the SRAM side is back and every flush has
taken effect. Without this rule the packets counted in the queues would be
read from words that were never written, and the downlink would send the
stale bytes with a good CRC.

The queue-state operations (admission, dequeue done, page-free accounting,
flush, limit writes, host reads and scrub) are serialized one per cycle in a
single pipeline. An operation on a queue enters at most every fifth cycle,
and the state written for it is forwarded to the next operation on the same
queue, so one queue takes the admission, dequeue done and share of page frees
of a 48-byte packet in 10.5 cycles against the 12 cycles of 8.33 Mpps. The
chain operations (page allocation, page free and the splice of a flushed
chain) are serialized one per cycle at the link table, which keeps the free
chain's head, the entry after it, its tail and its count in registers. A free
that finds one page on the free chain loads the freed page straight into the
register of the entry after the head, which is the link-table bypass of
section 14.2.

A flush sets t_empty[q] to the time of the flush. The queue keeps one page,
so a flush returns every other page of its chain at once. ``obs_flush``
reports it, and ``obs_page_free`` reports only the single pages that readers
free, with a count of 1.

8.7 Queue RAM Slots
-------------------

The per-queue RAMs (state, head, tail, counters and the link table) are
shared by enqueue, dequeue, flush, host and scrub in a fixed frame of four
``core_clk`` cycles instead of by request and grant, so no grant depends on
another client's request in the same cycle. The read and the write port of a
block RAM are scheduled apart. The frame is given in the following table.

===================  ============  ============  ============  ===============
RAM and port         Slot 0        Slot 1        Slot 2        Slot 3
===================  ============  ============  ============  ===============
State pipeline       Enqueue       Dequeue       Dequeue       Maintenance
Tail, read           Enqueue       Dequeue       Enqueue       Maintenance
Tail, write          Enqueue       Enqueue       Enqueue       Maintenance
Head, read / write   Dequeue       Dequeue       Dequeue       Maintenance
===================  ============  ============  ============  ===============

The maintenance slot goes in turn to the flush (every second time), the
host or the init, and the scrub. The init and the flush never run together,
because the flush runs only once the queues are ready. The counter RAM
follows the state pipeline's results and takes host and scrub accesses in the
maintenance slot.

A word that two clients read and later write is either forwarded to every
client while its write is in flight, or split by owner. The state word is
forwarded, because admission needs the exact depth that the reference model
sees. An operation reads the RAM at entry and takes, at its decode stage,
the newest of the write in the stage ahead, the two writes just made and the
RAM word. The block RAM returns the written word to a read in the cycle of
its late write. The tail word belongs to enqueue and the head word to
dequeue. Dequeue reads the tail without a forward, which is safe because the
tail only moves forward and a record becomes eligible only after its tail
write. A read in the cycle of another client's write to the same word returns
the word as it was one cycle earlier. A scrub write-back never writes a
stale copy. It is either handed to the owner's slot, where it is forwarded
like any other operation, or made in the maintenance slot only if no client
wrote the word since the scrub read it. Host writes are operations of the
owner's pipeline.

At 100 MHz each slot gives 25 M accesses per second. Four cycles is the
shortest frame that holds a slot each for enqueue and maintenance and two
for dequeue, whose records can need two state operations, and six is the
longest that keeps one admission slot above 15.4 M/s. The rates that the
frame gives against the 15.4 M records per second of four ports of 26-byte
transit packets (6.5 cycles per record) are given in the following table.

========================================  ===============  ==============  ========
Work per record                           Slots            Rate            Margin
========================================  ===============  ==============  ========
Admission (one state operation)           1 in 4           25.0 M/s        62 %
Tail read and write of enqueue            2 and 3 in 4     50.0 M/s        225 %
Dequeue done and page free (at most 2)    2 in 4           25.0 M/s        62 %
Tail read of dequeue (one per record)     1 in 4           25.0 M/s        62 %
Head read and write of dequeue            3 in 4 each      75.0 M/s        387 %
========================================  ===============  ==============  ========

A record of fewer than 576 bytes frees at most one page, so the dequeue row
assumes a page free with every record. Longer records free more pages but
come at a lower rate.

One dequeue engine serves the four downlink ports and keeps each port's
progress in registers indexed by port. It works on one port per cycle in a
fixed turn of four, so port *p* takes one step in each cycle 4\ *k* + *p* + 3,
and the records of the four ports overlap. Each port has 25 M steps per
second, and a chained record needs three to five (chain, dequeue done with
the body read, result, and a further read or the tail word), so the steps
alone allow at least 5 M records per second per port against the 3.85 M of
26-byte packets. A record's time is set by its
SRAM round trip (section 8.8) and by the wait of each step for its turn.
When the next record of a port comes from another queue, its head and tail
entries and its first SRAM word are read while the record before it drains,
so its descriptor is usually checked in the turn after the head write of the
record before it (Queue Manager chapter, section 8.3). The
engine's operations on one queue come from one port, at most one per turn
and two per record, and the state pipeline's interlock, which keeps two
operations on one queue five cycles apart, holds them in the engine's
request queue. The engine is served ahead of admission, and neither can hold
the other off for longer than a few cycles.

8.8 Read Credit and Chain Bound
-------------------------------

The engine issues an SRAM read only when it holds room for all of its words
both in the read-data FIFO and in the destination port's output buffer, and
counts both as credit. Each port's output buffer holds 16 SRAM words, and a
read is charged to the port from the cycle it enters the engine's command
register (or the one spare behind it) until each word leaves the engine's
word-return register for the buffer. At most 64 words are then owed,
against the 128 words of the read-data FIFO, which the queue manager empties
at one word per cycle and never holds back. The read-data FIFO therefore
cannot overflow, and a port that is full or stalled never holds words at the
head of the shared read path. Words that return for a port that has gone down
are discarded. The record's last bytes come from the on-chip tail word when
the head reaches it.

A record's length is known only from its descriptor, so the reads of one
queue form a chain, and one link of it (the round trip of a read plus the
longest wait behind queued writes) must fit the time that a port takes to
send its shortest record. The shortest is a 26-byte transit packet, a frame
of 32 symbols, or 257 ns at the symbol rate of section 2.1. The parts of the
round trip are given in the following table, with *P* the ``sram_clk``
cycles that the pad slices add to the round trip (six, section 8.5).

==============================================  ===========  =========
Step                                            Cycles       Time
==============================================  ===========  =========
Command register in the queue manager           1 core       10.0 ns
Command FIFO write, synchronizer, read          3 SRAM       22.5 ns
Issue to input register (SRAM controller)       4 SRAM       30.0 ns
Pad slices, both ways                           *P* SRAM     45.0 ns
Read-data FIFO write                            1 SRAM       7.5 ns
Read-data FIFO synchronizer and read            3 core       30.0 ns
Word-return register and window load            2 core       20.0 ns
Wait for the port's turn                        0 to 3 core  0 to 30 ns
Descriptor check and fetch plan (D0 to E3)      5 core       50.0 ns
Total                                                        215.0 to
                                                             245.0 ns
==============================================  ===========  =========

A read that finds a write burst of *B* words queued ahead waits *B* + 1
``sram_clk`` cycles, the last for the turnaround. With at most one write
burst ahead of any read, the link is 170 + 7.5 (*P* + *B* + 1) ns, or
200 + 7.5 (*P* + *B* + 1) ns when the descriptor just misses the port's
turn, and it must not exceed 257 ns. For *P* = 6 the first gives *B* ≤ 4,
and the second allows no write burst ahead of the read. The write burst
length is capped at 6 words, so the engine as built does not meet the
bound. The four per-port readers that the engine replaced had a core part
of 150 ns, and the cap met the bound for *P* = 6 with 9.5 ns to spare. Records of up to 54 bytes are written in one burst
already. A 1,500-byte record now takes up to 28 write bursts instead of 3 or
4, but every turnaround cycle also starts a read burst, and such a record is
read in at most 12 bursts, so its worst access load is at most 69.3 %
(Queue Manager chapter, section 5), below the 26-byte figure of section 8.5.
The cycle counts of the table are taken from the design, not measured, and
the bound holds only if the command path never holds more than one write
burst ahead of a read.

8.9 Model Results and Decisions
-------------------------------

Two Murphi models cover the engine, beside the page-chain model of section
14.2. ``model/murphi/engine_slots.m`` runs the slot frame cycle by cycle
with 2 queues, slots for enqueue, dequeue and maintenance, a pipeline of
four stages from RAM read to write, the state, head and tail words and a
buffer of 2 positions per queue. Records are 1 or 2 positions long on queue
0 and 1 position on queue 1. A scrub may find a correctable error in any
word of queue 0. It checks that every word written equals the word in
commit order, that no position is written while live or read before it is
written, that records leave in admission order, that queues drain, that
every write-back is made, and that nothing deadlocks.
``model/murphi/read_credit.m`` runs 2 ports that share a read-data FIFO of
2 words, with output buffers of 2 words, 2 words on the round trip and
bursts of 1 or 2 words. Port 0 can stop for good or go down. It checks that
the FIFO never overflows, that each port's words stay in order, that port 1
is always served again, and that nothing deadlocks. Neither model covers
the payload bytes, descriptors, WRED, page chains, the command FIFOs or the
real four-slot frame.

Each broken variant of the following table fails its model, and each of its
failing cases is a test that the testbench must hold.

===================  ===========================================================  ============
Switch               Failing case found                                           Result
===================  ===========================================================  ============
``NO_LAST_FORWARD``  Two admissions to one queue one frame (three cycles) apart.  Queue word
                     The second reads the depth before the first writes it, and   lost between
                     without the forward of the write made two cycles before      clients
                     its decode it writes 1 instead of 2.
``SCRUB_OWN_SLOT``   An admission, then a scrub read of the same state word two   Queue word
                     cycles later, before the admission writes. The scrub         lost between
                     writes its corrected copy back in its own slot after the     clients
                     admission's write, and the admission is lost.
``NO_PORT_CREDIT``   Port 0's buffer is full, and a read for it issued on FIFO    Deadlock
                     space alone returns into the FIFO. Port 0's modulator then
                     stops, its words stay at the FIFO head, and port 1 can
                     issue no read because the FIFO has no room.
``NO_DISCARD``       Port 0 goes down with two of its words in the FIFO. Its      Deadlock
                     buffer is in reset, so the words stay at the FIFO head
                     and port 1 can issue no read.
===================  ===========================================================  ============

The following choices were made while writing the models and are part of
this specification.

* A forward must cover every write from the stage ahead of the decode to
  the write that the RAM read at entry could miss, three writes for a read
  at entry and a write three stages later.
* The state word is forwarded, not split, because the admission rules need
  the depth that the reference model sees at the same event.
* The head word belongs to dequeue and the tail word to enqueue, and each is
  written only in its owner's slots or in the maintenance slot of a flush,
  which runs only when neither side holds the queue.
* A scrub never writes its copy back unconditionally in its own slot. The
  write-back goes to the owner's slot, or it is made in the maintenance
  slot only if no client wrote the word since the scrub read it. The head
  and tail RAMs use the second rule, which the model does not cover.
* Port credit counts the words in the port's buffer and the words owed to
  it, in flight or in the FIFO. Words for a port that is down are discarded
  at the FIFO head. A port's credit restarts only after every word owed to
  it has been discarded, a rule that the model does not reach because its
  port 0 never comes back up.

8.10 Implementation Status
--------------------------

The queue manager as built has the single dequeue engine of sections 8.7
and 8.8, with the read credit of section 8.8 and the discard of words for a
port that has gone down. Every block RAM output of the unit is registered
before its decoder, and the head and tail RAMs follow a fixed frame (Queue
Manager chapter, section 10). The state pipeline keeps its arbitration and
its interlock of five cycles between two operations on one queue, and the
engine's operations wait for it as section 8.7 describes. The engine
registers the SRAM word return and drives its read commands and state
operations from registers, each with one spare behind it (Queue Manager
chapter, section 8.1). The link table and the counter RAM keep their
arbitration. Write bursts are capped at 6 words.

The following are not met. The chain bound of section 8.8 is exceeded by 10.5
to 40.5 ns with *P* = 6 and a write burst of 6 words ahead of the read. The
full-rate case of four ports of 26-byte transit packets (``engine_rate_26``,
1 ms) carries 2.66 to 2.89 M packets per second per port against the 3.85 M
offered, and the four readers before the engine carried 2.99 M in a run of
200 µs. The unit does not reach 133.33 MHz (Queue Manager chapter, section 12).
The Payload Router Known Issues list these.

9 WRED
======

WRED keeps a per-queue average depth ``avg`` (32 bits, bytes in 24.8 fixed
point) and decides at every arrival, dropped arrivals and host packets
included:

.. code-block:: text

   if depth[q] = 0 and avg ≠ 0:
       idle = (time − t_empty[q]) mod 2^32
       avg  = avg >> min(idle >> idle_shift, 31)
   if depth[q] = 0:
       t_empty[q] = time
   avg = avg + ((depth[q] << 8) − avg) >>> w       # w = weight of the class, 1 to 15
   a   = avg >> 8
   if   a <  min_th: pass
   elif a >= max_th: drop
   else:
       p = min(0xFFFF, ((a − min_th) · slope) >> 8)
       draw r; drop if r < p

The shift >>> is arithmetic with the result rounded toward minus infinity.
t_empty[q] is the time of the dequeue-done event that made depth[q] zero, or
of the last arrival that found the queue empty, so an arrival that is dropped
at an empty queue restarts the idle time and the same idle period never decays
the average twice. ``time`` is ``core_time`` of the cycle in which the
operation's observation event is reported. ``idle_shift`` is a global register
(reset 10), and w is a register per class (reset 9). A profile per class *c*
and colour *k*, numbered p = 2c + k, gives min_th[23:0], max_th[23:0] (both
reset 0xFF_FFFF, so WRED never drops until it is set) and slope[15:0].
Updating the average on dropped arrivals and decaying it over idle time keep a
drained queue from dropping everything that follows (review finding 7).

The random number comes from a 32-bit Fibonacci LFSR with polynomial x^32 +
x^22 + x^2 + x + 1. One step computes b = s[31] ^ s[21] ^ s[1] ^ s[0] and
s = {s[30:0], b}. A draw is 16 steps, and r = s[15:0] after the sixteenth step.
A draw happens only when the decision reaches the probability branch, so a
drop by an earlier rule, a host packet or an average outside the thresholds
leaves the LFSR unchanged. The state is never zero. Its seed register resets
to 0xACE1_2345, and a write of 0 loads 0xACE1_2345.

10 Scheduling and Downlink Rewrite
==================================

Each downlink port keeps an eligible count E[q] per queue, which rises by one
on each eligibility event, falls by one on each of its own decisions and goes
to zero on a flush. A beam is eligible when its port is up, one of its queues
has E > 0 and avail[b] ≥ 2,048. Each decision is charged when the length of its
packet arrives with the start word. The port takes its next decision once the
queue manager has taken the previous request, so at most two decisions are
open, the older one waiting for its length. The round robin reaches the last
decided beam last, so an early decision picks another beam whenever one is
eligible, and then it reads nothing that the due charge changes. It picks the
beam whose charge is due only when its outcome is the same for every length
from 0 to 1,604 bytes (1,600 plus a pushed label), which holds when

- class 0 of that beam has E > 0, or the due charge is for class 0,
- the due class c has E = 0, so the decision zeroes D[b][c] and the due charge
  leaves it at zero,
- or D[b][c] is above 1,604 or at most 0,

and (sent − freed) mod 2^16 of the beam is at most 4,540, so that the beam
keeps avail[b] ≥ 2,048 after the charge. Otherwise the decision waits for the
charge. Every decision is therefore the one that the following code gives with
every earlier packet already charged:

.. code-block:: text

   b = first eligible beam after last_beam[p], cyclic;  last_beam[p] = b
   if E[{b,0}] > 0: class 0
   else:
       c = cur[b]
       if E[{b,c}] > 0 and D[b][c] > 0: class c
       else:
           if E[{b,c}] = 0: D[b][c] = 0
           c = next class after c, cyclic over 1..K−1, with E > 0
           D[b][c] += quantum[c];  cur[b] = c
   on length L (stored length + 4 if push):
       sent[b] += L;  if class ≠ 0: D[b][class] −= L

quantum[c] is a 16-bit register in bytes (reset 0), and values below 2,048
act as 2,048. D is 18 bits signed. At ``core_rst`` cur[b] = 1, D = 0 and
last_beam[p] = 3, and no other reset changes them. Note that the first
weighted decision of a beam after reset passes over class 1, whose deficit is
not yet positive, and serves the next class with E > 0.

A packet that arrives with ``desc_err`` is charged nothing, because its length
cannot be trusted. A frame aborted for a bad checksum or a next-hop error is
charged in full, and the sent-count message restores the credit at the
modulator. A port that goes down withdraws a dequeue request that it holds,
sets ``sent`` and ``freed`` of its beams to zero and takes no decision until
it is up again. Credit updates that arrive while it is down still update
``freed``.

The access rewrite inserts {label[19:0] from NEXTHOP[nh], TC = class, S = 1,
TTL = 255} before the packet, and the frame's protocol becomes MPLS. The IPv4
header checksum is checked on the way out. A bad checksum, an uncorrectable
descriptor or an uncorrectable next-hop read ends the frame with K_ABORT and is
counted. The framer computes the CRC-32 of section 3.3.

11 Protection
=============

11.1 SECDED Code
----------------

Every table, policer, queue-state, link-table and descriptor word held in
RAM carries a SECDED code, and a lookup leaf word carries one per check group
(section 6.3). Values held in flip-flops carry none (section 16). For *k* data bits there are *r* Hamming check bits with 2^r ≥
*k* + *r* + 1, plus an overall parity bit. In codeword positions 1 to *k* + *r*
check bit *j* sits at position 2^j and the data bits fill the other positions
in ascending order. c[j] is the XOR of the data bits whose position has bit
*j* set, and p is the XOR of all data and check bits. The stored word is {p,
c[r−1:0], d[k−1:0]}. On decoding, s is the recomputed check bits XOR the
stored ones and e is the XOR of all stored bits. The outcomes are listed in
the following table.

=====  ===========  ==================================================
e      s            Outcome
=====  ===========  ==================================================
0      0            Clean
1      0            Parity bit in error, corrected
1      2^j          Check bit *j* in error, corrected
1      other        Data bit at position s corrected, uncorrectable if
                    s > *k* + *r*
0      ≠ 0          Double error, uncorrectable
=====  ===========  ==================================================

Packet payload in the SRAM carries no check bits, because all 72 bits hold
packet data (section 16).

11.2 Scrub
----------

The shell sends ``scrub_tick``, one ``core_clk`` pulse every SCRUB_PERIOD
cycles (reset value 1,024, 10.24 µs). A write of SCRUB_PERIOD restarts the
count, and a value of 0 stops the tick. On each tick every RAM owner reads its
next word through its own pipeline, writes back corrected data on a single
error, and counts corrected and uncorrectable words in 16-bit saturating
counters per RAM, cleared when read. In the lookup and the policer the
counters hold the scrub's findings only, and the queue manager also counts the
descriptors that its readers decode. A sweep of a RAM of *N* words therefore
takes *N* × SCRUB_PERIOD × 10 ns. The sweep times at the reset value are given
in the following table.

======================  ========  ==============  =============================
RAM                     Words     Sweep time      Largest SCRUB_PERIOD for 1 s
======================  ========  ==============  =============================
LABEL_B (transit)       32,768    0.336 s         3,051
Link table              16,384    0.168 s         6,103
LABEL_A                 8,192     0.084 s         12,207
NEXTHOP, POL_STATE      4,096     0.042 s         24,414
IPv4 leaf, separators   2,048     0.021 s         48,828
======================  ========  ==============  =============================

Every protected on-chip word is visited at least once per second while
SCRUB_PERIOD is not 0 and at most 3,051 in the transit router and 6,103 in the
access router.
The reset value meets both with a margin of 2.98 on the transit router. The
scrub takes one RAM slot every 1,024 cycles, which does not affect the lookup
rate. Descriptors in the external SRAM are checked when they are read and are
not scrubbed (section 16).

12 Host Access
==============

12.1 Register Map
-----------------

Address bits [31:16] select the unit, as listed in the following table, and
bits [15:0] are the byte offset inside it. The registers of every unit, with
their offsets, reset values and access, are listed in the Payload Router
Interface.

===============  =====================================================================
addr[31:16]      Unit
===============  =====================================================================
0x0000           Shell: ID (0x5052_0001), VARIANT, CONTROL, IRQ_STATUS, IRQ_MASK,
                 SCRUB_PERIOD, port status, ``core_time``
0x0010 + i       Uplink *i*: status and counters
0x0020 + p       Downlink *p*: status, counters, quantum per class, credit state
0x0030           Ingress: DSCP_MAP, TC_MAP, punt FIFO, injection, counters
0x0040           Lookup: tables 0x01 to 0x31
0x0050           Policer: tables 0x41 and 0x42, counters
0x0060           Queue manager: limits, WRED profiles and weights, idle_shift,
                 free_reserve, LFSR seed, counters
0x0070           SRAM controller: status and counters
===============  =====================================================================

An unknown address reads 0xDEAD_BEEF and ignores a write, with the access
acknowledged. An access that no unit answers within 32 cycles returns
0xDEAD_BEEF.

12.2 SPI Frame
--------------

The host reaches the register bus through an SPI slave in mode 0, MSB first,
with SCK at most 12.5 MHz. The slave samples SCK, CS_N and MOSI in
``core_clk``. The frames are listed in the following table.

======  =====================================================================  ======
Frame   Content after CS_N falls                                               Bits
======  =====================================================================  ======
Write   0x02, address[31:0], data[31:0]                                        72
Read    0x0B, address[31:0], 8 dummy bits, data[31:0] on MISO                  80
======  =====================================================================  ======

MISO changes after falling SCK edges, and the first data bit is driven after
the falling edge that ends the last dummy bit. CS_N high ends a frame. A write
frame of any length other than 72 bits is ignored. A read is issued on the
register bus as soon as its 40th bit is in, so a read frame cut short after
that still has the side effects of the read (a clear-on-read counter is
cleared, a PUNT_DATA word is taken).

The eight dummy bits are sized to the slowest register read. The falling edge
that ends the last dummy bit comes 8.5 bit times after the rising edge that
samples the last address bit, 680 ns or 68 core cycles at 12.5 MHz. The read
takes at most 38 cycles (2 to see the edge, 1 to decode, 1 to issue, 32 until
the bus timeout answers and 2 to load the shift register), which leaves 30
cycles spare. MISO changes 10 to 20 ns after a falling SCK edge plus an
assumed 8 ns of pad and routing delay, so the host, which samples 40 ns after
that edge, has at least 12 ns of setup time. The shell chapter gives the
cycle-level timing.

12.3 Table Window
-----------------

Every unit that owns tables has the same window at the start of its address
range, as given in the following table. Counters kept in RAM (per queue) are
read through the same window with table numbers of their own.

=================  ============  ======================================================
Offset             Name          Function
=================  ============  ======================================================
0x0000             TBL_SEL       Table number
0x0004             TBL_INDEX     Entry index
0x0008             TBL_CMD       1 = write the entry from DATA, 2 = read it into DATA
0x000C             TBL_STATUS    [0] busy, [1] read uncorrectable, [2] read corrected
0x0100 + 4·k       TBL_DATA[k]   Entry bits [32k+31:32k], k = 0 to 35
0x0200 onward      \-            Unit registers
=================  ============  ======================================================

The table numbers are given in the following table. A command is ignored
while TBL_STATUS.busy is set, for an unknown table number and for an index
out of range, and TBL_SEL, TBL_INDEX and TBL_DATA ignore writes while busy is
set. The queue manager's tables 0x63 to 0x66 are read only.

========  ============  ===============  ===============  ===================================
TBL_SEL   Table         Unit             Entries          Data bits
========  ============  ===============  ===============  ===================================
0x01      V4_LEAF       Lookup           2,048            360
0x02      V4_NODE       Lookup           2,047            32
0x03      V4_DEFAULT    Lookup           1                13
0x11      V6_LEAF       Lookup           512              1,128
0x12      V6_NODE       Lookup           511              128
0x13      V6_DEFAULT    Lookup           1                13
0x21      LABEL_A       Lookup           8,192            14
0x22      NEXTHOP       Lookup           4,096            25
0x31      LABEL_B       Lookup           32,768           38
0x41      POL_CFG       Policer          256              64
0x42      POL_STATE     Policer          4,096 / 2,048    72
0x61      QCOUNT        Queue manager    1,024            64, packets and bytes as stored,
                                                          without the descriptor, per queue
                                                          and admission result
0x62      QLIMIT        Queue manager    128              24, reset 0x10_0000
0x63      QSTATE        Queue manager    128              depth, avg, t_empty, tail
0x64      LINK          Queue manager    16,384           14, next page
0x65      HEAD          Queue manager    128              98, raw head entry
0x66      TAIL          Queue manager    128              88, raw tail entry
========  ============  ===============  ===============  ===================================

12.4 Reason Codes
-----------------

The reason codes used in punt records, decisions and counters are listed in
the following table.

=====  ==================  =========================================
Code   Name                Cause
=====  ==================  =========================================
0      NONE                Forwarded
1      OPTIONS             IPv4 IHL > 5, IPv6 next header 0
2      EXPIRED             TTL or hop limit ≤ 1
3      ROUTE_MISS          No route or invalid next hop
4      LABEL_MISS          Invalid label entry
5      LABEL_RESERVED      Label < 16
6      LABEL_RANGE         Label ≥ table size
7      MALFORMED           Failed a format check
8      TABLE_ERROR         Uncorrectable table word, dropped
9      POLICED             Red, dropped
10     PUNT_LIMIT          Punt rate or FIFO limit, dropped
=====  ==================  =========================================

13 Statistics Counters
======================

The counters are grouped by unit as listed in the following table. Their
addresses are given in the Payload Router Interface. The SECDED counters are
16 bits, saturate and clear on read in every unit.

===================  ===========================================  ===============================
Unit                 Counts                                       Width and clearing
===================  ===========================================  ===============================
Uplink, each port    Frames committed, CRC errors, code errors,   32 bits, wrap, cleared only by
                     aborts, oversize frames, overflow discards,  ``clear``
                     sent-count repairs, clock losses
Ingress              Forwarded packets, packets per reason code   32 bits, wrap, not cleared on
                     1 to 10, injected packets                    read
Policer              Packets per colour, packets with             32 bits, saturate, clear on
                     ``ecc_err``                                  read
Queue manager        Packets and bytes per queue and admission    32 bits, wrap, written through
                     result, through the table window             the window
Downlink, each port  Packets sent without abort, aborts, port     32 bits, wrap
                     down events, CREDIT messages
SRAM controller      Write and read bursts, write and read        32 bits, wrap (restarts
                     words, SRAM-side restarts                    16 bits)
Every RAM owner      SECDED corrected and uncorrectable, per RAM  16 bits each, saturate, clear
                                                                  on read
===================  ===========================================  ===============================

14 Model Checking
=================

Four Murphi models are checked by ``make model`` with Rumur. Each is run as
written and must pass within 300 s, and each broken variant listed below must
fail on an error of its own, so the target also shows that the checks can
catch a fault. Broken variants run on one thread, so their first error is the
same on every run. The figures of the last run are kept in the run record for
Murphi.

The credit link and page-chain models are described below. The slot frame
and read credit models of the queue manager are described with their broken
variants in section 8.9.

14.1 Credit Link Model
----------------------

``model/murphi/credit_link.m`` models one sender and one receiver of the credit
protocol of section 3.4 with training (K_TRAIN, K_ALIGN), frames, sent-count
messages, STATUS and CREDIT on the credit line, and the core draining the
FIFO. Every message on either wire can be lost or damaged, and either side can
reset or lose lock at any time, as can the core side. A message that a state
does not expect is an error, in particular a frame that does not fit the FIFO
and a CREDIT that claims more than was sent. The invariants are that the FIFO never overflows and the sender never
believes it has more credit than the FIFO. Liveness is checked as full credit
returning from every reachable state once faults stop.

The model leaves out the beam dimension (one beam), the bit-level lane search,
and real time. It uses a FIFO of 3 units, charges of 1 and 2 units and counts
modulo 8, which keeps the same wrap arithmetic as the 16-bit counts. The
hold-off of section 3.5 is a timing rule, which the model states as a guard:
the hold-off ends only after the receiver has seen the new training and no
older message is still in flight.

The model fixed three rules. The broken variants show each failing case.

===================  ===========================================================  ============
Switch               Failing case found                                           Result
===================  ===========================================================  ============
``BROKEN_RESTART``   The sender resets just after a frame. The receiver commits   Credit beyond
                     the frame, sees the new training and restarts its freed      sent count
                     count at zero with the frame still in its FIFO. The frame
                     then leaves the FIFO, and the sender, restarted at zero,
                     receives credit for a frame it never sent.
``NO_HOLDOFF``       The sender resets while a frame is on the wire and takes a   Credit beyond
                     STATUS from before the reset as permission to run. The       sent count
                     old frame is accepted, and its freeing returns as credit
                     that the new count never spent.
``NO_KSYNC``         A damaged frame leaks its charge and nothing repairs it,     Liveness
                     so full credit never returns once faults stop.               violated
===================  ===========================================================  ============

14.2 Page-Chain Model
---------------------

``model/murphi/page_chain.m`` models the queue manager's page-chain pipeline
cycle by cycle with 2 queues, 4 pages of 2 words and records of 1 or 2 words,
so a record can span two pages. One writer (the ingress stream) admits records
and writes one-word bursts, asking for a page when its tail page is full. A
record admitted before its port went down is written to its end. One
reader per queue reads one-word bursts and asks to free its head page when the
page is spent. Ports go down and come up at any time. Page allocation, page
free and flush are operations of a two-stage pipeline, reading in R and
writing in W, one entering per cycle in any order. Queue state and the
free-chain registers are forwarded from W to R. The link table is an EBR,
read in R and written in W. The SRAM is a tag per word, undefined while its
page is free.

The checks are that every page is on exactly one chain (the free chain or a
queue) and each chain ends at its tail register, that no burst touches a page
its queue does not own, that every word read carries the tag of the record
expected next, and that the queues drain.

The model leaves out descriptors, depth and WRED, the command FIFOs (writes
and reads take effect at once, in order), bursts longer than a word, more
than one record in writing and one eligible per queue, and pipelines deeper
than two stages. A deeper pipeline must forward from every stage between its
read and its write. The queue manager splits the model's pipeline in two:
queue depth and page accounting in the queue-state pipeline, and the chains
in the link-table operations. The model's R and W stages stand for the
latter, which is where page ownership is decided.

The model fixed two rules, shown by its broken variants in the following
table.

===================  ===========================================================  ============
Switch               Failing case found                                           Result
===================  ===========================================================  ============
``NO_LINK_BYPASS``   The free chain holds one page. A page free enters the        Read of an
                     pipeline, and in the next cycle an allocation reads the      undefined
                     link of that last free page, which the free is writing in    link entry
                     W. Without the bypass it takes the stale link as the new
                     free head, and a page is lost or given out twice.
``FLUSH_NO_WAIT``    A flush enters while the writer is filling a page of the     Write to a page
                     queue. The page goes to the free chain and the writer,       its queue does
                     still holding its own copy of the tail, keeps writing into   not own
                     it.
===================  ===========================================================  ============

14.3 Decisions
--------------

The following choices were made while writing the models and are part of this
specification.

* A discarded frame frees nothing, and the sent-count message restores its
  credit (section 3.4). The receiver's own count of a damaged frame can exceed
  the sender's charge by one word, when an end symbol is corrupted into data
  and the next symbol ends the frame.
* Credit restarts at minus the occupancy, not at zero (section 3.4). An
  uplink that discards its committed frames on a restart still holds the
  frame being read by the merge, so its occupancy is not always zero.
* The sender holds off the credit line after every retrain and leaves training
  only on STATUS with ``locked`` = 1 and ``ready`` = 0 (section 3.5).
* In the model a queue emptied by a flush holds no page and its next record
  allocates one, while a queue drained by dequeues keeps its tail page. A
  design that gives a flushed queue a fresh page at once is the same for page
  ownership, provided that the allocation is serialized with the other chain
  operations. The queue manager does this.
* A reader frees its head page only when the page is spent and the next record
  is eligible, so the head page is never the tail page when it is freed.
* Pages are allocated when the writer reaches the end of its tail page. The
  admission reserve guarantees that the free chain is not empty then.
* A record admitted before its port went down is written to its end, pages
  included, and the flush waits for it. Admission has already charged its
  pages to the free-page account, so a write cut short would leave the
  account and the chain apart.
* The link-table read takes the data of a link-table write in the stage ahead
  when the entries match. The queue manager meets this by keeping the entry
  after the free chain's head in a register that a free loads directly when
  the chain holds one page (section 8.6).

15 Test Plan
============

The testbench cases below cover the review findings and the model
counterexamples. Their stimulus and checks are given in the testbench chapter,
and the cases run by CI are listed in ``tests/cases/ci.list``. The status of
each case is kept in the Payload Router Known Issues.

.. list-table:: Testbench cases from the review and the models
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Stimulus and check
     - Source
   * - ``label_budget``
     - Access, 120 48-byte packets per port, one downlink each. Every
       downlink carries at least 2.0 Mpps of 52-byte frames.
     - Review 1
   * - ``full_rate``, ``size=48``
     - Full-rate runs of both variants at 48 bytes for 1 ms. Throughput,
       drops and latency per port against sections 2 and 8.5.
     - Review 1
   * - ``full_rate``, ``size=26``
     - The same at 26 bytes, the worst size of section 8.5.
     - Review 1
   * - ``desc_upset_single``, ``desc_upset_double``
     - Flip one and two bits of a stored descriptor. One is corrected, two
       give ``desc_err``, a flush of that queue alone and a count.
     - Review 2
   * - ``uplink_clock_stop``
     - Stop one uplink clock mid-frame for 30 µs and restart it. No damaged
       packet is forwarded and the port rejoins within 1 ms.
     - Review 3
   * - ``reset_core``, ``reset_sram``, ``reset_tx``
     - Reset each domain alone in mid-traffic, then send traffic that must
       all pass. Outcomes as in section 4.4. A transfer in the first cycle
       after release is covered by ``reset_first_access``.
     - Review 3 and 14
   * - ``modulator_loss_long_write``
     - Drop a modulator clock while a 1,500-byte packet for it is being
       written. The flush waits, no page is lost and other ports continue.
     - Review 4, model ``FLUSH_NO_WAIT``
   * - ``modulator_silent``
     - Silence one credit line while the other three downlinks run. They
       carry on with no error, and the port forwards again after it returns.
     - Review 5
   * - ``read_before_write``
     - Empty queue, idle port with credit, one 1,500-byte packet. No word is
       read before it is written.
     - Review 6
   * - ``wred_congestion``, ``wred_after_drain``
     - Congest a queue past its WRED thresholds, drain it and send again.
       Drops match the model and none follows the drain.
     - Review 7
   * - ``strict_weighted``
     - Backlogged strict and weighted classes on one beam with four ports
       contending at the merge. Every choice matches the model.
     - Review 8
   * - ``spi_slowest``
     - Unknown addresses in and outside every unit at 12.5 MHz with setup
       and hold checked on MISO, a table window round trip and a short frame.
     - Review 9
   * - ``crc_cut``
     - Damaged and cut frames, aborts, code errors and lost sent-count
       messages on every port. No damaged frame is forwarded and every good
       one is.
     - Review 12 and 18, model ``NO_KSYNC``
   * - ``uplink_restart_backlog``
     - Hold the queue manager back so committed frames wait in an uplink FIFO,
       then force the receiver out of lock. No overflow discard follows and
       credit returns to 512 words.
     - Model ``BROKEN_RESTART``
   * - ``downlink_retrain_holdoff``
     - The modulator model drops lock for one STATUS while a frame is on the
       wire. The downlink ignores the credit line for the hold-off, and the
       beam buffer never overflows.
     - Model ``NO_HOLDOFF``
   * - ``qm_free_alloc_last_page``
     - Bring the free chain down to one page, then free a page and allocate
       in consecutive cycles. Page ownership is checked after the run.
     - Model ``NO_LINK_BYPASS``
   * - ``ipv4_mix``, ``ipv6_mix``, ``mpls_mix``
     - IPv4, IPv6 and MPLS through both variants, with and without push. The
       output protocol and push follow the descriptor.
     - Review 15
   * - ``head_after_read_ahead``
     - One downlink turns between two backlogged queues, so every record
       ends with a head write, at every head offset. Each head entry holds
       the SRAM word it names and every frame matches the model.
     - Reader read-ahead
   * - ``transit_d1_reserved``, ``transit_d1_reserved_count``
     - A stored transit D1 with reserved bits set and matching check bits.
       The record ends with ``desc_err`` and a flush, and DESC_ECC counts it.
     - Descriptor check

16 Open Targets, Conflicts and Listed Weaknesses
================================================

The items below are known and accepted for the first release. No target is
eased. The missed targets, failing tests and parts not yet built of the
current design are listed in the Payload Router Known Issues.

* The access buffer holds 21.44 ms of 48-byte traffic against the 22 ms of
  the requirements (section 8.5). It reaches 22 ms from 72-byte packets. This
  is an open target.
* At 26-byte packets both variants hold less than 22 ms (20.13 ms and
  21.57 ms). The requirement states its rates for 48-byte packets, so this is
  recorded and not a target.
* The requirements estimate 64 EBR for the lookup and 144 for the access
  image. The access tables need 110 EBR and the image 190 (section 6.3). The
  external figure, 208 EBR for the device, is kept, and both images fit it.
* The requirements estimate about 135 SRAM pins within 259 I/O. The two SRAMs
  use 2 × 61 = 122 pins, and the design uses 194 I/O in all (64 LVDS pins,
  122 SRAM pins, 4 SPI pins, ``irq_n``, ``reset_n`` and two reference clocks).
* The requirements place the SRAMs on the top and bottom edges. The bottom
  edge of the CABGA554 package has 14 user I/O, so SRAM B uses banks 3 and 4
  at the lower right corner, as recorded in the pin plan.
* Packet payload in the SRAM has no check bits. An upset corrupts one packet,
  which the downlink sends with a good CRC unless the IPv4 header checksum
  fails.
* Descriptors in the SRAM are checked when read but not scrubbed. A record
  whose beam gets no credit for more than a second can collect a double
  error, which flushes that queue.
* Values held in flip-flops carry no check bits: V4_DEFAULT and V6_DEFAULT,
  the DSCP and TC class maps, the WRED profiles and weights, the quanta and
  every unit register. An upset in one of them lasts until the host writes
  it again.
* The SRAM clock feedback inputs are placed but not used. Read data is
  captured by ``sram_clk`` at a fixed cycle, with 3.42 ns of setup and
  0.28 ns of hold margin on assumed board and SRAM figures (SRAM controller
  chapter, section 5).
