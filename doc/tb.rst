.. ============================================================================
.. tb.rst — top-level testbench of the router
.. ============================================================================

==================
Testbench
==================

1 Design
========

The testbench drives ``router_top`` through models of the boards around it and
checks every choice that the router makes against the reference model. It runs
in Verilator 5 with timing, from a C++ driver (``tb/tb_main.cpp``), and one
build per variant serves every case. A case is picked at run time with
``+case=<name>``.

The board models are listed below.

==================  ===========================================================
Model               Behaviour
==================  ===========================================================
``demod_tx``        One per uplink. Serializes symbols on two lanes at
                    560 Mb/s with a forwarded 280 MHz clock a quarter
                    period behind the data, centred in each bit.
                    Its bit clock drifts by a random walk within ±100 ppm.
                    Sends training until the credit line reports lock, then
                    16 alignment pairs, frames with CRC-32, a sent-count
                    message after at most 8 frames or 200 pairs, and an
                    alignment pair every 4,000 pairs. Starts a frame only
                    when the uplink FIFO credit allows it and the last
                    STATUS reported ``ready``. Retrains with ``sent`` = 0
                    when the credit line falls silent or a STATUS reports
                    the lock lost, and then ignores the credit line for
                    the hold-off of four message times. Can send a burst
                    of code errors between frames.
``mod_rx``          One per downlink. Samples both lanes half a bit after
                    each clock edge, finds the bit offset on 32 training
                    symbols, pairs the lanes on an alignment pair, deframes
                    and checks CRC-32. Holds 8,192 bytes per beam, drained at
                    a set rate, and returns STATUS and four CREDIT messages
                    in turn on its Manchester credit line from its own
                    drifting clock. Restarts its credit at minus the bytes
                    held whenever it loses lock. Can drop lock during a
                    frame, in which case it sends STATUS with ``locked`` =
                    0 and then STATUS alone until its lanes lock again. A
                    lost clock stops its credit line within half a bit.
``zbt_sram``        Two of them, 1M x 36 each. An address and command every
                    cycle, write data two edges after its address, read data
                    driven 3.8 ns after the next edge and held 1.5 ns past
                    the one after, both seen at the FPGA pins 4.5 ns later
                    (board delays below). Bits of a stored word can be
                    flipped.
``spi_host``        Mode 0 at 12.5 MHz. Register write, read and a frame one
                    bit short. Table window writes and reads.
==================  ===========================================================

The SRAM feedback inputs return the SRAM clock over a 1.2 ns trace. The
reference clocks run at 25 MHz (+20 ppm) and 40 MHz (−30 ppm).

1.1 SRAM Model
--------------

The primitive models switch with no delay, so the SRAM models add the board
delays of the SRAM controller's I/O timing budget. Clock, address, control and
write data reach the SRAM 4.0 ns after the FPGA edge (I/O-cell clock to pad of
3.5 ns and a 0.5 ns trace), and read data returns over another 0.5 ns trace.
Because the outbound paths are matched, the models sample them at the FPGA
pins and move only the returning data by the whole 4.5 ns. A read issued in
``sram_clk`` cycle *a* leaves the I/O cells at *a* + 2 + *S*, with *S* the
route stages of the controller's pad slices, and its data is then valid at
the FPGA pins from 2.61 to 3.30 cycles later, around the capture edge at
*a* + 5 + *S*.

Each model samples every pin of its own SRAM at that SRAM's clock edge,
and the clock of SRAM A comes from the left half of its pads. A slice that
is one stage short or long therefore moves its pins by a cycle against the
address, so its half of every written word is taken from the wrong cycle
and the packets read back differ from the reference model.

The controller is built with two route stages. A case line with the option
``sram_stages=max`` runs on a second build in which the define
``SRAM_STAGES_MAX`` gives it the longest pad slices it allows, four stages
each way. ``tb/run_cases.py`` makes that build once per run, for the
variants whose cases ask for it, by calling the ``tb-build`` target with
``TB_DIR`` set to ``sram_stages_max`` under the build folder and
``TB_EXTRA_VFLAGS=+define+SRAM_STAGES_MAX``. It passes the option on as the
plusarg ``+sram_stages=max``, and the controller stops the run if that
plusarg meets a binary built with another stage count. The option takes no value
but ``max``, and any other stops the runner.

2 Checks
========

2.1 Link level
--------------

Every packet carries an eight-byte tag at its end (0xC3, 0x5A, port, case,
sequence number), so each frame that leaves a downlink is matched to the
packet that entered. A frame fails the check when its tag is unknown, when it
is the second frame of one packet, when its packet was sent damaged, when it
leaves on the wrong beam, or when its bytes differ from the packet after the
expected rewrite. The rewrites accepted are the TTL or hop limit decrement
with a valid IPv4 checksum, the access push of one label with S set and TTL
255, a label swap that keeps TC and S, and a pop to the inner packet.

The modulator model reports every CRC error, code error, cut frame, abort and
buffer overrun of a beam. A case that expects none fails on any of them.
Every case also fails when a downlink sends more than 256 idle symbol pairs
between two sent-count messages (section 3).

2.2 Merge and decisions
-----------------------

The testbench reads the observation signals of the interface specification in
``core_clk`` and checks the merge itself. A grant must go to the first port
after the last granted one whose frame became visible in an earlier cycle,
and each visible frame must match, by length, the next good frame that its
demodulator sent. This ties each merge sequence number to one packet, so the
decision and admission of every packet can be compared with what the case
expects.

A packet that a case expects to be punted may instead be dropped with reason
PUNT_FULL or PUNT_RATE, because the punt FIFO and its rate limit decide that.
The reference model checks the choice exactly. The ``exceptions`` case raises
the punt rate and burst for its first part and accepts no such drop there.

After a core reset the merge starts again at sequence 0 and ``core_time`` 0,
and the uplinks skip the frames committed before it, so the next visible
frame of each port may pass over any number of frames sent earlier. The
model then restarts with its table contents kept, as the table RAMs keep
theirs.

2.3 Reference model
-------------------

Every event goes to the reference model through its DPI functions in the
order that the model requires: grants, decisions, admissions and schedule
decisions first, then visible, eligible, credit, dequeue, page-free, flush and
port events, then the start words taken by each downlink's rewrite stage, then
host register accesses. A host access is stamped with the
cycle of its last SCK rising edge, which is the earliest cycle at which it can
take effect. The queue-state pipeline tests ``port_down`` two cycles before it
raises ``obs_enq``, so the model applies a port event to admissions reported
from the second cycle after it, and an admission reported in the cycle right
after a port goes down is still decided as for a port that is up. Each output frame is compared byte for byte with the next frame
that the model scheduled on that port. After a flush or a port going down,
frames that the model scheduled but the router cut are passed over. A start
word that carries ``desc_err``, or a port that goes down before its start
word, takes the decision's charge back in the model, and the model drops that
record's frame, because the scheduler charges a record only at a clean start
word.

A build whose model does not compile still runs, and every case of it fails
with the reason that the model comparison was not made.

2.4 Timing checks
-----------------

The SPI host checks that MISO does not change within 5 ns before or 2 ns
after a rising SCK edge while it samples. Both figures are assumed host
figures. The SRAM models check that both SRAMs get the same address and
commands every cycle, and count reads of words never written.

2.5 Simulator Access
--------------------

A few cases reach state that the pins cannot set or show. They read and
write unit RAMs and registers through the simulator hierarchy
(``tb/tb_backdoor.svh``), which a netlist build replaces with stubs that
fail the case. Their uses are listed in the following table.

=========================  ==========================================================
Access                     Use
=========================  ==========================================================
Label table words          Bits of a stored LABEL_A or LABEL_B word are flipped, and
                           the stored word is compared after the scrub. The table
                           window adds check bits on every write, so no upset can
                           be written from the pins.
Page chains                Every page must be on exactly one chain: the free chain
                           from its head register for its count, or one queue's
                           chain from its head page to its tail page. Checked only
                           while the queue manager is idle.
Free chain cut             An idle free chain is cut to its first pages by copying
                           one link word, and its count register is forced until
                           the first chain operation. The free-page account is left
                           as it is, so admission is not changed.
Allocation held back       While the free chain holds one page, a page allocation is
                           held back until a reader frees a page, and let go in the
                           next cycle.
Resets and ``enq_ready``   Reset inputs of units and the queue manager's
                           ``enq_ready`` are forced, as in the reset cases.
Head entries of reader 0   The head RAM writes and reads of the downlink 0 reader
                           and its read bursts are watched. Each valid entry is
                           compared with the SRAM word it names, and the entries
                           written after a read-ahead and read back are counted
                           by offset.
Port state of downlink 1   The synchronized status bit (``port_up``) of downlink 1
                           is forced low in ``core_clk`` for a chosen number of
                           cycles, so the port goes down and comes up at a chosen
                           cycle while its link stays up. The port state, the
                           scheduler, the queue manager and the model all follow
                           it.
=========================  ==========================================================

3 Cases
=======

The CI set is listed in ``tests/cases/ci.list`` and run by ``make test``.
CI has the machine to itself, so both variants build at once on six cores
each (``TB_BUILD_JOBS``) and the cases run twelve at a time (``TB_JOBS``).
Each case prints ``PASS`` or ``FAIL`` with a reason, and the runner closes
with ``N passed, N failed``, then the number of known misses, and a non-zero
exit on any failure. A case with no verdict, a crash, a run past its time
limit or a testbench that did not build counts as failed.

A case that fails on a known fault of a unit is listed in
``tests/cases/known_misses.txt`` with the unit, the failure that it excuses
and a one-line reason. The failure is a regular expression in quotes that
must match the case's first error line, which is the first ``ERROR`` line of
the testbench or ``%Error`` line of the simulator, or else the runner's own
reason when there is neither. The runner reports such a case as ``MISS`` and
does not count it as failed. A listed case that fails in any other way is
counted as failed, with its first error line. A listed case that passes is
reported as an unexpected pass and counted as failed, and so is a listed case
that is not in the case list, so the list follows the faults it names.
``make test`` first runs the runner's self-test, in which a stand-in
testbench binary gives a pass, the recorded failure as a testbench error and
as an assertion, another failure, and an unlisted failure, and the runner
must judge each as listed.

The latest run of the whole set was made on commit 0c3769b, the tree of the
release run, both variants built on four jobs. It gave 80 passed, 0 failed
and 2 known misses (the two ``engine_down_twice`` lines); the same set passed
in CI on a fresh clone.
The cases are listed below.

========================  =========================================================
Case                      Stimulus and pass condition
========================  =========================================================
``ipv4_mix``              96 IPv4 packets of 48 to 600 bytes over four routes,
                          and one miss per port
``ipv6_mix``              80 IPv6 packets (access only)
``mpls_mix``              96 packets of IPv4 and labelled traffic, swap and pop
``label_like_ipv4``       48 labelled packets; transit swaps them to out label
                          0x45000, so each record starts like an IPv4 header, and
                          access pops them for delivery; none is aborted, the
                          swap keeps its label and the pop is not pushed
``stall_credit``          48 packets of 200 to 400 bytes into beam 0, drained at
                          400 Mb/s, behind full-rate traffic to other beams; no
                          beam buffer holds more than 8,192 bytes
``crc_cut``               One in five frames good; CRC errors, cut frames, aborts
                          and code errors, and two sent-count messages lost per
                          port; no damaged frame forwarded, every good one is
``exceptions``            Reasons 1 to 7 on every port, the reserved protocol
                          code, a 16-byte packet, a red policer and the punt rate
                          limit; the punt FIFO holds a record with a reason
``b2b_policer``           40 back-to-back 48-byte packets on one policer; every
                          colour matches the two-rate marker at the packet's
                          merge time
``b2b_queue``             64 back-to-back 48-byte packets on one queue, sent out
                          in merge order
``label_budget``          120 48-byte packets per port, one downlink each; every
                          downlink carries at least 2.0 Mpps (access frames are
                          52 bytes)
``desc_upset_single``     A packet held in the buffer behind a full beam; one bit
                          of its descriptor flipped; the packet leaves intact
``desc_upset_double``     Two bits flipped; the packet is not forwarded and its
                          queue is flushed
``read_before_write``     One 1,500-byte packet into an empty queue of an idle
                          port with credit; no read of an unwritten word
``wred_congestion``       60 packets of 300 bytes into a stalled beam with a WRED
                          profile of 2,000 to 6,000 bytes; WRED drops seen
``wred_after_drain``      The same, then the queue drains and 12 more packets
                          arrive; none of them is dropped
``strict_weighted``       Four ports into one held beam with classes 0 to 3;
                          every strict packet leaves before any weighted one
``spi_slowest``           Unknown addresses in and outside every unit, a table
                          window round trip, a frame one bit short
``reset_core``            ``core_rst`` alone for 3 us in mid-traffic, a register
                          read right after it, then traffic that must all pass
``reset_sram``            ``sram_rst`` alone for 2 us in mid-traffic, then traffic
``reset_tx``              ``tx_rst`` alone for 2 us, downlinks rejoin, traffic
``reset_tx_phases``       Nine ``tx_rst`` resets held 0 to 8 ``tx_sclk`` cycles
                          past 2 us, so the lanes restart at every bit phase; the
                          downlinks rejoin after each
``reset_tx_mid_record``   ``tx_rst`` alone for 2 us, 5 us after a burst of 16
                          packets while records are still queued and being read,
                          then traffic that must all pass
``uplink_clock_stop``     Uplink 1 clock stopped for 30 us in the middle of a
                          600-byte frame; the port rejoins within 1 ms of the
                          clock's return and the cut frame is never forwarded
``modulator_silent``      Downlink 2 credit line silent; the other three
                          downlinks carry on with no error, and downlink 2
                          forwards again after it returns
========================  =========================================================

``reset_tx_phases`` and ``reset_tx_mid_record`` found a fault of the queue
manager that is now fixed. In ``reset_tx_mid_record`` (access, seed 1, on commit aad0c54 with the
transmit break pairs and the model's admission rule added) the ports go down at
253.40 µs and come up at 274.34 µs, while the 64 port-down flushes run from
253.63 to 285.13 µs. Downlink 1 decides queue 40 at 274.39 µs, before its
flush at 275.22 µs, and the dequeue engine serves the request from the
queue's head entry. That entry still holds the start of the chain of records
that the engine was reading when the port went down, because a port going
down ends the chain without writing the head back. The engine therefore
dequeues a record for the second time (79 bytes, where the model expects the
262-byte record at the head). The Payload Router Specification, section 8.6,
requires such a request to wait for the flush and to be answered with a ``desc_err``
word. ``reset_tx_phases`` meets the same fault after its eighth reset
(queue 0, 116 bytes against 106, at 526.36 µs). A copy of the design in which
the engine holds every request of a port until that port's flushes have all
run, and then answers it with ``desc_err``, passes both cases with seeds 1
to 4 in the access variant and seed 1 in the transit variant, and the whole CI
set on that copy gives 71 passed and 0 failed. The engine holds such
requests since cb14a0a, and both cases pass in CI.

The cases below come from the counterexamples of the Murphi models, from the
reset rules of the specification, from the TABLE_ERROR path and from two
listed weaknesses of the queue manager. Each of them, except
``transit_d1_reserved_count``, was also run once against a copy of the design
with the fault named in the source column planted, and failed there.
``transit_d1_reserved_count`` failed on the reader as first committed, which
counted only uncorrectable code words in DESC_ECC, and passes since the reader
counts every descriptor error.

==============================  ====================================================  ===================
Case                            Stimulus and pass condition                           Source
==============================  ====================================================  ===================
``uplink_restart_backlog``      ``enq_ready`` held low until uplink 0 holds more      ``BROKEN_RESTART``
                                than 400 words with frames waiting, then a burst of
                                code errors takes its receiver out of lock. The
                                first CREDIT after the retrain, which must reach the
                                sender ahead of its first sent-count message, still
                                counts the held words as outstanding, no frame is
                                discarded for overflow and, once drained, the credit
                                returns to 512 words
``downlink_retrain_holdoff``    The modulator of downlink 2 reports a lost lock       ``NO_HOLDOFF``
                                while a 1,500-byte frame is on the wire and reports
                                lock again within 4.6 µs. The first K_ALIGN comes at
                                least 9.14 µs after the report, no CREDIT is taken
                                in that time, no beam buffer overruns, the
                                sent-count messages after the retrain agree with
                                the modulator, and the port forwards again
``qm_free_alloc_last_page``     The free chain cut to 4 pages, then 32 packets of     ``NO_LINK_BYPASS``
                                600 bytes from four uplinks into one beam. At least
                                one allocation follows a free of the last page in
                                the next cycle, every packet leaves and every page
                                is on exactly one chain
``modulator_loss_long_write``   Downlink 2 loses its clock once a 1,500-byte packet   ``FLUSH_NO_WAIT``
                                for beam 10 is admitted, and the rest of the packet
                                is held at the queue manager input for 3 µs. The
                                port goes down before the packet is eligible, its
                                ``obs_elig`` comes before the flush of its queue,
                                the other downlinks carry on, every page is on one
                                chain, and FREE_PAGES and LINK_FREE agree with the
                                chains
``table_error``                 A double error in label 100 and a single error in     TABLE_ERROR
                                label 101 of the label table. Label 100 packets are
                                dropped as TABLE_ERROR, counted and not punted,
                                label 101 packets are forwarded, the window reads
                                report each error, the scrub writes back only the
                                single error, and its counter reads 1 and 1 and then
                                0
``reset_first_access``          ``sram_rst``, ``tx_rst``, uplink 1 ``rx_rst`` and     Specification 4.4
                                ``core_rst`` in turn, each alone. A register read of  and 4.5
                                the SRAM controller, downlink 0 and uplink 1 lands
                                in the first core cycle after the release and is
                                served, and a register write starts in the first
                                cycle after the core reset. ``enq_ready`` stays low
                                through the SRAM reset, and a waiting packet goes in
                                at the first cycle it allows and leaves intact. The
                                credit line of uplink 1 is silent through its reset,
                                and the traffic after every reset is forwarded
``head_after_read_ahead``       Route 1 moves to beam 1, so downlink 0 turns between  ``HEAD_WORD``,
                                queues 0 and 8 on every packet. 27 records per queue  ``HEAD_OFFSET``
                                come from four uplinks, sized so that the head
                                offset steps by 4 and 5 bytes. Every packet leaves
                                intact and in order per queue, every valid head
                                entry holds the SRAM word it names, and at every
                                offset 0 to 8 a head entry written after a
                                read-ahead is read back by the next record of its
                                queue, once at least with the word after the head
                                read ahead and dropped
``transit_d1_reserved``         Transit. Labels 100 and 101 pop like 102, so          ``D1_UNCHECKED``
                                downlinks 0 to 2 each hold one IPv4 record behind
                                7,000 bytes on its beam. Its D1 is rewritten in the
                                SRAM models with reserved bits [3:2] of 1, 2 and 3
                                and matching check bits. No such record is
                                forwarded, its queue is flushed, its downlink sends
                                K_SOF and K_ABORT and counts one abort, no
                                sent-count repair follows, and later traffic on
                                every beam is forwarded
``transit_d1_reserved_count``   The same, and DESC_ECC then reads 3 uncorrectable     Queue Manager
                                and 0 corrected, as the Queue Manager chapter gives   chapter, section 8
                                for a descriptor error
==============================  ====================================================  ===================

The planted faults of the queue-manager cases are listed in the following
table. Each was made in ``qm_reader.sv`` of a copy of ``rtl/`` outside the
repository and built with ``make tb-build TB_RTL_DIR=<copy>``, and the case
was run on it with seed 1. On the committed RTL both cases pass in every
variant that runs them, with seeds 1 to 3.

================  ==========================================  =======  ======  ============================================
Fault             Change                                      Variant  Errors  First errors
================  ==========================================  =======  ======  ============================================
``HEAD_WORD``     The head word index is written as the last  Access   37      Head entries at offsets 6 and 7 name the
                  word fetched, one word late whenever a                       word after the one they hold, and a dequeue
                  read-ahead word is in the window                             gives 67 bytes where the model gives 220
``HEAD_WORD``     The same                                    Transit  30      A head entry at offset 8 names the wrong
                                                                               word, and a dequeue gives 1,284 bytes
                                                                               against 67
``HEAD_OFFSET``   The head offset is written one byte high    Access   9       A dequeue gives 73 bytes against 220, and
                  whenever a read-ahead word is in the                         later arrivals are dropped as DOWN behind
                  window                                                       the flush that follows
``HEAD_OFFSET``   The same                                    Transit  31      A head entry with offset 9, then arrivals
                                                                               dropped as DOWN
``D1_UNCHECKED``  The D1 reserved-bit test is removed, so     Transit  12      All three records are forwarded, with no
                  such a D1 is read as an extended                             flush and no abort
                  descriptor
================  ==========================================  =======  ======  ============================================

The other 47 cases of the CI list, the link self-test aside, all pass on the
``HEAD_WORD`` and ``HEAD_OFFSET`` copies, so only ``head_after_read_ahead``
catches those faults. The
coverage count of that case was checked on a copy of the testbench whose
records are all multiples of 9 bytes, where it failed with 8 of 9 offsets
uncovered and no dropped word.

The cases below cover the dequeue path and the closure review findings of the
Payload Router Plan Review Results that concern it (findings 21 to 26 there).
They check what the specification states at the links, the observation
signals and the dequeue ports of the queue manager, so they apply to the four
per-port readers of today and to one dequeue engine alike. A record counts as
part sent on a port between the transfer of its first and its last word on
``dq_valid``/``dq_ready``, and as held back while such a word is offered and
not taken. Both variants run every case.

================================  ====================================================  ==========
Case                              Stimulus and pass condition                           Source
================================  ====================================================  ==========
``engine_one_page``               Six records of 1,152 bytes with their descriptors     Review 22
                                  take class 3 of beams 0, 5, 10 and 15 to their
                                  credit limit, then eleven 48-byte records wait in
                                  each of the four classes of each beam. Every record
                                  of a queue is found in one SRAM page, the four
                                  modulators are let go together, and the four
                                  downlinks send over one common interval. Every
                                  packet leaves in order per queue, DESC_ECC reads 0
                                  and no unwritten word is read
``engine_desc_err_streams``       A double error in the descriptor of a record held     Review 2
                                  on beam 10 behind a full beam buffer while 160
                                  packets stream to the other three downlinks. The
                                  record is not forwarded, queue 80 alone is flushed,
                                  the other three deliver every packet with no error,
                                  DESC_ECC reads 1 uncorrectable and downlink 2 counts
                                  one abort. Later packets to beam 10 are delivered
``engine_port_down_mid_record``   1,500-byte records from four uplinks back up on       Review 25
                                  downlink 2 while the others stream. Once a record
                                  of downlink 2 has been held back part sent for 20
                                  cycles its modulator loses its clock. The port goes
                                  down with the record still part sent, every one of
                                  its queues is flushed, the other three are
                                  undisturbed and lose nothing, and the port rejoins
                                  and delivers packets of 48 to 1,500 bytes
``engine_sram_stages_max``        Option ``sram_stages=max``. Short, long and mixed     Review 23
                                  records on every port at the longest pad-slice
                                  latency. The case fails when the testbench was not
                                  built with ``SRAM_STAGES_MAX``. Every packet leaves
                                  in order, DESC_ECC reads 0 and no unwritten word is
                                  read
``engine_enq_deq_offsets``        Uplinks 0 and 2 each send 53 % of the 48-byte rate    Review 21
                                  that downlink 0 carries, all to queue 0, so it stays
                                  backlogged. The first word of an arrival must reach
                                  the queue manager at every offset 0 to 15 core
                                  cycles after a dequeue request of queue 0, in rounds
                                  of 320 packets, at most four. Every packet leaves in
                                  order, then queue 0's depth (QSTATE) reads 0 and
                                  every page is on one chain
``engine_long_slow_port``         Uplinks 1 to 3 send 48-byte packets at 800 Mb/s to    Review 25
                                  their own downlinks for 300 µs, and uplink 0 sends
                                  1,500-byte packets at 800 Mb/s to beam 0. For
                                  120 µs beam 0 drains at 100 Mb/s, so credit holds a
                                  backlog, then at twice the link rate, so downlink 0
                                  sends it at the link rate with its frame FIFO full.
                                  In each phase downlinks 1 to 3 carry at least
                                  2.042 Mpps (98 % of 2.083 Mpps offered), credit
                                  holds at least two records, a record of downlink 0
                                  is held back and its queue never empties
``engine_long_port_lost``         The same, with downlink 0's modulator clock lost      Review 25
                                  20 µs into the second phase while a record is held
                                  back part sent. Downlinks 1 to 3 keep 2.042 Mpps,
                                  every queue of downlink 0 is flushed, and it rejoins
                                  and delivers 1,500-byte packets
``engine_desc_err_repeat``        Three rounds, each holding beam 0 at its credit       Queue
                                  limit with six records in each of its four classes    Manager
                                  and a double error planted in the descriptor of a     chapter,
                                  record of two classes. Every schedule choice matches  section 8
                                  the model, which must charge a ``desc_err`` record
                                  nothing. Each bad queue is flushed, DESC_ECC reads 6
                                  uncorrectable, downlink 0 counts six aborts and no
                                  sent-count repair follows
================================  ====================================================  ==========

The backdoor finds a record only when its first 24 bytes after the headers lie
in one page, so a case that plants a descriptor error takes the first of three
records of the queue whose last descriptor byte shares a page with its packet.
A transit label pop stores the inner packet behind a four-byte descriptor
where the label was, and the cases place the upset by that rule.

On commit aeb39b8 with these cases added, ``engine_sram_stages_max`` fails in
both variants because the option does not exist there, and
``engine_desc_err_repeat`` fails in both variants with the first schedule
decision that meets beam 0's credit limit in the second round ("downlink 0
served queue 2, model -1"), because the model charges a ``desc_err`` record.
Both are listed as known misses. With the model, model hookup and downlink
sources of the work tree of that time, in which the model charges such a
record nothing, the case passes in both variants with seeds 1 to 4 and
DESC_ECC reads 6. The other cases of the table pass in both variants with
seeds 1 to 4.

Each of these cases was run once, with seed 1 and the access variant, against
a copy of ``rtl/`` of commit aeb39b8 with the one-line fault of the following
table, built with ``make tb-build TB_RTL_DIR=<copy>``.

=================================  ==================================================  ==================================================
Case                               Fault in the copy                                   First error
=================================  ==================================================  ==================================================
``engine_one_page``                ``qm.sv``: the read-data tag takes the round-robin  Dequeue of queue 3 gives 681 bytes, the model
                                   pointer instead of the granted reader               1,152
``engine_one_page``                ``qm.sv``: the read-command arbiter starts from     None, the case passes
                                   reader 0 after every grant
``engine_desc_err_streams``        ``qm.sv``: a reader's flush request takes the       Queue 0 flushed, only queue 80 had a bad
                                   queue of reader 0                                   descriptor
``engine_port_down_mid_record``    ``qm.sv``: a port going down flushes beams 0 to 2   Queues 88 to 91 of downlink 2 not flushed
                                   of the port only
``engine_long_port_lost``          The same                                            Queues 24 to 27 of downlink 0 not flushed
``engine_enq_deq_offsets``         ``qm_state.sv``: no forward from the oldest write   Arrivals for queue 0 refused as DOWN, which the
                                   stage to S1a                                        model admits
``engine_enq_deq_offsets``         ``qm_shared_ram.sv``: a read of the word written    None, the case passes
                                   in the cycle before does not wait
``engine_long_slow_port``          ``qm.sv``: no other reader issues a read while      Downlink 1 carries 1.636 Mpps beside the long
                                   reader 0 offers a word                              records at the link rate
``engine_long_port_lost``          The same                                            Downlink 1 carries 1.977 Mpps
``engine_long_slow_port``          ``qm.sv``: no read is issued while reader 0 offers  None, the case passes (downlinks 1 to 3 carry
                                   a word that its downlink does not take              2.079 Mpps in the second phase)
``engine_desc_err_repeat``         ``qm.sv``: DESC_ECC counts an uncorrectable error   DESC_ECC reads 0x00010000 after 6 errors (run with
                                   only while it reads 0                               the work tree's model, as above)
``engine_sram_stages_max``         ``sram_ctrl.sv``: read data taken one cycle early   Besides the missing option, arrivals refused as
                                                                                       DOWN, which the model admits
``engine_rate_chain``              ``qm_reader.sv``: no request is chained to the      Port 0 delivers 1,751 of 2,083 packets at 1.673
                                   record before it                                    Mpps
=================================  ==================================================  ==================================================

The faults that the cases did not catch are kept in the table. The 29 other
access cases of the CI list, the engine cases aside, were also run on five of
the copies with seed 1. They all pass on the flush of reader 0's queue, on the
port-down flush of three beams and on the read path held by reader 0, so only
the cases above catch those faults. The wrong read-data tag fails 25 of them
and the missing forward stage 10. The transit cases were not run on the
copies.

The cases below cover the corners of the dequeue engine that the Payload
Router Known Issues list as weaknesses, and the walk of the lookup tables
through every separator level. They are written from the specification and
check the outcome that it gives at the observation signals, the links and the
registers, so they hold for any engine that meets it. The two port-down cases
force the port state of downlink 1 (section 2.5), because the link protocol
cannot place a port going down to a cycle, and a port that goes down needs at
least 30 µs to come up again through its link (specification section 3.6).
Two downs within one SRAM round trip therefore cannot come from the pins.

================================  ====================================================  ==========
Case                              Stimulus and pass condition                           Source
================================  ====================================================  ==========
``engine_down_queued_op``         Every uplink keeps packets of 48 to 400 bytes         Known
                                  queued, half of them for downlink 1. In each of 12    Issues
                                  trials downlink 1 goes down 4, 8, ..., 48 cycles
                                  after a dequeue request of the port is accepted and
                                  stays down until every queue of the port has been
                                  flushed. No dequeue of a port queue may complete
                                  after its flush without a new admission, at least
                                  one trial must see a dequeue done of the port after
                                  the port went down, every admission, dequeue, flush
                                  and frame matches the model, and after the trials
                                  packets of 48 to 1,500 bytes to the port are
                                  delivered, every page is on one chain and
                                  FREE_PAGES and LINK_FREE agree with the chains
``engine_down_twice``             The same traffic. In each trial downlink 1 goes down  Known
                                  for two cycles, up for three and down for two again,  Issues
                                  within one SRAM round trip of a dequeue request, and
                                  the same checks follow
``engine_credit_stalled_port``    Ten 1,500-byte records from four uplinks wait for     Specifi-
                                  beam 0 behind a stopped modulator. Uplinks 1 to 3     cation 8.8
                                  then send 48-byte packets at 800 Mb/s to their own
                                  downlinks and uplink 0 more 1,500-byte packets. For
                                  80 µs modulator 0 drains at twice the link rate, so
                                  downlink 0 holds a part-sent record back on the dq
                                  interface, then for 30 µs it stops, so credit stops
                                  the port. In each phase downlinks 1 to 3 send at
                                  least 98 % of the offered 2.083 Mpps less one frame,
                                  a record of downlink 0 is held back in the first,
                                  and every packet leaves intact and in order
``engine_desc_err_chained``       Six records of 100 to 200 bytes wait in queue 80      Review 2
                                  behind a full beam buffer. A double error is planted
                                  in the descriptor of the third or a later one, and
                                  the beam is let go at the link rate, so the records
                                  of the queue are dequeued in a row. The records
                                  ahead of the bad one are delivered, it is not,
                                  queue 80 alone is flushed once, DESC_ECC reads 1
                                  uncorrectable, downlink 2 counts one abort and later
                                  packets to beam 10 are delivered
``engine_sram_loss_held``         Transit only. Three 1,500-byte records per port       Specifi-
                                  keep each port's next request waiting. The SRAM       cation 8.6
                                  domain is reset for 2 µs while at least two
                                  downlinks hold a dequeue request. No queue is
                                  flushed more than once after the reset, DESC_ECC
                                  reads 0, and packets of 48 to 600 bytes sent after
                                  it to every port are delivered in order. No access
                                  run held two requests at once within 150 µs, so the
                                  case runs in transit only
``lookup_walk_ipv4``              Access only. Leaf word 1,024 holds eight routes       Review 13
                                  (next hops 1 to 4 and one invalid entry) and the
                                  last word eight copies of its last key e7. The root
                                  separator is the first key, and every separator on
                                  the path from the root's right child to word 1,024
                                  and on the rightmost path is e7, 20 in all. The
                                  other words stay zero, the unrouted interval. Of 26
                                  addresses, on each side of every key and at both
                                  ends of the address space, some turn left and one
                                  lies exactly on a written separator at every level.
                                  Each is forwarded to its route's beam or punted as
                                  ROUTE_MISS as the walk of specification section 6.1
                                  gives, and every decision matches the model. A wrong
                                  turn at any level ends in a zero word, a miss
``lookup_walk_ipv6``              The same for IPv6 with leaf words 256 and 511 and 16  Review 13
                                  separators of nine levels
================================  ====================================================  ==========

On commit aad0c54 with these cases added, ``engine_down_queued_op`` passes in
both variants with seed 1, and a dequeue done of downlink 1 came after the
port went down at offsets 40 and 44 (access) and 36 to 48 (transit).
``engine_credit_stalled_port`` and ``engine_desc_err_chained`` pass in both
variants with seeds 1 to 3. In the running phase downlinks 1 to 3 sent at
least 2.038 Mpps against the 2.029 Mpps that 98 % less one frame allows in
80 µs. Both lookup cases pass with seed 1, and ``engine_sram_loss_held``
passes in transit with seeds 1 and 2.

The ``engine_down_twice`` case fails in both variants and is listed as a
known miss. At 442f53d 12 expected packets never leave a downlink in both
variants. From c2a02cb the engine's assertion that every word pushed to a
port is owed to it stops the case in both variants, when a word reaches
downlink 1 that it is not owed. Before the reference model's admission lag was fixed, the access
run also admitted an arrival one cycle after ``obs_port_down``, where the
model gave DROP_DOWN; the RTL decides an admission two cycles before its
``obs_enq``, so that admission was correct (section 2.3). The transmit side
of the downlink is not forced with the core side, so a frame in flight at a
forced down of two cycles can leave the port, and the failure is not yet
traced to the queue manager. A single forced down of two cycles in every
second trial of ``engine_down_queued_op`` failed on the committed design in
the same way (frames that the model did not schedule), so no case covers a
port that is up again before its reads return. ``engine_down_queued_op``
passes at 442f53d and at 0c3769b in both variants.

The engine faults of the following table were each planted in a copy of the
design of commit aad0c54, which holds the committed dequeue engine, built
with ``make tb-build`` and run on the whole CI set of this section in both
variants with seed 1, before ``engine_sram_loss_held`` was written. The same
copy without a fault passed every case but the two known misses, with the
link self-test and ``engine_sram_stages_max`` not run on it.

=================  ===================================================  ========  ==========================================
Fault              Change                                               Failed    Corner and lookup cases that fail
                                                                        of 79
=================  ===================================================  ========  ==========================================
``BURST_LONG``     ``qm_engine.sv``: the SRAM read command takes the    71        All of them in both variants
                   planned burst instead of the burst less one, so
                   every read is one word longer than its charge
``WRONG_PORT``     ``qm_engine.sv``: the fetch word of the port in      70        All of them in both variants
                   turn is written back to the next port
``NO_EPOCH``       ``qm.sv``: the epoch compare is removed from the     0         None
                   read-data valid
``CREDIT_HIGH``    ``qm_engine.sv``: the credit of a port starts from   26        ``engine_down_queued_op``,
                   17 words instead of 16                                         ``engine_credit_stalled_port`` and
                                                                                  ``engine_desc_err_chained`` in both
                                                                                  variants (IP or MPLS packet damaged)
``HEAD_OFFSET``    ``qm_engine.sv``: the head offset is written one     70        All of them in both variants
                   byte high whenever a window word remains
=================  ===================================================  ========  ==========================================

``NO_EPOCH`` is caught by no case. The epoch only matters for a port that is
up again before the reads issued in its last life have returned, which the
link protocol cannot produce, and a forced down that short fails on the
committed design already, as described above. The lookup cases were also run
on a copy of the same commit whose IPv4 node compare (levels 4 to 10) and
IPv6 lower-level compare take ``>`` for ``>=``. Both lookup cases fail there
(a packet to the address of a separator punted as ROUTE_MISS), while
``ipv4_mix`` and ``ipv6_mix`` pass.

Rows M004 to M007 of ``tests/mutations.tsv`` were drawn by ``scripts/mutants.py
draw --seed 20261222 --count 4`` over ``qm_engine.sv`` of that commit. Their
check runs ``tests/cases/engine_faults.list``, the engine and queue-manager
cases of both variants, and it passed on the copy without a fault. The results
of ``scripts/mutants.py run`` on that commit are given in the following table.

=====  ===========  =================================================  ==================================================
Row    Operator     Line                                               Result
=====  ===========  =================================================  ==================================================
M004   one-to-zero  ``d_take = 1'b1`` of a transit D1 read second      Caught: 8 transit cases fail (``transit_d1_reserved``:
                                                                       queue 0 not flushed)
M005   eq-to-ne     The count of results due to a port                 Caught: 8 transit cases fail (``b2b_queue``: 51
                                                                       packets never left)
M006   eq-to-ne     The stale-request clear of the port in turn        Not caught by the list as drawn: every case
                                                                       passes, the access ones on a second build of the
                                                                       same copy, and so do ``reset_sram`` and
                                                                       ``reset_first_access``. Caught by
                                                                       ``engine_sram_loss_held``, written for it and
                                                                       added to the list (queue 40, then 80 with seed 2,
                                                                       flushed twice after the SRAM reset)
M007   lt-to-le     The burst-reach loop of stage E2                   Caught: all 26 cases fail
=====  ===========  =================================================  ==================================================

In the copies of M004 to M006 the access testbench with the model did not
build (a Verilator internal error in ``tb/tb_cases_faults.svh`` line 340),
so their access cases failed for that reason alone, and M006 was reported
as caught. The same sources built when the build was repeated, so the error
is intermittent, and ``make mutants`` can count a fault as caught on it.
With ``engine_sram_loss_held`` in the list, ``scripts/mutants.py run --only
M006`` on that commit reports M006 caught, by that case alone (26 of 27
cases pass), with both testbenches built with the model.

The link models are also checked against each other (``link_selftest``), once
clean and once with one planted CRC error, which must fail.

A domain reset is applied by forcing the reset input of every unit in that
domain and releasing it on a clock edge of the domain, so that the case sets
its length and its release edge. To place a register access in the first
cycle after a release, ``reset_first_access`` starts the SPI read while the
reset is held, waits for the cycle in which the host has registered the
access, one cycle ahead of its bus request, and releases the reset on the
next edge of the reset's own clock, which falls inside that cycle. It then
checks that the bus request is in the first core cycle after the release.
The uplink 1 reset is held past the end of the port's own hold after a
clock stop, so that the case chooses its release edge. The shell's CONTROL
register also resets one domain alone, for a fixed 64 cycles, but no case
uses it. An uplink domain reset comes from stopping its clock, and a downlink
port reset from a silent credit line or a STATUS with ``locked`` = 0.

The cases below check the page change of the dequeue engine under port
resets, the table window of the queue manager and the spacing of sent-count
messages. They are written from the specification and the interface and check
the outcome at the links, the registers and, where the pins cannot show it,
the page chains. Both variants run every case.

=============================  ====================================================  ==================
Case                           Stimulus and pass condition                           Source
=============================  ====================================================  ==================
``engine_page_change_down``    Every uplink keeps packets queued, half of them of    Specification
                               600 to 1,500 bytes for beams 4 and 5, the rest of 48  8.1, 8.6 and 14.2
                               to 600 bytes for the other downlinks. In trial *k*
                               (*k* = 0 to 23) the transmit domain is reset for 64
                               ``tx_sclk`` cycles, as CONTROL[2] does, *k* core
                               cycles after the reader of downlink 1 posts the link
                               read of a page change. The downlinks retrain, and
                               the next trial waits until every queue of downlink
                               1 has been flushed. Once all is idle, every page is
                               on exactly one chain, LINK_FREE equals FREE_PAGES,
                               both are at most 16,256, and FREE_PAGES equals
                               16,384 less the pages on queue chains
``qm_window_tables``           Records wait in queue 40 behind a stopped             Interface 5,
                               modulator. For QCOUNT, QLIMIT, LINK and TAIL the      specification
                               words that the read must return are loaded, a         12.3
                               QSTATE read of queue 40 fills all four data words,
                               and the read of the table must then return exactly
                               the loaded words, 0 above the table's width.
                               Commands with an index out of range (QLIMIT 128 and
                               230, QCOUNT 1,024, QSTATE, HEAD and TAIL 128) and a
                               read of table 0x67 leave TBL_DATA as loaded, and
                               QLIMIT 0 and 102 and QCOUNT 0 keep their values. A
                               QLIMIT or QCOUNT write leaves TBL_DATA as loaded, so
                               a second write that changes only TBL_INDEX writes
                               the same value
``qm_window_counter_ecc``      SCRUB_PERIOD is 0. Two bits are flipped in stored     Interface 5 and
                               QCOUNT word 809 and one bit in word 810. Both reads   8, specification
                               of word 809 give TBL_STATUS 0x2 and the same data,    11.2
                               the read of word 810 gives 0x4 and the written data,
                               and COUNT_ECC then reads 0
``downlink_abort_sync``        The host injects an 800-byte IPv4 packet with a bad   Specification
                               header checksum into queue 0 of an idle router.       3.4, interface
                               Downlink 0 sends K_SOF and K_ABORT and no frame, and  3.2
                               three sent-count messages follow within the spacing
                               that the modulator model checks
=============================  ====================================================  ==================

The modulator model counts the symbol pairs of two K_IDLE outside a frame and
a sent-count message. A K_SYNC and a loss of lock start the count again, and
frames between idle pairs neither add to it nor restart it. A run of more than
256 pairs fails the case when its K_SYNC arrives, and so does a run that
reaches 4,096 pairs.

``engine_page_change_down`` resets the transmit domain instead of forcing the
port state of downlink 1 (section 2.5). A forced port state leaves the
transmit side running, so a record cut in the rewrite stage is never ended and
the port stalls, which cannot happen at the pins. The reset takes every
downlink down, so every packet of the case may be dropped. The port state
reaches the engine a fixed number of core cycles after the reset, and the case
names the engine step that each down met. It finds the link read by the
reader's wait flag (``next_wait``) and reads the page chains through the
simulator.

The window cases load the words that a correct read returns before each read,
because the reference model follows only the QLIMIT entries and expects
TBL_DATA to hold what the host last wrote. The QSTATE read in between puts
other words into the window, so a read that leaves a word alone fails. HEAD
fills all four data words and is not checked for its width. The expected tail
entry and the link of the queue's head page are read through the simulator,
and ``qm_window_counter_ecc`` flips the bits in the counter RAM of the queue
manager (``u_counts``). An uncorrectable word is expected back as stored.

``downlink_abort_sync`` enters the injected packet under the host sequence
number (0xFFFF_FFFF), which has no merge grant, so that its admission is
taken as expected.

4 Full-Rate Runs
================

``make test-full`` runs ``tests/cases/full.list`` outside CI. Each uplink sends
packets of one size at 800 Mb/s for 1 ms to its own downlink, and each run
reports throughput, drops and mean and largest latency per port. The sizes are
48 bytes (8.33 Mpps in all) in both variants and 49 bytes in the access
variant, which is one byte past a 64-bit word and so takes the most core bus
and uplink FIFO words per byte.

The list also holds two other kinds of run. ``engine_rate_chain`` sends
48-byte packets from uplink 0 into one queue of downlink 0 and 1,500-byte
packets from uplinks 1 to 3 to their own downlinks, each at 800 Mb/s, so the
chained reads of one queue wait behind long write bursts. ``engine_rate_26``
sends 26-byte transit packets at 800 Mb/s from every uplink. A 26-byte
transit packet holds a label and a 22-byte IPv4 packet, so the eight-byte tag
of the other runs would fall on the inner header, which ``full_rate`` then
writes over it. These packets carry the six-byte short tag over the end of
the inner destination address and the payload instead, with the inner
checksum made again and the identification field stepped until the tag also
reads back from a popped packet. Each run allows the tail three frame times
of its largest packet after its last uplink frame.

``engine_rate_spread`` sends 48-byte packets at 800 Mb/s from every uplink to
the sixteen beams in turn (0, 4, 8, 12, 1, 5, ...), each uplink one place
after the one before, for 500 µs. Each downlink is then offered 2.083 Mpps
spread evenly over its four beams, in class 1 with the quanta at reset, and
an access downlink sends them as 52-byte frames. The modulators free every
frame as it arrives. Each downlink must deliver every packet, carry at least
98 % of the offered rate from 20 µs after the first packet to the last uplink
frame, and send its last packet within 20 µs of the last one sent to it. The
run reports per downlink the rate, the backlog (packets sent less packets
delivered) at both ends of that interval, the drain time and the largest
latency. The option ``beams=1`` gives each downlink one queue, and
``classes=random`` draws the class of each packet from 0 to 3.

Every line of the list was run once on commit aeb39b8 with the cases of the
dequeue path added, with ``tb/run_cases.py --jobs 3`` on one build of each
variant. The results are given in the following table, with the range over
the four ports. A packet not delivered within the tail counts as dropped. Each
run took 40 to 85 s of wall time.

=====================  =======  ====  ========================  ============  ==============  ========
Run                    Variant  Size  Delivered of sent         Mpps          Latency mean /  Verdict
                                                                              max (µs)
=====================  =======  ====  ========================  ============  ==============  ========
``full_rate``          Access   48    2,083 of 2,083            2.082         3.42–3.64 /     Pass
                                                                              3.99
``full_rate``          Transit  48    2,083 of 2,083            2.128–2.129   4.60–5.64 /     Pass
                                                                              24.56
``full_rate``          Access   49    2,041 of 2,041            2.039–2.040   3.51–3.75 /     Pass
                                                                              3.98
``full_rate``          Access   26    3,796–3,797 of 3,846      3.337–3.338   26.07–26.19 /   Fail
                                                                              29.04
``engine_rate_chain``  Access   48    Port 0: 2,083 of 2,083    2.068         10.12 / 10.67   Pass
                                1500  Ports 1–3: 67 of 67       0.067         34.30–36.60 /
                                                                              36.93
``engine_rate_chain``  Transit  48    Port 0: 2,083 of 2,083    2.116         12.73 / 32.87   Pass
                                1500  Ports 1–3: 67 of 67       0.067–0.068   34.68–36.47 /
                                                                              53.10
``engine_rate_26``     Transit  26    3,759–3,800 of 3,846      3.422–3.460   26.94–32.65 /   Fail
                                                                              38.71
=====================  =======  ====  ========================  ============  ==============  ========

Both 26-byte runs fail on the rate of the four per-port readers, which carry
3.34 Mpps (access) and 3.42 to 3.46 Mpps (transit) of the 3.85 Mpps offered,
so packets back up and admitted packets are still queued when the tail ends.
These runs stay in the list as failing runs.

5 Four-State and Netlist Runs
=============================

Icarus cannot read the SystemVerilog sources, so ``make tb-fourstate`` has
Yosys elaborate them into plain Verilog (``proc``, and ``bwmuxmap`` for the
bit-wise multiplexers that the Verilog writer cannot print, with no
optimization or technology mapping) and runs that in Icarus with the
primitive models. The I/O buffer declarations of the flow stand in for BB
during elaboration. The fabric flop and the SDR I/O flops of the SRAM pads
(``IFS1P3DX``, ``OFS1P3DX``, ``OFS1P3BX``) are taken from the Yosys cell
library, and the block RAM from ``sim/primitives/DP16KD.v``, because the
library declares DP16KD without a body. ``read_slang`` defines ``SYNTHESIS``,
so the run simulates the primitive branches of the RTL. The elaborated
netlist has its variant built in. Every control
output (IRQ_N, MISO, the SRAM address and controls, the credit and downlink
LVDS outputs) is sampled at 40 MHz from 10 us after reset to 40 us and must
never be unknown. The SRAM data buses are pulled low in this run.

``make tb-netlist`` builds the testbench around the netlist that the flow
writes (``router_top_synth.v`` in the folder of the synthesis profile,
``fast`` unless ``TB_NETLIST_PROFILE`` names another) with the Yosys cell
models and runs the ``smoke`` case. A netlist has no observation signals, so only the link-level
checks apply. Both targets fail when their input cannot be made, for example
when the sources do not elaborate in Yosys or the netlist is missing.

Both variants pass the four-state run with 1,200 samples of 80 control
outputs and none unknown, and the smoke case passes on the synthesized access
netlist with all 16 frames intact (``runs/fourstate.md``,
``runs/netlist-smoke.md``). The netlist testbench reads the primitive models
before the Yosys library, because Verilator keeps the first declaration of a
cell, and uses ``sim/primitives/TRELLIS_IO.v`` for the I/O buffer, whose
library model Verilator rejects at the top level. The transit netlist has not
been simulated.

Line coverage is measured by ``make coverage``, which builds both variants
with ``--coverage-line``, runs the CI set and counts the lines under ``rtl/``
(``runs/coverage.md``). The target fails below 90 % and when the figure
cannot be made.

6 Not Covered
=============

TABLE_ERROR cannot be caused from the pins, because the table window adds
check bits on every write, so ``table_error`` upsets the stored words through
the simulator and covers only the label tables. A ``tx_port_rst`` release is
covered by the traffic after it, not by an access placed in its first cycle,
because the reset comes from the port's own state machine. The free chain
reaches one page only with the cut of section 2.5. A record is admitted only
while the free-page account is at least five and allocates at most three
pages, so the account stays at two or more, and the chain holds the account
and the pages still owed to admitted records. Setup and hold on the SRAM
and LVDS pins are left to static timing. The SRAM models place the read data
with the budget's nominal board delays but do not vary them over the corners.
