.. ============================================================================
.. model.rst — reference model of the router core
.. ============================================================================

=====================
Reference Model
=====================

1 Design
========

The reference model is a bit-exact C++17 description of everything the router
decides. It holds the same table words that the hardware holds, and it walks
them the same way. It makes every choice itself: the merge port, the ingress
decision, the policer colour, the admission result and the queue that each
downlink scheduler serves. The RTL gives it only the timing of those choices,
through the observation events of the interface specification, and every event
returns the model's expected value so that the testbench can report the first
difference.

The model is built from these parts:

- ``model/src`` holds the shared primitives (SECDED for any width, CRC-32,
  CRC-8, the WRED LFSR, the one's-complement checksum and the RFC 1624 patch),
  the table compiler, the reference longest-prefix search and the packet model.
- ``model/dpi`` holds the C interface, its SystemVerilog imports and one model
  instance per simulation.
- ``model/cli`` holds a driver that replays a text trace or prints table images.
- ``model/tests`` holds the unit tests, run by ``make model-test``.

The table compiler and the reference search share no code. The compiler turns
a prefix list into sorted intervals, and the search is a one-bit trie, so each
checks the other.

2 Route Images
==============

2.1 Full image
--------------

The compiler sorts the prefixes by first address and length and sweeps them
with a stack of open prefixes. Each point where the longest match changes
starts an interval, and neighbouring intervals with equal results are merged.
The result at address 0 goes into the DEFAULT register, so no entry has key 0.
The intervals are spread evenly over all entries, and every unused entry
repeats the interval before it. The duplicates give a later update a spare
entry within a word or two of any insert. An empty list fills every entry with
the all-ones key and the DEFAULT result. A list that needs more intervals than the table holds is
rejected with the count in the message.

The image is written as leaf words, then separators, then DEFAULT. A full
image takes 4,096 writes for IPv4 and 1,024 for IPv6.

2.2 Hitless update
------------------

An update sweeps the union of the old and new interval starts from address 0
upward. Below the sweep every address answers its new route, above it the old
one. At each point the interval up to the next point is first bounded by an
entry (a split that changes no answer), and its result is then rewritten in
place. An old start that the new list does not need keeps its key and takes its
predecessor's result, so it becomes spare.

A split absorbs the nearest spare entry, on either side, by copying each entry
in between one place toward the gap. A spare entry is one whose removal changes
no answer: an entry followed by another with the same key, or an entry whose
result equals the one before it. The two entries that bound the interval being
rewritten are never taken as spare. Every step leaves the entries sorted, and the steps
that touch one leaf word are merged into one write of that word.

The separator that names a leaf word must be ordered against the leaf write:

- when the word's first key falls, the leaf word is written first and the
  separator after it;
- when the first key rises, the separator is written first.

A rising separator written after its leaf word is not safe. With the leaf word
already holding the higher key, an address between the old and the new key
still walks to that word, finds no key at or below it, and takes the result of
entry 0, which is the right answer for neither table. With the two orders swapped in the
compiler, four of the five tests that replay update sequences fail.

The table below gives the size of typical update sequences, as measured by the
unit tests and the command-line driver.

================================================  ===========  ==========
Update                                            Routes       Writes
================================================  ===========  ==========
40 changes to a table of 300 IPv4 prefixes        300          about 195
Every /32 of a full table moved by one address    8,192        8,190
20 removals and 20 additions, random table        8,192        11,782
================================================  ===========  ==========

Writes are spaced 64 cycles apart, so the last update takes about 7.5 ms. An
update fails, with a message, only when the sweep needs a split and no entry
is spare. The host then has to apply the change in two steps.

3 Decisions Fixed by the Model
==============================

The rules below are needed for a bit-exact comparison and are not stated in
the interface specification. The model follows the RTL of each unit where it
exists.

- An IPv4 header whose IHL covers more bytes than the packet holds is
  MALFORMED. A POP with S = 0 on a packet shorter than 8 bytes is MALFORMED.
  A transit label entry with action 2 or 3 is a LABEL_MISS.
- A punt needs room for its whole record (one header word and the packet in
  words) in the punt FIFO of 1,024 words, and a token. The token bucket holds
  ``PUNT_BURST`` packets, starts with 16, and gains ``PUNT_RATE`` / 65,536
  packets every cycle. Both tests are made at the decision cycle, and a punt
  that fails either one is dropped with reason 10.
- A host packet carries sequence number 0xFFFF_FFFF. INJ_GO is refused when
  the length is 0 or above 1,600, or when fewer data words than the length
  needs were written since INJ_META0.
- The WRED average is updated by every arrival at the queue manager, whatever
  its result, and the idle decay applies at every arrival that finds the queue
  empty. A flush counts as the queue becoming empty.
- Every queue owns one page after reset, so 16,256 pages are free. An admitted
  record takes one page for each page end that its queue's tail reaches or
  passes. A dequeue done makes one page due for each page end that the head
  reaches or passes, and each page-free event returns one due page. A flush
  returns every page of the queue but one at once, with no page-free event.
- ``obs_deq_bytes`` is the record size (descriptor and packet).
- A downlink port that goes down clears ``sent`` and ``freed`` of its four
  beams. Credit events that arrive while it is down still update ``freed``.
- A decision charges its packet's length to ``sent`` and to the class deficit
  at once, and the charge stays open until the rewrite stage takes the
  packet's start word. A start word with ``desc_err`` takes the charge back,
  because the scheduler charges only at the start word and never charges a
  ``desc_err`` record. A port that goes down before the start word takes it
  back too, because the scheduler then stops waiting for the length. The
  refill of the decision is kept in both cases.
- The push label is read from NEXTHOP when the scheduler decides.

With every queue at deficit 0 and the current class at 1 after reset, the
first weighted decision of a beam passes over class 1, because its deficit is
not positive, and serves class 2.

4 Registers
===========

The model mirrors the registers below, at byte offsets within their units.
Writes to other addresses are ignored, and reads of them are not predicted.

=====================  ============================  =======  =================  ===========
Unit                   Register                      Offset   Bits               Reset
=====================  ============================  =======  =================  ===========
shell (0x0000)         ID                            0x000    31:0               0x5052_0001
shell                  VARIANT                       0x004    0                  variant
lookup, policer        TBL_SEL, TBL_INDEX, TBL_CMD   0x000    table window       0
lookup, policer        TBL_DATA[k], k = 0..35        0x100    31:0               0
ingress (0x0030)       DSCP_MAP, 8 words             0x200    8 fields of 4      0
ingress                TC_MAP                        0x220    8 fields of 4      0
ingress                PUNT_DATA                     0x234    31:0               0
ingress                PUNT_RATE                     0x238    15:0               64
ingress                PUNT_BURST                    0x23C    7:0                16
ingress                INJ_META0                     0x240    see below          0
ingress                INJ_META1                     0x244    11:0 (nh)          0
ingress                INJ_DATA                      0x248    31:0               none
ingress                INJ_GO                        0x24C    none               none
qm (0x0060)            FREE_RESERVE                  0x208    14:0               64
qm                     IDLE_SHIFT                    0x20C    4:0                10
qm                     WEIGHTS                       0x210    8 fields of 4      0x9999_9999
qm                     LFSR_SEED                     0x214    31:0               0xACE1_2345
qm                     MIN_TH[p]                     0x300    23:0               0xFF_FFFF
qm                     MAX_TH[p]                     0x304    23:0               0xFF_FFFF
qm                     SLOPE[p]                      0x308    15:0               0
qm                     table 0x62 (queue limit)      window   DATA[0] 23:0       0x10_0000
downlink (0x0020 + p)  QUANTUM[c]                    0x220    15:0               0
=====================  ============================  =======  =================  ===========

A field of 4 bits holds one map entry or weight in its low bits, entry i of a
word at bits 4i + 3 to 4i. DSCP d sits in word d / 8. The WRED profiles step
by 16 bytes with p = 2c + k for class c and colour k, and the quanta step by
4 bytes. INJ_META0 holds the queue in bits 30:24, the protocol in bits 17:16,
push in bit 12 and the length in bits 10:0. A seed of 0 loads 0xACE1_2345. A
read of an empty PUNT_DATA returns 0.

5 Programming Interface
=======================

The C functions below are declared in ``router_model_dpi.h`` and imported by
``router_model_dpi.svh``. Each event function returns 1 when the seen value
equals the model's choice and 0 otherwise. The model always goes on with its
own choice, and ``rm_message`` gives the reason for the last difference.

=================  ===========================================================  ============================
Function           Arguments                                                    Returns
=================  ===========================================================  ============================
rm_init            variant (0 access, 1 transit)                                0
rm_reg_write       cycle, address, data                                         none
rm_reg_read        cycle, address, expected (out)                               1 if the register is modelled
rm_table_write     cycle, table, index, words[36]                               none
rm_mark_bad        table, index                                                 none
rm_compile         route file                                                   writes, or -1
rm_update          route file                                                   writes, or -1
rm_write_get       n, table (out), index (out), words[36] (out)                 1 if n is valid
rm_uplink_frame    port, proto, length, bytes[1600]                             none
rm_visible         cycle, port, length                                          match
rm_grant           cycle, port, seq, expected port and seq (out)                match
rm_decision        cycle, seen[9], expected[9] (out)                            match
rm_enqueue         cycle, queue, result, seq, expected queue and result (out)   match
rm_eligible        cycle, queue                                                 match
rm_schedule        cycle, port, queue, expected queue (out)                     match
rm_dequeue_done    cycle, queue, bytes, expected bytes (out)                    match
rm_page_free       cycle, count                                                 match
rm_flush           cycle, queue                                                 match
rm_frame_start     cycle, port, charged (0 for ``desc_err``)                    none
rm_credit          cycle, port, beam, freed                                     none
rm_port_up         cycle, port                                                  none
rm_port_down       cycle, port                                                  none
rm_output_frame    port, beam, proto, length, crc, bytes[1604] (all out)        1 if a frame was due
rm_message         none                                                         text of the last difference
=================  ===========================================================  ============================

The decision fields are, in order: action, reason, queue, color, nh, proto,
push, length and seq. For a punt or a drop only action, reason and seq are
compared. ``rm_uplink_frame`` takes only frames that the uplink receiver will
accept. ``rm_compile`` and ``rm_update`` build the write list for a route file,
and the testbench sends each write over SPI and passes the same words to
``rm_table_write`` or to ``rm_reg_write``. ``rm_mark_bad`` stands for an
uncorrectable error in one table word until the word is written again.

6 Event Semantics
=================

Every cycle argument is ``core_time``. A choice at cycle t (grant, decision,
enqueue, schedule) sees every event of cycles before t and none of cycle t, so
the testbench passes the events of one cycle in this order:

1. grants, decisions, enqueues and schedule decisions;
2. visible, eligible, credit, port events, start words, dequeue done, page
   free and flush;
3. register writes and reads.

A start word in the cycle that its port goes down is not charged by the
scheduler, so the port event of that cycle is passed first.

The table below gives what each event does in the model.

===============  ===============================================================
Event            Effect
===============  ===============================================================
visible          The port's oldest hidden frame becomes visible, its length is
                 compared.
grant            Round robin from the last granted port plus one, among ports
                 whose oldest frame became visible before this cycle. The
                 packet time is this cycle. The first grant after reset starts
                 at port 0.
decision         The oldest granted packet is checked, looked up, policed and
                 rewritten. A lookup table write made at or after the grant
                 cycle may or may not have been seen, so the table states
                 before each such write are also accepted.
enqueue          The oldest forwarded packet, or the oldest host packet when
                 seq is 0xFFFF_FFFF, is admitted or dropped at this cycle. The
                 port state it tests is that of two cycles earlier, because
                 the queue-state pipeline tests ``port_down`` two cycles
                 before it raises ``obs_enq``.
eligible         E[q] rises by one. The queue must hold an admitted record not
                 yet made eligible.
schedule         The port's decision by strict priority and deficit round robin.
                 The packet's length is charged at once and held open, and its
                 output frame is queued for the port.
start word       The rewrite stage took the start word of the port's last
                 decision. The testbench reads ``sop_seen`` and ``sop_charge``
                 of ``u_downlink.g_port[p]``, which are not among the
                 observation signals. When ``sop_charge`` is 0 the open charge
                 is taken back and the decision's output frame is removed,
                 otherwise the charge is closed. A start word with no open
                 charge does nothing.
dequeue done     The head record leaves its queue, its record size is compared.
page free        The count may not exceed the pages that are due.
flush            The queue is emptied, E[q] is cleared and its pages are due.
port down        ``sent`` and ``freed`` of the port's beams are cleared, and an
                 open charge is taken back as for ``desc_err``.
===============  ===============================================================

7 Command-Line Driver
=====================

``router_model compile <routes>`` prints the writes of a full image, and
``router_model update <old> <new>`` prints the hitless sequence between two
route files. Each line of a route file is a prefix and a next hop, or
``none`` for a route that forces a miss. A route file can also hold table
entries, which are written ahead of the route images:

- ``nexthop <index> <beam> <label>`` for NEXTHOP;
- ``label <label> swap|pop <nh>`` for LABEL_A;
- ``label <label> swap|pop <beam> <policer> <out label>`` for LABEL_B.

``router_model trace <file>`` replays a trace and prints the model's choice
for each event. A line may end with the values seen on the RTL, in the order
of the API arguments, and a difference is printed as a mismatch. The exit code
is 1 if any line differed.

The trace commands are ``variant``, ``routes``, ``update``, ``reg``, ``read``,
``table``, ``frame``, ``visible``, ``grant``, ``decision``, ``enqueue``,
``eligible``, ``schedule``, ``done``, ``free``, ``flush``, ``credit``, ``up``,
``down`` and ``output``. The traces in ``tests/cases/model`` show each one.
A trace has no start-word command, so every decision in it stays charged.

8 Tests
=======

``make model-test`` builds the model with ``g++ -O2``, runs the unit tests,
replays two traces and runs the DPI imports once under Verilator. It prints
``N passed, N failed`` and exits with an error on any failure. A run from a
clean build takes about 60 s of CPU time, of which the tests take 25 s. The
test inputs are generated in memory at run time, except the two route files
and the two traces in ``tests/cases/model``.

The table below lists what the tests check.

=====================================  =====================================================
Test                                   Check
=====================================  =====================================================
SECDED                                 Widths 11, 14, 25, 26, 38, 64 and 360, every single
                                       error corrected and every double error flagged
CRC                                    Check values 0xCBF4_3926 and 0xF4, CRC-32 residue
LFSR                                   First four draws 0x8DE6, 0xF1F5, 0xA837, 0x5F1C
Checksum patch                         200,000 random headers against full recomputation
Full images                            8,192 /32 routes that differ in their top 13 bits,
                                       nested chains for k = 1, 2, 7, 13 and 20, 2,048 IPv6
                                       /128 routes, three typical IPv4 and two typical IPv6
                                       tables, every prefix edge and its neighbours plus
                                       50,000 random addresses against the trie
Hitless updates                        Every intermediate image of 71 update sequences on
                                       small IPv4, IPv6 and nearly full tables, sampled
                                       images of a full-size update
Policer                                Green, yellow and red by hand, ts wrap, dt clamp,
                                       profile 0
WRED                                   Average, drop probability, LFSR use, idle decay,
                                       floor of the weighted step
Ingress                                Each access reason, label swap and pop, punt record,
                                       rate limit, policer colours through the table window
Queue manager                          Limit, reserve and down results, page accounting
Scheduler                              Strict class then deficit order on one beam, beam
                                       round robin and credit
Scheduler charge                       A ``desc_err`` start word restores the deficit and
                                       sent count, and the next four decisions follow the
                                       restored deficit. A charged start word closes the
                                       charge, and a port going down before the start word
                                       restores it
Route files                            Next-hop and label entries at their field limits
Checkers                               A misplaced leaf word, a wrong separator, a plain
                                       rewrite and a trace with a wrong class are caught
=====================================  =====================================================

9 Not Modelled
==============

The model leaves out the following, and the testbench checks them by other
means or not at all:

- link symbols, training, CRC errors and credit-line messages (the testbench
  passes only frames that the receiver accepts, and credit values as events);
- frame loss between the ports and the router, uplink FIFO overflow and the
  uplink sent-count repair;
- timing of any kind, including pipeline latencies, stalls and SRAM bursts;
- SECDED check bits in the table RAMs, scrub, corrected-error counters and
  statistics counters;
- descriptor contents and their errors, which the model learns only from the
  start word of the record;
- frames cut by a flush, or by a port going down after their start word, whose
  expected output frames stay in the port's list for the testbench to discard;
- the table window's busy bit and its 64-cycle spacing.
