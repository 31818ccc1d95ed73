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

The unit is built from five blocks, listed in the following table.

================  ================================================================
Block             Function
================  ================================================================
``qm_state``      Serialized queue-state pipeline: admission with WRED, dequeue
                  done, page free, flush, limit writes, host reads and scrub
``qm_packer``     Packs admitted packets and their descriptors into the queue's
                  tail word, issues write bursts, allocates and links pages
``qm_reader``     One per downlink port: reads the head record, checks its
                  descriptor, unpacks it into 8-byte words, frees spent pages
``qm_link``       Link table of 16,384 entries and the free chain
``qm``            Admission front end, command arbitration, read-data routing,
                  flush control, counters, registers and table window
================  ================================================================

A packet flows as follows. Its metadata enters a FIFO at the first word and is
admitted by ``qm_state`` while the words wait in a 32-word FIFO. Admitted
packets go to the packer, dropped ones are read out and discarded. The packer
appends the descriptor and the packet bytes to the queue's tail word, pushes
each full 72-bit word into the write-data FIFO of ``sram_ctrl``, and queues a
write command when a page fills or the packet ends. After the last command it
stores the new tail and pulses ``elig_valid``. A reader reads the record's
descriptor first, sends the dequeue-done operation, then reads the rest of the
record and writes the new head.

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
sram_cmd_ready       in     1       Command FIFO not full and its far side up
sram_cmd_write       out    1       1 = write burst, 0 = read burst
sram_cmd_addr        out    20      {page[13:0], word[5:0]} of the first word
sram_cmd_words_m1    out    6       Burst length minus one, within one page
sram_wr_valid        out    1       Write-data word offered
sram_wr_ready        in     1       Write-data FIFO not full and its far side up
sram_wr_data         out    72      Nine packet bytes, byte 0 in [71:64]
sram_rd_valid        in     1       Read-data word, one cycle, never held back
sram_rd_data         in     72      Read data in command order
sram_up              in     1       All three FIFOs usable from the core side
===================  =====  ======  =================================================

A command and a word transfer on ``valid && ready``. The queue manager pushes
every word of a write burst before its command, so the SRAM side always finds
the data of a write it pops. Read data is never held back. A reader issues a
read burst only when its own 16-word buffer has room for every word of it.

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
admission stage uses exactly this figure. A reader frees a page when it needs
the first word of the next page, after the read of word 63 is queued.

Every SRAM word is written once and read once. A word is written when its
ninth byte arrives. A reader takes the last bytes of a record from a copy of
the tail word when the record ends in it, and keeps only the offset, so the
word is read from the SRAM once it has been written by a later record. A word
that holds the end of one record and the start of the next is kept as the
head word after the first read.

5 Buffer and Bandwidth
======================

The buffer holds 2^20 words of 9 bytes, 9,437,184 bytes. With up to two
partly used pages per queue index, 256 pages are lost, which leaves 16,128
pages or 9,289,728 bytes. At 400 MB/s a record of L packet bytes and d
descriptor bytes uses (L + d) / L of the rate, which gives the holding times
and SRAM loads in the following table (133.33 MHz, one word per cycle, each
word written once and read once, 8.33 Mpps at 48 bytes).

==============  ==========  ===========  ===========  ============
Variant         Record (B)  Words/pkt    SRAM load    Holding time
==============  ==========  ===========  ===========  ============
Access, 48 B    52          5.78 x 2     72.2 %       21.44 ms
Transit, 48 B   50          5.56 x 2     69.4 %       22.30 ms
==============  ==========  ===========  ===========  ============

The load is 2 · 8.33 · 10^6 · (L + d) / 9 / 133.33 · 10^6. For access at 48
bytes, 2 · 8.33 · 5.78 = 96.3 M words/s against 133.33 M cycles/s.

The controller adds one idle cycle where a read follows a write (section 4
of the SRAM controller document). A record causes at most two such turns
(descriptor read and body read), so the worst access case at 48 bytes takes
11.56 + 2 = 13.56 of the 16 cycles that one packet period holds at
133.33 MHz, a load of 84.7 %.

The core-side rates are given in the following table, as measured in the
scratch simulation of section 12 at 100 MHz.

=================================  ==============  ===============================
Path                               Measured        Requirement
=================================  ==============  ===============================
Enqueue, 48-byte packets, three    12.8 cycles     12 cycles (8.33 Mpps), not met
queues in turn
Dequeue, one port, 48-byte         43 cycles       48 cycles (2.08 Mpps per port)
packets, access
Dequeue, one port, 48-byte         41 cycles       48 cycles
packets, transit
=================================  ==============  ===============================

The enqueue rate is not met. The packer spends about five cycles per packet
outside the data words, mostly reading the next queue's tail and queuing the
last burst, and a packet to the queue it has just written skips the tail
read. Reading the next packet's tail while the current one is packed is the
planned fix. The dequeue figures leave a margin of 10 % to 15 %, because a
reader handles one record at a time with two SRAM round trips. Overlapping
the next record's head read with the current body is the planned
improvement. The stimulus sends one idle cycle after each packet and decides
the next dequeue of a port only after the previous packet's last word.

6 Queue-State Pipeline
======================

Every queue-state operation passes through one pipeline of seven stages, one
operation entering per cycle. The state word of a queue holds depth[23:0],
avg[31:0], t_empty[31:0], tail_pos[9:0], owned[14:0] and limit[23:0], 137
bits under SECDED. The global free-page count is a register of the same
pipeline.

======  ==================================================================
Stage   Work
======  ==================================================================
S0      Arbitration, state RAM read
S1      SECDED decode, forward of the last write
S1b     Idle time and decay shift
S2      Idle decay and average update
S3      Thresholds, limit check, page count of the record
S4      Drop probability (2 MULT18X18D), LFSR draw, decision, new state
S5      State RAM write, results, observation pulses, counter update
======  ==================================================================

An operation on a queue does not enter while another operation on the same
queue is in S1 to S4. The value written in S5 is forwarded to S1 of the next
operation on the queue, so a queue takes one operation every sixth cycle and
other queues fill the slots in between. One queue therefore accepts an
admission and a dequeue done every 12 cycles, which equals the period of
48-byte packets at 8.33 Mpps, with no margin when all traffic goes to one
queue. Page frees of that queue take further slots, so this worst case is not
met. The sources are served in this order: flush, readers,
admission, host and init, scrub.

Events are stamped with ``core_time`` of the cycle in which the observation
pulse is seen, and that time is used for the idle decay and for t_empty.

7 Admission and WRED
====================

Admission applies the rules of the specification in order: DOWN, FREE, LIMIT,
WRED, ADMIT. DOWN covers a port that is down and a queue that is being
flushed after a descriptor error. The free-page count used by rule 2 is an
account kept in the pipeline: an admission subtracts the pages that its record
will allocate, page frees and flushes add theirs. It does not depend on how
far the packer has got.

The average is updated at every arrival, dropped ones included, with the
formula and LFSR of the specification. The profile is chosen by class and
colour (index {class, colour[0]}), and the weight by class. A draw of 16 LFSR
steps happens exactly when the decision reaches the probability test, so a
drop by an earlier rule, a host packet or an average outside the thresholds
leaves the LFSR unchanged.

8 Dequeue
=========

A reader accepts a request when it is idle, reads the queue's head and tail,
and fetches the words that hold the descriptor. Words before the tail word are
read from the SRAM. The tail word itself is taken from the tail copy, after
every read already issued has returned, so the word order is kept. A decoded
descriptor gives the record length R, and the reader sends dequeue done with
R. The pipeline checks R against the queue's depth. A length of 0, above
1,600, an uncorrectable descriptor or a record longer than the depth is a
descriptor error. Otherwise the reader fetches the rest of the record,
streams it to the port with ``deq_meta`` on the first word, and writes the new
head.

On a descriptor error the reader waits for its outstanding reads, asks for a
flush of the queue, and after the flush sends one word with sop = eop = 1 and
``desc_err`` = 1. The uncorrectable count of register 0x022C rises by one.

9 Flush and Resets
==================

A flush empties one queue. It is requested when a port goes down (every queue
of the port) or by a reader after a descriptor error. The flush control takes
one queue at a time:

1. The queue is blocked, so new arrivals drop as DOWN.
2. After 10 cycles, when admissions already in the pipeline have landed, the
   count of admitted packets is taken, and the flush waits until the packer
   has finished every one of them and no reader holds the queue.
3. A flush operation in the state pipeline sets depth, tail_pos and owned,
   adds owned - 1 pages to the free account and pulses ``obs_flush`` and
   ``flush_valid``.
4. The whole chain, head page to tail page, is spliced onto the free chain, a
   new page is taken for the queue, and head and tail are written.
5. The block is lifted.

A reader of a port that goes down stops at once and drops the reads still
coming back. A reader that receives a request for a blocked queue waits for
the flush and answers with the ``desc_err`` word, because the queue is then
empty.

When the SRAM side goes down (``sram_up`` = 0), or after ``core_rst``, the
packer and the readers stop, the admission FIFOs are emptied, and
``enq_ready`` stays low. When the SRAM side is back, the link table is
rewritten (16,384 cycles), every queue is given its own page again, a flush
operation per queue pulses ``flush_valid``, and the free account is loaded
with 16,256. A packet cut at the input is then read to its end and dropped.
A packet cut on a ``dq`` port is not completed: ``dq_valid`` falls and no
further word of it is sent.

10 Meetings on One Queue or Word
================================

The outcome where operations meet on one queue, page or word is given in the
following table.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Two admissions to one queue            Serialized, the second sees the first's depth
                                       and average (forwarded from S5)
Dequeue reaches the tail word while    The reader uses the stored tail copy, which holds
the packer appends to the queue        every eligible byte. The packer writes the word
                                       later, and the reader's next record reads it
Dequeue of a queue being flushed       Waits for the flush, then returns ``desc_err``
Flush while the packer writes the      The flush waits for the end of the packet, whose
queue                                  ``elig_valid`` comes first, then empties the queue
Flush while a reader holds the queue   Port down: the reader aborts first. Descriptor
                                       error: the reader asked for the flush itself
Page free and allocation of one page   A freed page is appended to the free chain after
                                       its last read command is queued, and any later
                                       write to it is queued after that command
Scrub and a client write to one word   The scrub write-back is dropped if a client wrote
                                       the word between the scrub read and its write
Scrub of the state RAM                 An operation of the pipeline, never out of order
Host limit write and an admission      Serialized in the pipeline
=====================================  ===================================================

11 Registers and Tables
=======================

The registers of unit 0x0060 are listed in the following table. Error counts
saturate at 0xFFFF and are cleared when read.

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
0x022C      DESC_ECC            0         Same for descriptors read by the readers
0x0230      LINK_FREE           0         Pages on the free chain
0x0300+16p  WRED_MIN[p]         FFFFFF    min_th[23:0] of profile p = {class, colour}
0x0304+16p  WRED_MAX[p]         FFFFFF    max_th[23:0]
0x0308+16p  WRED_SLOPE[p]       0         slope[15:0]
==========  ==================  ========  =========================================

The tables of the window are listed in the following table.

======  ==========  ============  ==================================================
Id      Name        Index         Data
======  ==========  ============  ==================================================
0x61    QCOUNT      {queue,       DATA0 packets, DATA1 bytes (packet bytes), where
                    result[2:0]}  result is the admission result 0 to 4. Write sets
0x62    QLIMIT      queue         DATA0 limit[23:0], reset 0x100000
0x63    QSTATE      queue         DATA0 depth, DATA1 avg, DATA2 t_empty, DATA3
                                  {owned[30:16], tail_pos[9:0]}. Read only
0x64    LINK        page          DATA0 next page. Read only
0x65    HEAD        queue         Raw head entry, 98 bits. Read only
0x66    TAIL        queue         Raw tail entry, 88 bits. Read only
======  ==========  ============  ==================================================

The 32-bit counters wrap. The byte counter of one queue wraps after 10.7 s at
the full 400 MB/s.

12 Resources and Verification
=============================

The unit was synthesized with ``yosys synth_ecp5 -nowidelut``, the commands
of ``make synth-qm``, with the results in the following table.

=========  ========  ======  =========  ======
Variant    LUT4      FF      DP16KD     MULT18
=========  ========  ======  =========  ======
Access     23,568    9,448   35         2
Transit    23,790    9,339   35         2
=========  ========  ======  =========  ======

The block RAMs are the link table (20), the state RAM (5), the head RAM (3),
the tail RAM (3) and the counter RAM (4). The logic is well above the 7,000
and 9,000 LUT estimates. The largest items are the four readers' 32-byte
unpacking rings with their 32-way read multiplexers, the packer's ring, and
the SECDED codecs of the 98-bit to 137-bit queue words.

Out-of-context place and route (nextpnr-ecp5 with the static placer, seed 1,
``core_clk`` constrained to 133.3 MHz) does not meet timing, with the results
in the following table. The first result led to the group scan of pending
flushes and the byte rings, the second to the separate idle-time stage of the
state pipeline.

============================================  ===========  ===========
Revision                                      Access       Transit
============================================  ===========  ===========
First complete unit                           33.3 MHz     not run
Byte rings, flush scan, registered requests   42.3 MHz     41.8 MHz
Idle-time stage S1b                           44.9 MHz     not run
============================================  ===========  ===========

The unit does not yet reach its own 100 MHz clock. The worst path left runs
from the head of the admission data FIFO through the packer's early tail
request and the tail-RAM arbiter to the block RAM address, with 4.0 ns of
logic and 18.3 ns of routing. Registering the requests in front of every
arbitrated RAM port is the next step, followed by the same check of the
state pipeline stages.

A scratch testbench, not part of the repository, drove ``qm`` and
``sram_ctrl`` with a pipelined ZBT model in both variants. It checked packet
order and contents over 60 random packets on 44 queues, 40 records of 900 to
1,600 bytes on one queue across pages with the free count restored, a WRED
sequence of 16 arrivals against a hand computation (three random drops), a
port going down during a 1,600-byte write with other ports unaffected, a
single and a double bit error in stored descriptors, and a reset of the SRAM
domain alone with packets queued and one being written (128 flushes, free
count restored, traffic resumed). Scrub steps ran every 37 cycles throughout.
Every check passed in both variants. The host tables, scrub correction of an
injected error and a reset while a port is sending were not simulated.
