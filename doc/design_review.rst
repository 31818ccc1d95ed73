.. ============================================================================
.. design_review.rst — plan review findings and their coverage
.. ============================================================================

==================================
Payload Router Plan Review Results
==================================

1 Method
========

The plan for the payload router was reviewed before any design work, against
the requirements only. Each finding below was shown on a concrete case worked
through the plan, and the plan was changed as stated. No requirement was eased.
Findings 12 to 15 come from a second reading of the corrected plan. Section
numbers in the fix column refer to the specification.

Testbench case names are those of ``tests/cases/ci.list`` and
``tests/cases/full.list``. A case marked *passing* passed in the latest run of
the CI set, in which all 37 cases passed. A run marked *not yet run* and a
test marked *not yet written* are listed in the Payload Router Known Issues.

2 Findings
==========

The findings are listed in the following table with the failing case, the
severity, the fix and the test or run that covers the fix.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The access router pushed its 4-byte mesh label before buffering. A
       48-byte packet then became a 58-byte record of 7 words, the SRAM load
       reached 87.5 % at 48 bytes and 88.9 % at 54 bytes, and the buffer held
       18.0 ms against 22 ms.
     - Serious
     - The label is pushed in the downlink rewrite from the next hop carried
       in the record, and records are packed byte by byte. The load is 69.4 %
       (transit) and 72.2 % (access) at 48 bytes. The access holding time of
       21.4 ms stays an open target (section 8.5).
     - ``label_budget`` (passing). ``full_rate size=48`` per variant (not yet
       run) and at 26 bytes (not yet written). Buffer arithmetic in
       specification section 8.5.
   * - 2
     - The buffer record descriptor had no check bits. One upset turned a
       length of 48 into 560, the reader ran 57 words past the record,
       followed a stale link and freed pages owned by another queue.
     - Serious
     - The descriptor carries SECDED, a dequeue never reads past the queue's
       on-chip byte count, and an uncorrectable descriptor flushes that queue
       alone (section 8.2).
     - ``desc_upset_single`` and ``desc_upset_double`` (passing).
   * - 3
     - A one-sided reset cleared a Gray FIFO pointer. An uplink clock died
       mid-frame, seven Gray bits changed at once, ``core_clk`` sampled 511
       and 221 stale words looked committed. A lone ``sram_clk`` reset
       replayed old writes over reallocated pages.
     - Serious
     - No one-sided reset clears a pointer. The running side discards, and
       the restarted side copies the far pointer before its release while a
       synchronized flag holds the far side (section 4.3).
     - ``uplink_clock_stop`` and ``reset_sram`` (passing). The access in the
       first cycle after release is not yet written.
   * - 4
     - A flush spliced a down port's queue onto the free chain while a packet
       still being written crossed a page and rewrote the tail link, cutting
       the free chain.
     - Serious
     - The flush is an operation of the queue manager pipeline and waits
       until the packets admitted to the queue are written and no read is
       under way on it (section 8.6).
     - ``page_chain.m`` with ``FLUSH_NO_WAIT`` fails as it must (run).
       ``modulator_loss_long_write`` (not yet written).
   * - 5
     - The four downlinks share ``tx_sclk`` and one ECLKSYNC, so holding the
       port's whole domain in reset on one modulator clock loss cut frames on
       three healthy ports.
     - Serious
     - Each downlink has its own reset inside ``tx_sclk`` and sends training
       symbols while down. The shared clock never stops (section 4.4).
     - ``modulator_silent`` (passing).
   * - 6
     - A 1,500-byte packet became eligible at admission, and its first read
       burst entered the ordered command FIFO about 27 cycles before its first
       write burst, so stale words were read.
     - Serious
     - A write burst is queued only when all its data is present, and a
       packet becomes eligible only after its last write burst is queued
       (section 8.3).
     - ``page_chain.m`` (run, passes). ``read_before_write`` (passing).
   * - 7
     - With weight 2\ :sup:`-9` and the average above the maximum threshold,
       a drained queue force-dropped 114 arrivals, and if only admitted
       packets updated the average it never fell.
     - Serious
     - Every arrival updates the average, drops included, and the average
       decays by the idle time once the queue has been empty (section 9).
     - ``wred_congestion`` and ``wred_after_drain`` (passing). Model unit test
       ``wred_hand_cases`` (passes).
   * - 8
     - An RTL fault served a weighted class ahead of a backlogged strict
       class. The reference model, fed the RTL's dequeue order, predicted the
       same drops and the fault passed.
     - Serious
     - The model makes every merge and scheduling choice from timing events
       alone, and the testbench compares each choice.
     - ``strict_weighted`` (passing). The merge and schedule choices are
       compared with the model in every case.
   * - 9
     - With SCK at 25 MHz sampled at 100 MHz, MISO reached the host 2 ns
       late, and a read of an ECC-protected register needed 43.8 ns against
       40 ns.
     - Serious
     - SCK is at most 12.5 MHz and a read frame carries dummy bits sized to
       the slowest register read (section 12.2).
     - ``spi_slowest`` (passing).
   * - 10
     - 8,192 /32 routes that differ in their top 13 bits need about 321 EBR
       in a fixed-stride trie, more than the device holds.
     - Serious
     - The lookup became a sorted interval table whose size is set by the
       prefix count (finding 13, section 6.2).
     - Model unit test ``compiler_v4_host_routes_top13_bits`` (passes).
   * - 11
     - SRAM B needs 20 address, 36 data, 5 control pins and a feedback input,
       62 in all, which is every pin of banks 3 and 4, and bank 4 has no
       clock input.
     - Minor
     - ADV/LD# is tied on the board, giving 61 of 62, and the feedback input
       sits on a bank 3 PCLK pin.
     - ``make pins-check``, which rejects seven bad assignments (passes).
       Both variants packed with the pin file in the full-chip trial runs.
   * - 12
     - A damaged frame is discarded by the receiver after the sender charged
       its full cost, and a lost credit message is harmless only while the
       counts agree. Each lost or cut frame whose received cost differs from
       the charged cost leaks credit, and the link or beam stalls for good
       once the leak reaches the FIFO size.
     - Serious
     - The sender repeats its cumulative sent count in a K_SYNC message, and
       the receiver sets its freed count to that count less its own
       occupancy (section 3.4).
     - ``credit_link.m`` with ``NO_KSYNC`` fails as it must (run).
       ``crc_cut`` (passing).
   * - 13
     - One trie level per RAM bank fixes the capacity of each level, while a
       legal table can put its whole fan-out on any level. A chain of nested
       prefixes above 4,096 long prefixes moves the fan-out to any depth, so
       every bank must be sized for the worst level and the sum exceeds the
       device.
     - Serious
     - The IPv4 and IPv6 tables are sorted interval tables of 16,384 and
       4,096 entries, sized by the prefix count alone (section 6.2).
     - Model unit tests ``compiler_v4_nested_chain`` and
       ``compiler_v4_host_routes_top13_bits`` (pass).
   * - 14
     - A reset of the SRAM domain alone dropped the queued commands, but the
       queue manager still counted the packets. Their records were later read
       from words that were never written, and the downlink framer sent the
       stale bytes with a good CRC.
     - Serious
     - On an SRAM-domain reset the queue manager cancels outstanding reads,
       aborts frames in progress, flushes every queue and admits nothing until
       the SRAM domain is back (section 8.6).
     - ``reset_sram`` (passing). ``page_chain.m`` covers the flush rule (run,
       passes).
   * - 15
     - The buffer record held only the length, so the downlink framer could
       not set the protocol field of the outgoing start symbol or tell whether
       to push a mesh label.
     - Serious
     - The descriptor carries the protocol, the push flag and the next hop
       (access) or an extended form for non-MPLS records (transit)
       (section 8.2).
     - ``label_like_ipv4`` (passing): the transit image swaps to out label
       0x45000, whose record starts like an IPv4 header, and the access image
       pops a label for delivery, which must not be pushed. ``ipv4_mix``,
       ``ipv6_mix`` and ``mpls_mix`` (passing).

3 Later Changes
===============

Model checking (section 14 of the specification) changed four rules inside
the units, listed in the following table. None changes a port.

.. list-table:: Changes from model checking
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A receiver restarted its credit at zero, on a loss of lock or on new
       training, while a committed frame waited in its FIFO. The frame then
       left the FIFO, and the sender, also restarted at zero, was credited for
       a frame it never sent.
     - Serious
     - Credit restarts at minus the occupancy (section 3.4).
     - ``credit_link.m`` with ``BROKEN_RESTART`` fails as it must (run).
       ``uplink_restart_backlog`` (not yet written).
   * - 17
     - A sender reset while a frame was on the wire, then took a STATUS sent
       before the reset as permission to run. The old frame was accepted and
       its credit came back to the new count.
     - Serious
     - After every retrain the sender ignores the credit line for four message
       times and leaves training only on locked and not ready (section 3.5).
     - ``credit_link.m`` with ``NO_HOLDOFF`` fails as it must (run).
       ``downlink_retrain_holdoff`` (not yet written).
   * - 18
     - A corrupted end symbol followed by K_IDLE made the receiver count one
       word more for a discarded frame than the sender charged, creating a
       word of credit.
     - Minor
     - A discarded frame frees nothing, and the sent-count message restores
       the credit (section 3.4).
     - ``credit_link.m`` (run, passes). ``crc_cut`` (passing).
   * - 19
     - With one page on the free chain, a page free followed in the next cycle
       by an allocation read the stale link of the last free page, losing a
       page or giving one out twice.
     - Serious
     - The link-table read takes the write in the stage ahead when the
       entries match. The queue manager keeps the entry after the free
       chain's head in a register that a free loads directly (section 8.6).
     - ``page_chain.m`` with ``NO_LINK_BYPASS`` fails as it must (run).
       ``qm_free_alloc_last_page`` (not yet written).
