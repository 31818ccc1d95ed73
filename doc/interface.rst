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
LVDS pair (the P side). Its ports are listed in the following table. Sites
and banks are given in the pin plan.

=========================  =====  =====  ==========  ==========================================
Port                       Dir    Width  Standard    Function
=========================  =====  =====  ==========  ==========================================
``refclk_core``            in     1      LVCMOS25    25 MHz reference of ``core_clk``, ``sram_clk``
``refclk_tx``              in     1      LVCMOS25    40 MHz reference of the downlink clocks
``reset_n``                in     1      LVCMOS25    Board reset, active low, asynchronous
``up_clk[3:0]``            in     4      LVDS        Forwarded 280 MHz clock per uplink
``up_data0[3:0]``          in     4      LVDS        Lane 0 per uplink, 560 Mb/s DDR
``up_data1[3:0]``          in     4      LVDS        Lane 1 per uplink
``up_credit[3:0]``         out    4      LVDS        Credit line per uplink, 17.5 Mb/s Manchester
``dn_clk[3:0]``            out    4      LVDS        Forwarded 280 MHz clock per downlink
``dn_data0[3:0]``          out    4      LVDS        Lane 0 per downlink
``dn_data1[3:0]``          out    4      LVDS        Lane 1 per downlink
``dn_credit[3:0]``         in     4      LVDS        Credit line per downlink
``sram_a_addr[19:0]``      out    20     LVCMOS18    SRAM A address
``sram_a_dq[35:0]``        inout  36     LVCMOS18    SRAM A data, one half of the word
``sram_a_clk``             out    1      LVCMOS18    SRAM A clock, 133.33 MHz
``sram_a_ce_n``            out    1      LVCMOS18    SRAM A chip enable
``sram_a_we_n``            out    1      LVCMOS18    SRAM A write enable
``sram_a_oe_n``            out    1      LVCMOS18    SRAM A output enable
``sram_a_fb``              in     1      LVCMOS18    SRAM A clock feedback
``sram_b_*``               \-     \-     LVCMOS18    SRAM B, same set, other half
``spi_sck``                in     1      LVCMOS25    Host SPI clock, at most 12.5 MHz
``spi_cs_n``               in     1      LVCMOS25    Host SPI select, active low
``spi_mosi``               in     1      LVCMOS25    Host SPI data in
``spi_miso``               out    1      LVCMOS25    Host SPI data out
``irq_n``                  out    1      LVCMOS25    Interrupt, active low
=========================  =====  =====  ==========  ==========================================

Which half of the 72-bit word each SRAM holds is fixed by the SRAM controller
chapter. The SRAM pins not listed (ADV/LD#, CEN#, ZZ, MODE, second chip
enables, byte writes) are tied on the board.

3 Link Ports
============

3.1 Uplink, Seen From the Demodulator
-------------------------------------

A demodulator model must behave as the sender of specification 3. The router
answers as listed below.

* The credit line toggles whenever ``rx_sclk[i]`` runs and ``rx_rst[i]`` is
  released, and carries STATUS and CREDIT alternately.
* STATUS ``locked`` rises once both lanes have seen 32 consecutive K_TRAIN at
  one bit offset. ``ready`` rises after pairing on K_ALIGN when the core side
  is out of reset.
* CREDIT carries the freed count of specification 3.4 in FIFO words. After
  every credit restart it starts at minus the number of committed words still
  held.
* A frame that passes every check of specification 3.3 becomes visible to the
  core (``obs_visible``) in one piece, after its last word is written. A
  discarded frame never becomes visible and is counted.
* The router never discards a frame for overflow while the sender obeys the
  credit rule.

3.2 Downlink, Seen From the Modulator
-------------------------------------

A modulator model must behave as the receiver of specification 3. The router
sends as listed below.

* While the port is down it sends (K_TRAIN, K_TRAIN) pairs without a break.
* After every retrain it ignores the credit line for 1,280 SCLK cycles
  (9.14 µs) and then leaves training on the first STATUS with ``locked`` = 1
  and ``ready`` = 0. It sends at least 16 K_ALIGN pairs before the first frame.
* A packet for beam *b* is scheduled only while avail[b] ≥ 2,048, and no
  frame starts while the last STATUS accepted has ``ready`` = 0.
* It sends a sent-count message per beam in rotation, at least once every 256
  symbol pairs while idle and after at most 16 frames.
* An access frame that carries a push has protocol MPLS, the pushed label
  {label[19:0], TC = class, S = 1, TTL = 255} first and the stored packet
  after it.
* A frame that fails the outgoing IPv4 checksum check, or whose descriptor or
  next-hop read is uncorrectable, ends with K_ABORT.

4 SRAM Port
===========

The two SRAMs are pipelined ZBT parts driven in lockstep. The controller
presents an address and command on every ``sram_clk`` cycle in which it has
one, with write data two cycles after the write address and read data
expected two cycles after the read address. Each word is written once and
read once between allocation and free of its page, and a read of a word is
never issued before the write of the same word (specification 8.3). The
controller chapter gives the I/O timing budget.

5 Host Port
===========

The SPI frames and their timing are defined in specification 12.2. A write
frame of 72 bits performs one register write, and a write frame of any other
length has no effect. A read frame of 80 bits returns the register value in
its last 32 bits. A read is performed once 40 bits are in, whatever the final
length of the frame. ``irq_n`` is low while any bit of IRQ_STATUS is set
whose IRQ_MASK bit is set. The status bits are defined in the shell chapter.

Every unit acknowledges a register access within 16 ``core_clk`` cycles, and
the shell answers an access that no unit acknowledges with 0xDEAD_BEEF after
32 cycles. An unknown address inside a unit reads 0xDEAD_BEEF and ignores a
write. Table
access through the window of specification 12.3 works as listed below.

* A write of 1 to TBL_CMD writes TBL_DATA into entry TBL_INDEX of table
  TBL_SEL with fresh check bits. A write of 2 reads the entry, corrected, into
  TBL_DATA and sets TBL_STATUS[1] or [2] for an uncorrectable or corrected
  word.
* TBL_STATUS.busy is set from the command until the operation is done, and at
  least 64 cycles after a write to a lookup table. While busy is set, writes to
  TBL_SEL, TBL_INDEX, TBL_DATA and TBL_CMD are ignored.
* Data bits above the width of the table read 0 and are ignored on writes.

6 Observation Signals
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
queue[6:0], color[1:0], nh[11:0], proto[1:0], push, length[10:0], seq[31:0]}.
The downlink signals are arrays indexed by port.

7 Requests That Meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, either order is
correct and the reference model must accept both.

.. list-table:: Outcomes of requests on one resource
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Host write and a lookup of the same table entry
     - The lookup returns the result of the table entirely before or entirely
       after the write, never a mix. Which one is free for a lookup whose walk
       is in progress during the write, and fixed for a lookup that starts
       after TBL_STATUS.busy clears.
   * - Host write and a policer update of the same POL_STATE word
     - Both are operations of the policer pipeline and take effect one after
       the other in the order they enter it, which is free. The final word is
       that of one serial order. A packet after the host write sees the
       written value, and a host write after the packet replaces its result.
   * - Host write of a profile (POL_CFG, WRED) and a packet using it
     - The packet uses the old or the new profile entirely. The order is free
       within the cycle of the write and fixed after the write is
       acknowledged.
   * - Host write of a queue register (limit, weight) and an admission
     - The admission at cycle *t* uses a value written with an acknowledge
       before *t*.
   * - Host read of a clear-on-read counter and its increment
     - The increment appears either in the value read or in the counter after
       the clear, never in neither. The order is free.
   * - Scrub and a read-modify-write of the same word
     - The scrub is an operation of the owner's pipeline with the same
       forwarding as a packet. It writes back the newest value, corrected, and
       never an older one. A policer scrub re-stamp equals a packet of length
       0. In every other RAM the scrub leaves the data unchanged.
   * - Host read through the table window and a scrub of the same word
     - The read returns the corrected data either way, and TBL_STATUS reports
       the error the read itself found.
   * - Enqueue and dequeue on one queue
     - Admission, dequeue done, page free and flush are serialized one per
       cycle and never share a cycle. An admission sees every dequeue done of
       an earlier cycle in depth[q] and t_empty[q]. A packet is dequeued only
       after its ``obs_elig``, which follows its last write burst.
   * - Page free and page allocation in consecutive cycles
     - The allocation sees the free, including the link written by the free
       when the free chain held one page.
   * - Flush and a write in progress on the same queue
     - The write stops at its next burst boundary and its record never becomes
       eligible. ``obs_flush`` follows that boundary, and no ``obs_elig`` for
       the queue follows it until a later admission.
   * - Flush and a read in progress on the same queue
     - The read stops at its next burst boundary, and the downlink sends no
       part of the packet beyond what it had (the port is down and sends
       K_TRAIN).
   * - Port down and an admission for one of its beams
     - An admission after ``obs_port_down`` gives DROP_DOWN. Packets admitted
       before it are flushed.
   * - Two or more uplinks ready at the merge in the same cycle
     - The grant goes to the first ready port after the last granted port, in
       cyclic order. A frame that becomes visible in the cycle of a grant
       decision waits for the next decision.
   * - Host injection and forwarded packets at the queue manager
     - A started injection is sent between two packets, ahead of the next
       decided packet, and is not part of the merge order.
   * - Punt record written and PUNT_DATA read in the same cycle
     - Both proceed. PUNT_STATUS counts only complete records, so a read never
       sees part of a record being written.
   * - Credit update and a scheduler decision in the same cycle
     - The decision uses the freed count of earlier cycles.
   * - Eligibility and a scheduler decision for the same queue in the same
       cycle
     - The decision uses the eligible counts of earlier cycles.
   * - Four downlink ports dequeuing at once
     - Each port's decision and packet are independent of the others. The
       order in which the queue manager serves them is free and changes only
       timing.
   * - Four downlink ports reading NEXTHOP at once
     - The reads are served one per cycle, in an order that is free. Each port
       gets its own entry.
   * - SRAM write and read of the same word
     - The read is queued after the write in the single command order and
       returns the written data.
   * - Host access and any domain reset
     - Specification 4.5 applies. An access in the first cycle after a reset
       ends is served normally.
