.. ============================================================================
.. ingress.rst — ingress unit datasheet
.. ============================================================================

Ingress Unit
============

1 Design
--------

The ingress unit takes committed frames from the four uplink receivers and
merges them round-robin, one whole packet at a time, onto one 64-bit stream in
``core_clk``. Packet bytes wait in the ingress data FIFO while the header is
parsed, looked up and policed. The decided packet is then rewritten on its way
out of the FIFO and sent to the queue manager, written into the punt FIFO for
the host, or discarded. The host can also inject a packet into any queue.

The unit is ``ingress #(VARIANT)`` in ``rtl/ingress/``. Decisions are made in
merge order, and packets of one port keep their order because a port is
granted one frame at a time.

2 Ports
-------

The ports are listed below. All of them are in ``core_clk``. The frame
ports of the uplinks are events and levels that can each take register
stages (section 3), and every other valid/ready pair transfers on
``valid && ready``.

=================  ====  ===========================  ==========================================
Port               Dir   Type                         Use
=================  ====  ===========================  ==========================================
core_clk           in    logic                        Core clock, 100 MHz
core_rst           in    logic                        Asynchronous assert, synchronous release
core_time          in    logic [31:0]                 Core cycle count, stamped at the grant
frm_shown          in    logic [3:0]                  One pulse per committed frame shown
frm_next           out   logic [3:0]                  One pulse per frame granted
frm_valid          in    logic [3:0]                  Frame word offered, always taken
frm_ready          out   logic [3:0]                  Port granted and room in the data FIFO
frm_word           in    rx_word_t [4]                Header word, then data words
lk_req_valid       out   logic                        Lookup request, at most one per 4 cycles
lk_req             out   lk_req_t                     Kind and key
lk_res_valid       in    logic                        Lookup result, fixed latency, in order
lk_res             in    lk_res_t                     Result
pol_req_valid      out   logic                        Policer request, at most one per 4 cycles
pol_req            out   pol_req_t                    Index, length, time
pol_res_valid      in    logic                        Colour, fixed latency, in order
pol_res            in    pol_res_t                    Colour and ECC flag
enq_valid          out   logic                        Enqueue word valid
enq_ready          in    logic                        Queue manager takes the word
enq_word           out   pkt_word_t                   Rewritten packet word
enq_meta           out   enq_meta_t                   Metadata, valid with the sop word
punt_pending       out   logic                        At least one whole punt record waiting
scrub_tick         in    logic                        Not used, the unit holds no SECDED RAM
reg_*              --    register bus slave           Unit 0x0030
=================  ====  ===========================  ==========================================

The observation signals below are plain signals in the module, read by the
testbench through the hierarchy. Each is valid in the cycle of the event.

==============  ==============  ============================================================
Signal          Type            Meaning
==============  ==============  ============================================================
obs_grant       logic           A frame of ``obs_grant_port`` was granted this cycle
obs_grant_port  logic [1:0]     Granted port
obs_grant_seq   logic [31:0]    Sequence number given to the packet, from 0 after reset
obs_decision    logic           A packet was decided this cycle
obs_dec         decision_t      The decision, in merge order
==============  ==============  ============================================================

3 Merge
-------

The merge counts per port the frames shown by ``frm_shown`` and not yet
granted. A port is eligible in cycle *t* when its count, registered in cycle
*t*-1, is not zero. The merge grants the first eligible port after the last
granted one, in cyclic order, when all of these hold:

* the previous frame has ended, or its last word is taken in this cycle,
* at least four cycles have passed since the previous grant,
* fewer than 32 packets are between grant and output,
* fewer than 6 packets are between grant and lookup request.

The packet takes ``seq`` from a counter and ``time = core_time`` of the grant
cycle. The header word carries the length and protocol and is not stored. The
data words go into the data FIFO, and the first eight (64 bytes) are also
kept for the parser. The IPv4 header sums, outer and behind one label, are
accumulated in four 16-bit lanes while the words arrive.

A grant sends one ``frm_next`` pulse to its port, which then offers the
words of one frame, header first, while ``frm_ready`` is high, and stops
after the word that carries the end flag. The merge takes every word offered
by the granted port (``frm_valid``), so no handshake has to complete within
one cycle. The frame signals between the uplink and the merge are listed
below with the effect of a register stage on each.

==============  =============================================  ==================================
Signal          Meaning                                        Register stage
==============  =============================================  ==================================
frm_shown       pulse per frame shown, counted by the merge    delays the eligibility only
frm_next        pulse per grant, the port starts one frame     delays the frame start only
frm_ready       level, the granted port may offer words        one more word in flight
frm_valid,      word offered and taken, end flag in the        delays the words only
frm_word        last word
==============  =============================================  ==================================

``frm_ready`` is low for every port but the granted one, and low while the
data FIFO holds more than 504 words. After it falls, three words can still
arrive with no register stage and one more for each stage on ``frm_ready`` or
``frm_valid``, so the margin of 8 words allows five stages in all. The
stages must take ``core_rst``, because a pulse that survives a reset would
count a frame that the port no longer shows.

4 Header Checks
---------------

The checks below are made in this order, and the first that applies sets the
reason. A length *L* is the frame length from the uplink header word.

=========  ======================================================  ===============
Protocol   Check                                                   Reason
=========  ======================================================  ===============
IPv4       L < 20, version not 4, IHL < 5, total length not L,      MALFORMED (7)
           IHL x 4 > L, header checksum bad
IPv4       IHL > 5                                                  OPTIONS (1)
IPv4       TTL <= 1                                                 EXPIRED (2)
IPv4       transit variant, or lookup miss                          ROUTE_MISS (3)
IPv6       L < 40, version not 6, payload length + 40 not L         MALFORMED (7)
IPv6       next header 0                                            OPTIONS (1)
IPv6       hop limit <= 1                                           EXPIRED (2)
IPv6       transit variant, or lookup miss                          ROUTE_MISS (3)
MPLS       L < 4                                                    MALFORMED (7)
MPLS       label < 16                                               LABEL_RESERVED (5)
MPLS       label >= 8,192 (access) or 32,768 (transit)              LABEL_RANGE (6)
MPLS       TTL <= 1                                                 EXPIRED (2)
MPLS       entry invalid                                            LABEL_MISS (4)
MPLS pop   S = 0 and L < 8                                          MALFORMED (7)
MPLS pop   S = 1, inner packet neither IPv4 nor IPv6 by its         MALFORMED (7)
           first nibble, or failing its MALFORMED check on L - 4
MPLS pop   S = 1, inner OPTIONS or EXPIRED as for IPv4 and IPv6     1 or 2
any        link protocol 3                                          MALFORMED (7)
any        uncorrectable lookup error, where the lookup is used     TABLE_ERROR (8)
any        policer colour red                                       POLICED (9)
any        uncorrectable policer error                              TABLE_ERROR (8)
punt       no token or no room in the punt FIFO                     PUNT_LIMIT (10)
=========  ======================================================  ===============

The header checksum is good when the ones-complement sum of all 16-bit words
of the IHL x 4 header bytes, checksum included, folds to 0xFFFF. A lookup
error replaces the lookup check of its protocol, after EXPIRED, so an expired
or malformed packet is punted even when its lookup failed. The policer error
is taken ahead of the colour.

The class is DSCP_MAP[DSCP] for IPv4 (TOS bits 7:2) and IPv6 (traffic class
bits 7:2), and TC_MAP[TC] of the received label for MPLS, popped or not. The
access variant uses the map value modulo 4.

5 Lookup and Policer Requests
-----------------------------

Every packet makes exactly one lookup request, including packets already
marked by a header check, whose result is then ignored. IPv4 sends kind 0 and
the destination in ``key[31:0]``, IPv6 kind 1 and the destination, MPLS
kind 2 and the label in ``key[19:0]``. Protocol 3 sends kind 0 with a zero
key. Requests leave at most one every four cycles, and parsed headers wait in
an 8-entry queue for their slot.

Only packets that would be forwarded are policed. The request carries the
lookup's ``policer`` field, the length as received and the grant time. Results
of both units are matched to packets by order, so the unit needs neither
latency, and lookups up to 57 cycles and policers up to 16 cycles run at the
full rate.

6 Decision
----------

The lookup result is turned into a candidate verdict and registered before
the candidate waits for its colour. The colour and class of a packet are
applied one cycle after both the candidate and its colour are present, and
the packet is decided in the next cycle. A punt is admitted in the decision
cycle against the token bucket and the punt FIFO space of that cycle
(section 9). Reasons 1 to 7 punt the packet, reasons 8 to 10 drop it.
Section 13 gives the cycle from which a register write or a punt read is
seen.

The fields of ``obs_dec`` and ``enq_meta`` are set as below.

=======  ==============================================  ============================
Field    Forwarded                                       Punted or dropped
=======  ==============================================  ============================
action   0                                               1 punt, 2 drop
reason   0                                               as in section 4
queue    {beam, class}                                   0
color    policer colour, 0 or 1                          2 for POLICED, else 0
nh       lookup ``nh`` (access), 0 (transit)             0
proto    protocol stored (inner one after a pop)         link protocol
push     1 for access IP, else 0                         0
length   bytes stored (L - 4 after a pop)                L
seq      merge sequence number                           merge sequence number
=======  ==============================================  ============================

7 Stream Rewrite
----------------

A forwarded packet is rewritten in the first two words as it leaves the data
FIFO. A pop removes the first four bytes and shifts the rest of the packet by
four bytes. The rewrites are listed below, with byte offsets of the packet as
received.

=================  ========================================================
Case               Bytes written
=================  ========================================================
IPv4               8 := TTL - 1, 10 and 11 := patched checksum
IPv6               7 := hop limit - 1
MPLS swap          0 to 3 := {out label, TC, S, TTL - 1}
MPLS pop, S = 0    7 := outer TTL - 1, then pop
MPLS pop, IPv4     12 := TTL - 1, 14 and 15 := patched checksum, then pop
MPLS pop, IPv6     11 := hop limit - 1, then pop
=================  ========================================================

The checksum is patched by RFC 1624 equation 3 with m = {TTL, protocol}.
Because m' = m - 0x0100, the sum reduces to ~HC + 0xFEFF, which needs a single
fold. A forwarded packet always has TTL >= 2, where the two forms agree.

8 Enqueue Stream
----------------

The enqueue stream carries one packet at a time in ``pkt_word_t`` words. The
metadata is loaded with every word, so it never changes under a word held by
a low ``enq_ready``. Injected packets carry ``host = 1``, colour 0 and
``seq = 0xFFFF_FFFF``.

9 Punt FIFO
-----------

The punt FIFO holds 1,024 words of 32 bits in two EBR. A record is a header
word followed by the packet bytes as received, big-endian, with the last word
padded with zeros. The header word is laid out below.

==========  =====================
Bits        Field
==========  =====================
31:28       reason
27:26       uplink port
25:24       link protocol
10:0        length L
==========  =====================

A record of *L* bytes needs 1 + ceil(L / 4) words. The decision reserves the
words and takes a token when both are available, and drops the packet with
PUNT_LIMIT otherwise. A PUNT_DATA read frees one word. The host sees a record
only after its last word is written, and a read of an empty FIFO returns 0.

The token bucket *B* is kept in units of 1/65,536 packet. With *T* = 1 in a
cycle whose decision takes a token, the bucket is updated every cycle as

    B(t + 1) = min(PUNT_BURST x 65,536, B(t) + PUNT_RATE) - T(t) x 65,536

and a punt is accepted in cycle *t* only when B(t) >= 65,536 and PUNT_BURST is
not 0. The bucket is full after reset. The record writer moves 4 bytes per
cycle, half the rate of the stream.

10 Host Injection
-----------------

The host writes INJ_META0 and INJ_META1, then the packet with INJ_DATA, 4 bytes
per write in order, and starts it with INJ_GO. A write to INJ_META0 restarts
the data count. INJ_GO is refused, and INJ_STATUS bit 1 set, when the length is
0 or above 1,600 or fewer than ceil(length / 4) data words were written. While
a packet is pending (INJ_STATUS bit 0), writes to INJ_META0, INJ_META1, INJ_DATA
and INJ_GO are ignored. The buffer is one EBR of 512 words. In the access
router the queue index has bit 2 clear, and another index is forbidden.

11 Registers
------------

The registers of unit 0x0030 are listed below. Offsets are bytes, every access
is acknowledged four cycles after ``reg_req``, and unlisted offsets read
0xDEAD_BEEF and ignore writes.

=============  ===========  ====  ===========  ===================================================
Offset         Name         Mode  Reset        Contents
=============  ===========  ====  ===========  ===================================================
0x0200 + 4k    DSCP_MAP[k]  RW    0            Classes of DSCP 8k + i in bits 4i + 2 : 4i, k = 0..7
0x0220         TC_MAP       RW    0            Class of TC i in bits 4i + 2 : 4i
0x0230         PUNT_STATUS  R     0x0400_0000  31:16 free words, 15:0 whole records waiting
0x0234         PUNT_DATA    R     --           Next punt word, read pops it
0x0238         PUNT_RATE    RW    64           15:0 packets per 65,536 cycles
0x023C         PUNT_BURST   RW    16           7:0 bucket depth in packets
0x0240         INJ_META0    RW    0            30:24 queue, 17:16 proto, 12 push, 10:0 length
0x0244         INJ_META1    RW    0            11:0 next hop
0x0248         INJ_DATA     W     --           Next 4 packet bytes, big-endian
0x024C         INJ_GO       W     --           Any write starts the injection
0x0250         INJ_STATUS   R     0            25:16 data words written, 1 refused, 0 busy
0x0280 + 4r    COUNT[r]     R     0            Packets of reason r, r = 1..10
0x0280         COUNT[0]     R     0            Forwarded packets
0x02AC         COUNT[11]    R     0            Injected packets
=============  ===========  ====  ===========  ===================================================

Counters are 32 bits, wrap, are not cleared on read and count one cycle after
the decision.

12 Latency and Rates
--------------------

For a packet of *n* data words, the lookup request leaves 9 + min(n, 8)
cycles after the grant, or later when it waits for its 4-cycle slot. A
forwarded packet is decided LK + PL + 5 cycles after its request, where LK and
PL are the lookup and policer latencies, and a punted packet LK + 5 cycles
after it unless an earlier packet is still waiting for its colour. The first
enqueue word follows 3 cycles after the decision. A 48-byte IPv4 packet with
LK = 20 and PL = 9 was decided 49 cycles after its grant in simulation.

The merge spends one cycle on the header word and one on each data word, and
the next grant overlaps the last word. A 48-byte packet therefore takes 7
cycles, which is 14.3 Mpps against the 8.33 Mpps that four ports at 800 Mb/s
make. The header pipeline takes one packet every 4 cycles (25 Mpps).
Every register stage on ``frm_next``, ``frm_ready`` or ``frm_valid`` adds one
cycle per packet, because the next frame starts only once the grant has
reached the port. With one stage on each of the three, a 48-byte packet takes
10 cycles (10 Mpps).

With LK = 57 and PL = 16 a packet stays at most 17 + 57 + 16 + 5 + 1 = 96
cycles between grant and output. At one packet every 4 cycles that is 24
packets, below the limit of 32, so the limit does not slow the merge. The
data FIFO holds 512 words (4 KB). At most 96 of them belong to packets not yet
decided when the QM takes every word, and the rest absorbs QM backpressure.

The rates measured in simulation, with the QM always ready and all four ports
loaded, are listed below.

==========================  ============  ============  =========
Traffic                     LK, PL        Cycles/pkt    Mpps
==========================  ============  ============  =========
48-byte IPv4 (access)       20, 9         7.11          14.1
48-byte IPv4 (access)       48, 16        7.19          13.9
48-byte MPLS (transit)      20, 9         7.11          14.1
8-byte MPLS                 20, 9         4.11          24.3
8-byte MPLS                 48, 16        4.18          23.9
==========================  ============  ============  =========

13 Shared Resources
-------------------

When two requests meet on one resource, the outcome is fixed as follows.

* Merge. Ports are served in the cyclic order of section 3, so no port waits
  more than three packets of the others.
* Enqueue stream. An injected packet goes out at the next packet boundary,
  ahead of decided packets, which wait in the data FIFO.
* Punt FIFO space. A decision that reserves words and a read that frees one
  in the same cycle both take effect, and the decision sees the count before
  either.
* Punt FIFO words. The writer and the host use separate ports of the EBR, and
  the host reads only words of whole records.
* Registers. A write with ``reg_req`` in cycle *t* changes the class maps for
  decisions from cycle *t* + 2, the bucket refill from cycle *t* + 1 and the
  PUNT_BURST zero check from cycle *t* + 1.
* Punt FIFO reads. A PUNT_DATA read with ``reg_req`` in cycle *t* takes its
  word in cycle *t* + 1, and the freed word counts for decisions from cycle
  *t* + 2.
* Counters. The decision and the injection count in separate counters, and a
  read never changes them.

14 Implementation
-----------------

The unit was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed
out of context with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 133.33`` (four thirds of the core
clock), one thread per run. ``make ingress-synth`` and ``make ingress-ooc``
run the same commands for the variant in ``VARIANT`` and the seed in
``SEED``, and the place and route also writes an SDF file for the endpoint
report. The device use after placement on seed 1 of the same runs is
listed below.

========  ============  ==========  ============  ======
Variant   TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  DP16KD
========  ============  ==========  ============  ======
access    6,550         4,522       249           5
transit   6,572         4,475       243           5
========  ============  ==========  ============  ======

The routed maximum frequency of ``core_clk`` on three seeds is listed below,
from the runs of section 14 of the out-of-context unit timing record. The
target is 133.33 MHz, and no hold analysis is part of these runs.

========  ==========  ==========  ==========
Variant   Seed 1      Seed 2      Seed 3
========  ==========  ==========  ==========
access    153.52      152.63      155.74
transit   147.04      150.94      149.95
========  ==========  ==========  ==========

Every seed of both variants meets the target with at least 0.69 ns of slack
on every endpoint. The worst paths have five or six LUT levels and run
through the class map into the formed decision, the punt FIFO's word count
of the record being read into its header flags, the refill carry into the token bucket and the stream
rewrite into the enqueue word.

The timing rests on the structure below.

* Room check. The words of the formed record and the held one are summed
  into a register when the candidate is held, and twice a record is a
  shift, so each of the eight room results is one compare of the free-word
  count.
* Token bucket. The next bucket state and token flag are formed for both
  values of the refill carry, and the carry drives the last multiplexer.
  The decision's punt flag and the PUNT_BURST zero flag are registers of
  their own.
* Candidate. The verdict formed from the lookup result is registered before
  the policer queue, which adds the cycle of section 12 to a punted or
  dropped packet.
* Record queues. The head valid flag of each distributed RAM queue is a
  register.
* Merge. The take and the frame end are picked by one-hot copies of the
  granted port, and the eligibility update has the grant in its last LUT.
* Block RAM. Every read of the data FIFO, the punt FIFO and the injection
  buffer is of an address that is not being written, so the RAMs carry
  ``no_rw_check`` and synthesis builds no write-read bypass behind the
  block output.

Simulation checks compare each added register with the value it stands for
(the one-hot ports, the formed punt flag, the queue head flags, the token and
PUNT_BURST flags and the record pair sums).

The EBR are the data FIFO (two, 512 x 72), the punt FIFO (two, 1,024 x 32)
and the injection buffer (one, 512 x 32). The four record queues and the
colour queue are distributed RAM. The class maps and counters are flip-flops,
so the unit has no SECDED RAM to scrub.
