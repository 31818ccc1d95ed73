.. ============================================================================
.. interface.rst — router behaviour at its ports and registers
.. ============================================================================

==========================
Payload Router Interface
==========================

1 Design
========

The router is seen through its pins, its register map and a set of
observation signals inside the core that the testbench reads. The pins carry
four uplink ports, four downlink ports, two SRAMs, the host SPI and the
reference clocks. Formats, rates and algorithms are defined in the
specification, and this document gives what is needed to drive and check the
boundary, with the outcome wherever two requests meet on one address or
resource. Section numbers of the form "specification 3.4" refer to the
specification.

2 Pins
======

The top-level module ``router_top`` has one port per pin, and one port per
LVDS pair (the P side). Its ports are listed in the following table. Sites,
banks and the on-die termination of the LVDS inputs are given in the pin plan.

=========================  =====  =====  ==========  ==========================================
Port                       Dir    Width  Standard    Function
=========================  =====  =====  ==========  ==========================================
``refclk_core``            in     1      LVCMOS25    25 MHz reference of ``core_clk``, ``sram_clk``
``refclk_tx``              in     1      LVCMOS25    40 MHz reference of the downlink clocks
``reset_n``                in     1      LVCMOS25    Board reset, active low, asynchronous
``up_clk[3:0]``            in     4      LVDS        Forwarded 280 MHz clock, centred on the data
``up_data0[3:0]``          in     4      LVDS        Lane 0 per uplink, 560 Mb/s DDR
``up_data1[3:0]``          in     4      LVDS        Lane 1 per uplink
``up_credit[3:0]``         out    4      LVDS        Credit line per uplink, 17.5 Mb/s Manchester
``dn_clk[3:0]``            out    4      LVDS        Forwarded 280 MHz clock, edge aligned
``dn_data0[3:0]``          out    4      LVDS        Lane 0 per downlink
``dn_data1[3:0]``          out    4      LVDS        Lane 1 per downlink
``dn_credit[3:0]``         in     4      LVDS        Credit line per downlink
``sram_a_addr[19:0]``      out    20     LVCMOS18    SRAM A address
``sram_a_dq[35:0]``        inout  36     LVCMOS18    SRAM A data, word bits [71:36]
``sram_a_clk``             out    1      LVCMOS18    SRAM A clock, 3.28 ns after ``sram_clk``
``sram_a_ce_n``            out    1      LVCMOS18    SRAM A chip enable
``sram_a_we_n``            out    1      LVCMOS18    SRAM A write enable
``sram_a_oe_n``            out    1      LVCMOS18    SRAM A output enable
``sram_a_fb``              in     1      LVCMOS18    SRAM A clock feedback, not used
``sram_b_*``               \-     \-     LVCMOS18    SRAM B, same set, word bits [35:0]
``spi_sck``                in     1      LVCMOS25    Host SPI clock, at most 12.5 MHz
``spi_cs_n``               in     1      LVCMOS25    Host SPI select, active low
``spi_mosi``               in     1      LVCMOS25    Host SPI data in
``spi_miso``               out    1      LVCMOS25    Host SPI data out
``irq_n``                  out    1      LVCMOS25    Interrupt, active low
=========================  =====  =====  ==========  ==========================================

The SRAM pins not listed (ADV/LD#, CEN#, ZZ, MODE, second chip
enables, byte writes) are tied on the board.

The outputs while the domain behind them is in reset are listed in the
following table.

=================================================  ================  ==============================================
Output                                             Reset             Level or pattern
=================================================  ================  ==============================================
``up_credit[i]``                                   ``rx_rst[i]``     No transitions, which the demodulator takes
                                                                     as a lost clock
``dn_clk``, ``dn_data*``                           ``tx_rst``        Held, then K_TRAIN pairs once released
``dn_clk``, ``dn_data*``                           port *p* down     K_TRAIN pairs on port *p*, other ports
                                                                     unchanged
``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_oe_n``  ``sram_rst``      High, so both SRAMs are deselected and
                                                                     undriven
``sram_*_dq``                                      ``sram_rst``      Not driven
``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_oe_n``  ``core_rst``      High until the SRAM side's FIFOs are ready
                                                                     again, about 1 µs
``spi_miso``                                       ``core_rst``      Low
``irq_n``                                          ``core_rst``      High
=================================================  ================  ==============================================

3 Link Ports
============

3.1 Uplink, Seen From the Demodulator
-------------------------------------

A demodulator model must behave as the sender of specification 3. The router
answers as listed below.

* The credit line toggles whenever ``rx_sclk[i]`` runs and ``rx_rst[i]`` is
  released. It carries STATUS alone while either lane is unlocked, and STATUS
  and CREDIT alternately once both lanes are locked.
* STATUS ``locked`` rises once both lanes have seen 32 consecutive K_TRAIN at
  one bit offset. ``ready`` rises after pairing on K_ALIGN while the buffer
  writer runs.
* CREDIT carries the freed count of specification 3.4 in FIFO words. After
  every credit restart it starts at minus the number of committed words still
  held. A K_SYNC with a good CRC-8 sets it to the message count minus those
  words.
* A frame that passes every check of specification 3.3 becomes visible to the
  core (``obs_visible``) in one piece, after its last word is written. A
  discarded frame never becomes visible and is counted by cause.
* A frame already shown on ``obs_visible`` is delivered to the merge even when
  the port goes down afterwards. Committed frames not yet shown are
  discarded.
* The router never discards a frame for overflow while the sender obeys the
  credit rule.

3.2 Downlink, Seen From the Modulator
-------------------------------------

A modulator model must behave as the receiver of specification 3. The router
sends as listed below.

* While the port is down it sends (K_TRAIN, K_TRAIN) pairs without a break.
* After every retrain it ignores the credit line for 1,280 SCLK cycles
  (9.14 µs) and then leaves training on the first STATUS with ``locked`` = 1
  and ``ready`` = 0. It sends 16 K_ALIGN pairs before the first frame.
* The port is up once a CREDIT has been received for every beam. It goes
  down on 64 samples of silence or on a STATUS with ``locked`` = 0.
* A packet for beam *b* is scheduled only while avail[b] ≥ 2,048, and no
  frame starts while the last STATUS accepted has ``ready`` = 0.
* It sends a sent-count message per beam in rotation, at least once every 256
  symbol pairs while idle and after at most 16 frames, and a K_ALIGN pair
  every 4,096 pairs between frames.
* An access frame that carries a push has protocol MPLS, the pushed label
  {label[19:0], TC = class, S = 1, TTL = 255} first and the stored packet
  after it.
* A frame that fails the outgoing IPv4 header check, or whose descriptor or
  next-hop read is uncorrectable, is sent as K_SOF followed by K_ABORT. It is
  charged in full to ``sent``, except a packet with ``desc_err``, which is
  charged nothing.

4 SRAM Port
===========

The two SRAMs are pipelined ZBT parts driven in lockstep with the same
address and controls on their own pins. SRAM A holds bits [71:36] of the word
and SRAM B bits [35:0], and byte 0 of a word is in bits [71:64]. Each SRAM
clock runs 3.28 ns after ``sram_clk``, so the parts sample 3.28 ns after the
FPGA launches address and controls. Write data is driven two SRAM clock edges
after the write address, and read data is captured by ``sram_clk`` two edges
after the read address. ``sram_a_oe_n`` and ``sram_b_oe_n`` are low outside
``sram_rst`` and ``core_rst``, and the feedback inputs are not used.

Every SRAM pin is driven and sampled by a register in its own I/O cell, and
all of these registers are the same number of ``sram_clk`` stages from the
controller's core part. Each address, control and data word therefore
reaches the pins of both SRAMs on the same ``sram_clk`` edge, and the data
pins of both halves of SRAM A turn on and off together. The reset of the
pins follows the same stages, so after ``sram_rst`` is asserted the data
pins are released from the second ``sram_clk`` edge and CE#, WE# and OE#
are high from the third. On the edge before, the address pins may already
read 0, so the SRAMs can take one access to word 0, which the reset
discards.

The controller presents an address on every cycle in which it has a word to
move. It leaves one idle cycle before a read that follows a write, and none
before a write that follows a read. Each word is written once and read once
between allocation and free of its page, and a read of a word is never
issued before the write of the same word (specification 8.3). The SRAM
controller chapter gives the I/O timing budget.

5 Host Port
===========

The SPI frames and their timing are defined in specification 12.2. A write
frame of 72 bits performs one register write, and a write frame of any other
length has no effect. A read frame of 80 bits returns the register value in
its last 32 bits. A read is performed once 40 bits are in, whatever the final
length of the frame. MISO is low outside the data bits. ``irq_n`` is low
while any bit of IRQ_STATUS is set whose IRQ_MASK bit is set.

The register bus answers each access within the number of ``core_clk``
cycles after ``reg_req`` listed in section 6. The shell answers an access
that no unit acknowledges with 0xDEAD_BEEF after 32 cycles, and a write to
such a unit is lost. An address [31:16] that selects no unit, and an unknown
offset inside a unit, read 0xDEAD_BEEF and ignore a write. Writes to read-only
registers are ignored. Table access through the window of specification 12.3
works as listed below.

* A write of 1 to TBL_CMD writes TBL_DATA into entry TBL_INDEX of table
  TBL_SEL with fresh check bits. A write command leaves TBL_DATA unchanged.
  A write of 2 reads the entry, corrected, into TBL_DATA and sets
  TBL_STATUS[1] or [2] for an uncorrectable or corrected word.
* TBL_STATUS.busy is set from the command until the operation is done, and
  until 64 cycles after the word is written for a lookup table. Under full
  lookup load a read keeps busy set for at most 13 cycles for a separator,
  label or next-hop word, at most 66 cycles for an IPv4 leaf word and at
  most 78 for an IPv6 one, whose 36 data words pass between the window and
  the leaf one per cycle. These bounds add the registered done flag and the
  leaf buffer's turn to the 12 and 59 cycles measured before them. A TBL_DATA
  read of the lookup while busy is set returns no defined value.
* While busy is set, writes to TBL_SEL, TBL_INDEX, TBL_DATA and TBL_CMD are
  ignored. A command for an unknown table or an index out of range is
  ignored.
* Data bits above the width of the table read 0 and are ignored on writes.

6 Registers
===========

6.1 Common Rules
----------------

Every register is 32 bits at a byte offset that is a multiple of 4, inside
the unit selected by address [31:16]. The units answer after the latencies in
the following table, and their registers take their reset values on
``core_rst``, except where a table below says otherwise.

===============  ============  ========================  ================================
Unit             addr[31:16]   Acknowledge after         Register chapter
===============  ============  ========================  ================================
Shell            0x0000        0 cycles                  Shell, section 5
Uplink *i*       0x0010 + i    1 cycle                   Link ports, section 7
Downlink *p*     0x0020 + p    2 cycles                  Link ports, section 7
Ingress          0x0030        4 cycles                  Ingress, section 11
Lookup           0x0040        2 cycles                  Lookup, section 8
Policer          0x0050        1 cycle                   Policer, section 8
Queue manager    0x0060        1 cycle                   Queue manager, section 11
SRAM controller  0x0070        1 cycle                   SRAM controller, section 8
===============  ============  ========================  ================================

The access codes are RO (read only), RW (read and write), WO (write only,
reads 0xDEAD_BEEF unless stated), RC (read only, cleared by the read) and W1C
(read, a 1 written clears the bit). A table window (TBL_SEL RW 0, TBL_INDEX
RW 0, TBL_CMD WO and reads 0, TBL_STATUS RO 0, TBL_DATA[k] RW 0) sits at
offsets 0x0000 to 0x01FF of the lookup, the policer and the queue manager.
The words TBL_DATA[k] beyond a unit's widest table read 0. Counters are
described in specification 13.

6.2 Shell
---------

The shell registers are listed in the following table.

======  ============  ======  ===========  ==================================================
Offset  Name          Access  Reset        Content
======  ============  ======  ===========  ==================================================
0x00    ID            RO      0x5052_0001  Router identifier
0x04    VARIANT       RO      0 or 1       0 access, 1 transit
0x08    CONTROL       W, RO   0            Write: a 1 in [0], [1] or [2] starts a 64-cycle
                                           reset of ``core_clk``, ``sram_clk`` or
                                           ``tx_sclk``. Read: resets in progress
0x0C    IRQ_STATUS    W1C     0            [0] punt pending (level, not cleared by a
                                           write), [4:1] uplink state changed, [8:5]
                                           downlink state changed
0x10    IRQ_MASK      RW      0            [8:0] enable per IRQ_STATUS bit
0x14    SCRUB_PERIOD  RW      1,024        Cycles per scrub tick, 0 stops the tick. A
                                           write restarts the count
0x18    PORT_STATUS   RO      \-           [3:0] uplink up, [7:4] downlink up, [8] transmit
                                           PLL locked
0x1C    CORE_TIME     RO      0            ``core_time``
0x20    SCRATCH       RW      0            Free for the host
======  ============  ======  ===========  ==================================================

6.3 Uplink and Downlink
-----------------------

The registers of uplink *i* are read only and listed in the following table.
Their counters are cleared only by ``clear`` and keep their values while the
port's clock is stopped. A counter takes a frame at most two ``rx_sclk`` and
five ``core_clk`` cycles after the port's verdict on it (Link Ports: Uplink,
Downlink, section 2.2), and a read returns the value of the cycle in which
``reg_req`` is taken.

=================  ============  ======  ======  =============================================
Offset             Name          Access  Reset   Content
=================  ============  ======  ======  =============================================
0x0200             STATUS        RO      \-      [0] clock present, [1] lane 0 locked, [2] lane
                                                 1 locked, [3] paired, [4] writer ready,
                                                 [5] monitor up
0x0204             FRAMES_GOOD   RO      0       Frames committed
0x0208             CRC_ERRORS    RO      0       Frames discarded for a CRC error
0x020C             CODE_ERRORS   RO      0       Frames discarded for a code error
0x0210             ABORTS        RO      0       Frames ended by K_ABORT
0x0214             OVERSIZE      RO      0       Frames longer than 1,600 bytes
0x0218             OVERFLOW      RO      0       Frames without buffer space
0x021C             SYNC_REPAIRS  RO      0       Sent-count messages that changed ``freed``
0x0220             CLOCK_LOSSES  RO      0       Clock losses seen by the monitor
=================  ============  ======  ======  =============================================

The registers of downlink *p* are listed in the following table. *K* is the
number of classes, 4 or 8.

=================  ============  ======  ======  =============================================
Offset             Name          Access  Reset   Content
=================  ============  ======  ======  =============================================
0x0200             STATUS        RO      \-      [0] up, [1] credit line active, [2] far end
                                                 locked, [3] CREDIT received, [4] framer
                                                 training
0x0204             PACKETS       RO      0       Packets queued for sending without abort
0x0208             ABORTS        RO      0       Packets aborted
0x020C             PORT_DOWNS    RO      0       Transitions to down
0x0210             CREDIT_MSGS   RO      0       CREDIT messages received
0x0220 + 4c        QUANTUM[c]    RW      0       [15:0] quantum of class *c* in bytes, c < K
0x0240 + 4b        CREDIT[b]     RO      0       [31:16] ``sent``, [15:0] ``freed`` of beam
                                                 4p + b
=================  ============  ======  ======  =============================================

6.4 Ingress
-----------

The ingress registers are summarized in the following table. The ingress
chapter gives their fields. The counters wrap and are not cleared by a read.

=================  ============  ======  ===========  =========================================
Offset             Name          Access  Reset        Content
=================  ============  ======  ===========  =========================================
0x0200 + 4k        DSCP_MAP[k]   RW      0            Class of DSCP 8k + j in bits 4j + 2 : 4j
0x0220             TC_MAP        RW      0            Class of TC j in bits 4j + 2 : 4j
0x0230             PUNT_STATUS   RO      0x0400_0000  [31:16] free words, [15:0] whole records
0x0234             PUNT_DATA     RO      \-           Next punt word, the read pops it, 0 when
                                                      empty
0x0238             PUNT_RATE     RW      64           [15:0] packets per 65,536 cycles
0x023C             PUNT_BURST    RW      16           [7:0] bucket depth in packets
0x0240             INJ_META0     RW      0            [30:24] queue, [17:16] proto, [12] push,
                                                      [10:0] length
0x0244             INJ_META1     RW      0            [11:0] next hop
0x0248             INJ_DATA      WO      \-           Next 4 packet bytes, big-endian
0x024C             INJ_GO        WO      \-           Any write starts the injection
0x0250             INJ_STATUS    RO      0            [25:16] words written, [1] refused,
                                                      [0] busy
0x0280             COUNT[0]      RO      0            Forwarded packets
0x0280 + 4r        COUNT[r]      RO      0            Packets of reason *r*, r = 1 to 10
0x02AC             COUNT[11]     RO      0            Injected packets
=================  ============  ======  ===========  =========================================

6.5 Lookup and Policer
----------------------

Besides its table window (tables 0x01 to 0x31), the lookup has twelve SECDED
counters at 0x0200 + 4n (n = 0 to 11), each RC with reset 0, holding the
corrected count in [15:0] and the uncorrectable count in [31:16] of one store.
The lookup chapter names the store of each offset. Offsets 0x020C, 0x0214
and 0x021C belong to no store and read as 0, and each leaf count includes
both rows of a leaf word. In the transit
router 0x0200 counts LABEL_B. The policer registers are listed in the following
table, besides its table window (tables 0x41 and 0x42, TBL_DATA[0] to [2]).

=================  ============  ======  ======  =============================================
Offset             Name          Access  Reset   Content
=================  ============  ======  ======  =============================================
0x0200             GREEN_COUNT   RC      0       Green packets, 32-bit saturating
0x0204             YELLOW_COUNT  RC      0       Yellow packets
0x0208             RED_COUNT     RC      0       Red packets without error
0x020C             ERROR_COUNT   RC      0       Packets with ``ecc_err``
0x0210             ECC_STATE     RC      0       State RAM, [15:0] corrected, [31:16]
                                                 uncorrectable
0x0214             ECC_PROFILE   RC      0       Profile RAM, the same
=================  ============  ======  ======  =============================================

6.6 Queue Manager
-----------------

The queue manager registers are listed in the following table, besides its
table window (tables 0x61 to 0x66, TBL_DATA[0] to [3]). The queue limits are
in table 0x62 (reset 0x10_0000 bytes).

=================  ==============  ======  ===========  =========================================
Offset             Name            Access  Reset        Content
=================  ==============  ======  ===========  =========================================
0x0200             STATUS          RO      0            [0] ready, [1] ``sram_up``, [2] flush
                                                        busy, [3] link table initializing
0x0204             FREE_PAGES      RO      0            Free-page account, 16,256 after the
                                                        link table is initialized
0x0208             FREE_RESERVE    RW      64           [14:0] reserve of admission rule 2
0x020C             IDLE_SHIFT      RW      10           [4:0]
0x0210             WEIGHTS         RW      0x9999_9999  [4c + 3 : 4c] weight of class *c*
0x0214             LFSR            RW      0xACE1_2345  Write loads the seed (0 loads
                                                        0xACE1_2345), read returns the state
0x0218             LINK_ECC        RC      0            Link table words found by the scrub,
                                                        [15:0] corrected, [31:16] uncorrectable
0x021C             STATE_ECC       RC      0            Queue-state RAM, the same
0x0220             HEAD_ECC        RC      0            Head RAM, the same
0x0224             TAIL_ECC        RC      0            Tail RAM, the same
0x0228             COUNT_ECC       RC      0            Counter RAM, the same
0x022C             DESC_ECC        RC      0            Descriptors read by the readers
0x0230             LINK_FREE       RO      0            Pages on the free chain
0x0300 + 16p       WRED_MIN[p]     RW      0xFF_FFFF    min_th[23:0] of profile p = 2c + k
0x0304 + 16p       WRED_MAX[p]     RW      0xFF_FFFF    max_th[23:0]
0x0308 + 16p       WRED_SLOPE[p]   RW      0            slope[15:0]
=================  ==============  ======  ===========  =========================================

6.7 SRAM Controller
-------------------

The SRAM controller registers are read only and listed in the following
table. The counters are kept in ``core_clk`` and wrap.

=================  ============  ======  ======  =============================================
Offset             Name          Access  Reset   Content
=================  ============  ======  ======  =============================================
0x0200             STATUS        RO      0       [0] SRAM side up in the previous cycle, [1] up
0x0204             WRITE_BURSTS  RO      0       Write commands accepted
0x0208             READ_BURSTS   RO      0       Read commands accepted
0x020C             WRITE_WORDS   RO      0       Write-data words accepted
0x0210             READ_WORDS    RO      0       Read-data words returned
0x0214             RESTARTS      RO      0       [15:0] times the SRAM side went down
=================  ============  ======  ======  =============================================

7 Observation Signals
=====================

The testbench reads the following signals as ``dut.u_core.u_<unit>.<name>``.
Each event is a one-cycle pulse in ``core_clk``. A decision made at cycle *t*
sees every event of cycles before *t*, and events of the same cycle are
independent.

==========  ====================================  ==========================================
Unit        Signals                               Meaning
==========  ====================================  ==========================================
uplink      ``obs_visible[3:0]``,                 A committed frame became visible to the
            ``obs_visible_len[0:3]``              merge
ingress     ``obs_grant``, ``obs_grant_port``,    The merge granted a port
            ``obs_grant_seq``
ingress     ``obs_decision``, ``obs_dec``         Decision per packet, in merge order
qm          ``obs_enq``, ``obs_enq_queue``,       Admission result: 0 admit, 1 down, 2 free,
            ``obs_enq_result``, ``obs_enq_seq``   3 limit, 4 WRED
qm          ``obs_deq_done``, ``obs_deq_queue``,  Head record length known, depth lowered
            ``obs_deq_bytes``
qm          ``obs_page_free``,                    Pages returned to the free count
            ``obs_page_free_count``
qm          ``obs_flush``, ``obs_flush_queue``    Flush took effect
downlink    ``obs_elig``, ``obs_elig_queue``      E[q] rose by one
downlink    ``obs_credit``, ``obs_credit_beam``,  freed[b] updated in ``core_clk``
            ``obs_credit_freed``
downlink    ``obs_sched``, ``obs_sched_queue``    Scheduler decision
downlink    ``obs_port_up``, ``obs_port_down``    Port state change
==========  ====================================  ==========================================

``obs_dec`` is {action[1:0] (0 forward, 1 punt, 2 drop), reason[3:0],
queue[6:0], color[1:0], nh[11:0], proto[1:0], push, length[10:0], seq[31:0]},
with the fields of specification 5.2 for punted and dropped packets. The
sequence number counts from 0 after ``core_rst``, and injected packets, which
have no decision, carry 0xFFFF_FFFF in ``obs_enq_seq``. ``obs_deq_bytes`` is
the record size, descriptor included. ``obs_page_free_count`` is 1 for each
page that a reader frees, and the pages returned by a flush are reported
only by ``obs_flush``. The uplink and downlink signals are arrays indexed by
port.

8 Requests That Meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, either order is
correct and the reference model must accept both. A cycle *t* is that of
``reg_req`` for a host access.

.. list-table:: Outcomes of requests on one resource
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Host write and a lookup of the same table
     - A write changes one word in one cycle, in a slot that no lookup uses.
       A lookup that reads the word before that cycle sees the old word, and
       one that reads it later sees the new word. A walk reads each word at
       most once and its last word 39 cycles after it starts, so with writes
       64 cycles apart a lookup sees at most one write and returns the result
       of the table entirely before or entirely after it. For a lookup whose
       walk is in progress during the write the order is free, and a lookup
       that starts after TBL_STATUS.busy clears sees the write.
   * - Host write of the IPv6 level-0 separator and a walk starting in the
       next cycle
     - The walk compares against the old value, because the decoded copy is
       updated a cycle after the write.
   * - Host write of NEXTHOP and a downlink read of the same entry
     - A read in the cycle of the write returns the new word. The label of a
       push is read when the packet's first word reaches the downlink
       rewrite, after the scheduler's decision, so a write between the
       decision and that read may or may not be seen. The order is free.
   * - Four downlink ports reading NEXTHOP at once
     - The reads are granted round robin, one per cycle, and each is answered
       3 cycles after its grant. Each port gets its own entry.
   * - Host write and a policer update of the same POL_STATE word
     - Both are operations of the policer pipeline and take effect in the
       order they start. Packets started before the write use and update the
       old word, and packets started after it see exactly the written word.
       A host read returns the word as the next packet would see it.
   * - Host write of a POL_CFG profile and a packet using it
     - The write takes effect in its own cycle 4 of the pipeline, so every
       operation started after the write uses the new profile and every
       earlier one the old profile.
   * - Host write of a WRED profile, a weight, IDLE_SHIFT or FREE_RESERVE and
       an admission
     - The admission reads these registers 3 to 9 cycles after it enters the
       queue-state pipeline, so an admission that enters up to 9 cycles
       before the write can use the new value. The order is free within
       those cycles and the cycles of the write and its acknowledge.
   * - Host write of a queue limit (QLIMIT) and an admission
     - Both are operations of the queue-state pipeline, serialized in the
       order they enter it.
   * - Host write of DSCP_MAP or TC_MAP and a decision
     - A write at cycle *t* applies to decisions from cycle *t* + 2.
   * - Host write of PUNT_RATE or PUNT_BURST and the token bucket
     - The refill uses the new rate from cycle *t* + 1, and a PUNT_BURST of
       zero stops punts from cycle *t* + 1.
   * - Punt record written and PUNT_DATA read in the same cycle
     - Both proceed. The read at cycle *t* takes its word in cycle *t* + 1,
       and the freed word counts for decisions from cycle *t* + 2. A
       decision sees the free-word count from before both. PUNT_STATUS counts
       only whole records, so a read never takes part of a record being
       written.
   * - Host read of a clear-on-read counter and its increment in the same
       cycle
     - The increment appears in the counter after the clear, and never in
       neither.
   * - Scrub and a read-modify-write of the same word
     - The scrub is an operation of the owner's pipeline with the same
       forwarding as a packet. Its write-back is dropped when another write
       reached the word after the scrub read it, so it never writes an older
       value. A policer scrub re-stamp equals a packet of length 0. In every
       other RAM the scrub leaves the data unchanged.
   * - Host read through the table window and a scrub of the same word
     - The read returns the corrected data either way, and TBL_STATUS reports
       the error the read itself found.
   * - Enqueue and dequeue on one queue
     - Admission, dequeue done, page-free accounting and flush are serialized
       in the queue-state pipeline and never share a cycle. An admission sees
       every dequeue done of an earlier operation in depth[q] and t_empty[q].
       A packet is dequeued only after its ``obs_elig``, which follows its
       last write burst.
   * - A reader reaching the tail word while the packer appends to the queue
     - The reader takes the record's last bytes from the tail copy, which
       holds every eligible byte. The packer writes the word later, and the
       reader's next record reads it from the SRAM.
   * - Page free and page allocation in consecutive cycles
     - The allocation sees the free, including when the free chain held one
       page.
   * - Flush and a write in progress on the same queue
     - Arrivals after the flush starts drop as DOWN. The packets admitted
       before it are written to their end and their ``obs_elig`` comes first,
       then ``obs_flush`` and ``flush_valid``, which clears E[q].
   * - Flush and a read in progress on the same queue
     - On a port going down, the reader stops at once and drops the reads
       still returning, and the port sends K_TRAIN. On a descriptor error the
       reader itself asked for the flush and sends the ``desc_err`` word
       after it.
   * - Dequeue request for a queue being flushed
     - The request waits for the flush and is answered with one word carrying
       ``desc_err``, because the queue is then empty.
   * - Dequeue request held by a downlink across an SRAM-domain reset
     - The request was decided before the re-initialization flushed its
       queue. It is answered at once with one ``desc_err`` word, with no read
       and no further flush.
   * - Port down and an admission for one of its beams
     - An admission that sees ``port_down`` gives DROP_DOWN. Packets admitted
       before it are flushed. From the cycle after the port goes down until
       the last flush of its queues has taken effect, an arrival for the port
       waits at the head of the admission FIFO, with later arrivals behind it.
       It is then decided normally, so it gives DROP_DOWN only if the port is
       still down. Its ``obs_enq`` then comes later, never with another
       result. The admission tests ``port_down`` two cycles before it raises
       ``obs_enq``, so an ``obs_enq`` in the cycle after ``obs_port_down``
       can still be an admit, whose record is flushed with its queue.
   * - Port up again before the flushes of its queues have run
     - Arrivals for the port wait as above and are admitted after the last
       flush, into the fresh chain. None is dropped as DOWN and none is
       admitted into a chain that is then freed.
   * - Two or more uplinks ready at the merge in the same cycle
     - The grant goes to the first ready port after the last granted port, in
       cyclic order. A port is ready when it holds a frame that was shown on
       ``obs_visible`` in an earlier cycle and is not yet granted, so a frame
       that becomes visible in the cycle of a grant decision waits for the
       next decision. Its ``frm_shown`` pulse follows ``obs_visible`` by one
       cycle and the merge registers its frame count, so a register stage
       between the uplink and the merge delays the grant of a newly visible
       frame by a cycle per stage.
   * - Host injection and forwarded packets at the queue manager
     - A started injection is sent at the next packet boundary, ahead of the
       decided packets, which wait in the data FIFO. It is not part of the
       merge order.
   * - Credit update and a scheduler decision in the same cycle
     - The decision uses the freed count of earlier cycles. No decision is
       taken in the cycle after a credit update, a charge or a port state
       change.
   * - Eligibility and a scheduler decision for the same queue in the same
       cycle
     - The decision uses the eligible counts of earlier cycles.
   * - Four downlink ports dequeuing at once
     - Each port's decision and packet are independent of the others. The
       order in which the queue manager serves them is free and changes only
       timing.
   * - SRAM write and read of the same word
     - The read is queued after the write in the single command order and
       returns the written data.
   * - Host table command while TBL_STATUS.busy is set
     - The command and any write to TBL_SEL, TBL_INDEX or TBL_DATA are
       ignored.
   * - Host access and any domain reset
     - Specification 4.5 applies. An SPI frame that overlaps ``core_rst`` is
       ignored, and the slave starts again at the next fall of
       ``spi_cs_n``. An access in the first cycle after a reset ends is
       served normally.
