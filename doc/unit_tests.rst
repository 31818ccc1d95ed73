.. ============================================================================
.. unit_tests.rst — unit testbenches of the shared and link cells
.. ============================================================================

==================
Cell Unit Tests
==================

1 Design
========

Eight self-checking testbenches in ``tests/unit/`` exercise the shared cells,
the link coding cells, the uplink counters, the downlink scheduler and the
lookup leaf store on their own, so that a
fault in one of them shows up in seconds rather than in a top-level run. Each
testbench is written from the Payload Router Specification and knows nothing
of the cell's internals, except that the FIFO test reads the two binary
pointers of ``async_fifo`` to show that a domain reset never clears them, and
the scheduler test counts the decisions that it takes early from the
scheduler's own decision signals, and the leaf test upsets and inspects the
rows of the leaf's behavioural block RAM model.

``make unit-test`` runs ``tests/unit/run_unit_tests.py``, which builds each
testbench into ``build/unit/<test>/``, runs it and prints one line per test
and a closing line ``N passed, N failed``. At most three tests build or run at
once, and each Verilator build uses one job. A test passes only when the
simulator exits with status 0, the log holds no line starting with ``ERROR``
and the log holds the line ``TEST PASSED``. A missing tool or source file, a
failed build, a build over 120 s or a run over 60 s is a failure, and the
target then exits non-zero. ``make lint-unit``, which ``make lint`` includes,
lints every testbench with Verilator.

The tests and their times on the shared machine are listed below. The times
are from one ``make unit-test`` run with three jobs, 46.5 s in all, and those
of ``downlink_sched`` from a later run of all six. The ``lookup_leaf`` times
are from ``run_unit_tests.py --only lookup_leaf`` on the loaded machine. The
``uplink_counters`` times are from a later ``make unit-test`` run of all
eight on the loaded machine.

===============  ==================================  =========  =========  =======
Test             Cells                               Simulator  Build, s   Run, s
===============  ==================================  =========  =========  =======
secded           ``secded_enc``, ``secded_dec``,     Verilator  45.1       1.3
                 ``secded_correct``
async_fifo       ``async_fifo``, ``sync_bit``        Verilator  19.2       0.1
sync_cells       ``sync_pulse``, ``sync_reset``      Icarus     0.0        0.2
link_crc         ``link_crc32``, ``link_crc8``       Icarus     0.1        3.7
link_manchester  ``link_manchester_tx``, ``_rx``     Icarus     0.1        3.8
uplink_counters  ``uplink_counters``, ``sync_bit``   Icarus     0.1        28.5
downlink_sched   ``downlink_sched`` (access)         Verilator  11.0       1.2
lookup_leaf      ``lookup_leaf``, ``lookup_maint``,  Verilator  66.1       0.4
                 ``lookup_check``, ``lookup_bram``
===============  ==================================  =========  =========  =======

The SECDED build raises Verilator's loop unrolling limit. With the default
limit the cells evaluate their position function on every input change, and
the run takes 86 s instead of 1 s. The FIFO test runs in Verilator because
Icarus rejects ``async_fifo.sv``, which uses ``rd_gray`` and ``rd_ready``
before their declarations.

2 SECDED Codec
==============

The code is the one of the Payload Router Specification, section 11.1. For k
data bits there are r Hamming check bits with 2^r ≥ k + r + 1, and check bit
j sits at codeword position 2^j. The data bits fill the other positions in
ascending order, so d[0] is at position 3 and d[4] at position 9. The stored
word is {p, c[r-1:0], d[k-1:0]}, where p is the parity of all data and check
bits. A single flipped bit anywhere, the parity bit included, must be
corrected and flagged as corrected. Two flipped bits must be flagged as
uncorrectable and never as corrected.

The testbench builds its own reference codeword position by position and
compares every encoded word with it. Each word is then decoded clean, with
every single bit flipped, and with pairs of bits flipped. The sizes and word
counts are listed below. Every pair is tried for the all-zero word and for
the first random word. Every other word gets 16 (all ones and walking one) or
32 (random) random pairs.

=====  ======  ============  ========  ==============
k      r       Stored bits   Words     Double errors
=====  ======  ============  ========  ==============
11     4       16            77        2,448
13     5       19            79        2,582
26     5       32            92        3,440
32     6       39            98        4,026
39     6       46            105       4,726
141    8       150           207       26,638
=====  ======  ============  ========  ==============

Two words for k = 11 are also checked against values encoded by hand. Data
0x001 puts a one at position 3, which sets c[0] and c[1], so the word is
0x9801. Data 0x002 puts a one at position 5, which sets c[0] and c[2], so the
word is 0xA802.

3 Restartable FIFO
==================

The FIFO follows section 4.3 of the Payload Router Specification. A pointer is
cleared only by ``clear``. The side that keeps running discards, and the side
that restarts copies the far pointer while a synchronized ready flag holds the
far side still. No port accepts a transfer while its side is in reset.

The testbench drives a 32-word, 40-bit instance (``ADDR_W = 5``), so the
pointers wrap every few hundred words. Every accepted word carries its
sequence number and a check byte. The writer keeps ``wr_en`` asserted through
each of its resets and the reader keeps ``rd_en`` asserted through each of
its own, so there is an access in the first cycle after every reset. Resets
are asserted at random times and released on a clock edge.

The phases are listed below.

=====================  =====================================  ==============
Phase                  Clocks                                 Amount
=====================  =====================================  ==============
Traffic                100 MHz write, 133.33 MHz read         3,000 words
Traffic                140 MHz write, 100 MHz read, ±1 %      3,000 words
                       drift on each
Full, then empty       as above                               32 words
Write reset alone      as above                               8 resets
Read reset alone       as above                               8 resets
Short resets           as above, 1 to 4 cycles                8 resets
Both sides             as above                               3 resets
``clear``              as above, with both domain resets      1
=====================  =====================================  ==============

The reader checks the following on every word and cycle:

* A word is never corrupt, never older than or equal to the last word read,
  and never one that was not accepted.
* A word may be skipped only if it was accepted before the latest reset
  ended. After a restart only words accepted after that reset can appear.
* The writer reports full while its side is in reset, and the reader offers
  nothing while its own side is in reset.
* ``wr_level`` never exceeds 32 while the writer is usable. It reads 32 when
  full and 0 when empty, and exactly 32 words are accepted from empty with
  the reader stopped.
* During a one-sided or two-sided reset neither binary pointer becomes zero
  and the pointer of the side in reset does not move. The test starts each
  reset with both pointers away from zero.
* Traffic resumes within 2,000 read cycles of every reset, and at the end
  every word accepted after the last reset is read.

Note that the simulation has no metastability, so a pointer that jumps by
several Gray steps does no visible harm here. The pointer rule is therefore
checked on the pointers themselves.

``make unit-test`` also runs the same testbench in Icarus with the timing
options LEVEL_STAGE, EMPTY_STAGE, STEP_STAGE, WRITE_STAGE, SETTLE_STAGE and
READ_COPY set (``tb_async_fifo_options``), once for each setting of READ_GAP
and STEP_AHEAD. In every clock it checks that the held step registers are
one (and two) past their pointers, that the RAM read address copy equals
the read pointer's low bits, that no write lands on a full FIFO, that the
level is never below the words held and that the writer's registered settle
flag equals the end of its settle count.

4 Synchronizers
===============

``sync_pulse`` must deliver one destination pulse, one cycle wide, for every
source pulse when the pulses are spaced by at least three destination cycles.
The testbench sends 500 pulses in each of three clock pairs: 100 MHz into
133.33 MHz, 140 MHz into 100 MHz with ±1 % drift on each, and 100 MHz into
140 MHz with drift. Every pulse must arrive within four destination cycles,
and the counts must match.

``sync_reset`` must assert its output as soon as its input rises, with or
without a clock, and release it on a rising clock edge. The testbench runs
20 resets of random width and one with the clock stopped, on a 3-stage and a
2-stage instance. The output must be high 1 ps after the input rises, and
must fall in the time step of exactly the third (or second) rising edge after
the input falls.

5 Link CRCs
===========

The frame CRC is the one of the Payload Router Specification, section 3.3. It
is the IEEE 802.3 CRC-32 over the start-of-frame byte (0x40 | beam << 2 |
proto) and the packet bytes, and it is sent least significant byte first.
``link_crc32`` is one byte step of the register. The testbench presets the
register to ones, steps through the bytes and complements the result. The
checks are listed below.

=======================================================  ==============================
Input                                                    Expected
=======================================================  ==============================
ASCII "123456789"                                        0xCBF43926
Byte 0x40, then ASCII "123456789"                        0x50CD425E
Every byte from 16 random registers                      bit-serial reference
80 frames of 1 to 1,600 bytes, random beam and protocol  bit-serial reference
The same frames followed by their CRC bytes              register 0xDEBB20E3
The same, with one bit flipped                           any other register value
=======================================================  ==============================

``link_crc8`` computes the CRC-8 of sections 3.4 and 3.5 (polynomial 0x07,
initial 0, most significant bit first) over three bytes. The expected values
below were found by long division by x^8 + x^2 + x + 1. A further 5,000
inputs, walking ones first, are compared with a bit-serial reference.

==================  ==============================================  =======
Bytes               Message                                          CRC-8
==================  ==============================================  =======
80 12 34            ``K_SYNC`` of beam 0, count 0x1234               0xFA
10 02 00            CREDIT, beam 0, freed 0x0200                     0x88
20 00 03            STATUS, locked and ready                         0x4A
==================  ==============================================  =======

6 Credit Line
=============

The credit line follows section 3.5 of the Payload Router Specification.
Messages of 40 bits (0xB5, type, index, value, CRC-8) are sent back to back,
most significant bit first, at 140 MHz / 8. A zero is high then low, and a one
is low then high. A receiver oversamples with its own 140 MHz clock and must
tolerate ±1 %. No transition for 64 samples means the far end is lost.

The sender under test takes 158 messages and each reference coder sends 156.
The message list contains every type and includes values that hold the sync byte, but no
two neighbouring messages form a false sync window with a correct CRC. The
paths checked are listed below.

===================================================  ============================
Path                                                 Check
===================================================  ============================
Sender line, sampled at the sender clock             Every bit period is a valid
                                                     Manchester symbol of the
                                                     stated polarity, and every
                                                     message decodes in order
Sender into a receiver 1 % slow                      Messages in order, none lost
                                                     after the first
Sender into a receiver 1 % fast                      Same
Reference coder 1 % slow into a 140 MHz receiver     Same
Reference coder 1 % fast into the same receiver      Same
Sender line cut and restored                         ``active`` falls 64 to 76
                                                     samples after the last edge
                                                     and returns, and messages
                                                     resume
===================================================  ============================

7 Downlink Scheduler
====================

The scheduler of one access port is driven with eligibility events, request
acceptance after a random wait, start words 3 to 40 cycles after acceptance
(at least 6 cycles apart) and credit updates from a modulator that frees part
of what it has been sent. Each decision draws its packet length (40 to 1,604
bytes) when it is observed, and one in 20 carries ``desc_err``. The reference
is the code of specification section 10 with every earlier packet already
charged, which is the order that the scheduler must reproduce while it takes
decisions before the previous length arrives. Every decision is compared
with the reference, and every queue must be empty once the load stops.

The run has eight phases of 60,000 cycles over one, two or four beams, with
a heavy load that keeps every class backed up, so that deficits run down
between 0 and a packet length, and a light one that empties classes, so
that deficits are zeroed. Quanta are drawn from 0 to 6,000 bytes. The test
fails if no weighted decision on the pending beam was taken early or no beam
was ever held by its credit. A run with seed 1 compared 28,791 decisions,
of which 8,334 were weighted decisions on the pending beam taken early.

8 Lookup Leaf
=============

Both leaf stores are built, the IPv4 one (2,048 words, 32-bit keys, pairs
of entries per check group) and the IPv6 one (512 words, 128-bit keys, one
entry per group), with the behavioural block RAM model and every row
cleared to the all-zero code word. The testbench drives the store's ports
as the table window does and checks it against its own copy of six words,
at indices 0, 1, the last one and three in between. Each word is written
twice with random data, its bits above the table width included, and read
back after each write. A read must return every written bit, zero above the
width, and neither flag.

One lookup every 12 to 15 cycles runs throughout, to a random one of the six
words, with a key that is random or equal to, one below or one above one of
its entry keys. Every compare bit and result is checked 11 cycles after
``lookup_next`` against the word before or after a write in progress. The
test then flips one data bit in row 0 of one word, one check bit in row 1
of another and two bits of one group in row 0 of a third. The reads must
flag the first two as corrected and return the written data, and flag the
third as uncorrectable, and every lookup of the third must show its error.
One scrub tick per row then makes one full pass, after which the counters
must read one uncorrectable and two corrected rows, the two corrected rows
must hold their written codes again, the double error must stay in place
and no other row may change. A rewrite must clear the double error. A run
with seed 1 checked 7,396 IPv4 and 2,043 IPv6 lookups.

9 Uplink Counters
=================

``uplink_counters`` takes one event flag per counter in ``rx_sclk`` and keeps
the counts in ``core_clk`` (Link Ports: Uplink, Downlink, section 7). The
testbench drives the flags just after each ``rx_sclk`` edge, as a register
would, and counts every flag that an edge takes. At every ``core_clk`` cycle
no counter may exceed the events counted so far, and each counter must hold
at least the events taken more than five ``core_clk`` periods earlier. After
each phase the flags stop and every counter must equal its count exactly.
Counter 0 wraps at 32 bits and the others stop at 0xFFFF. The phases are
listed below.

=====================================================  ============================
Phase                                                  Events
=====================================================  ============================
Nominal clocks (140 and 100 MHz), random flags         4,000 cycles, 30 % per flag
Every flag in every ``rx_sclk`` cycle                  2,000 cycles
``core_clk`` at 0.98 of a sixth of ``rx_sclk``         3,000 cycles, every flag
``rx_sclk`` 1 % fast, then 1 % slow                    3,000 cycles each, 50 %
``rx_sclk`` stopped for 2 µs, then restarted           counts held, then 2,000
                                                       cycles at 40 %
Counters 0 and 1 in every cycle                        66,000 cycles, counter 1
                                                       must read 0xFFFF and
                                                       counter 0 above it
Both sides cleared, then random flags                  counts 0 in the clear,
                                                       then 2,000 cycles at 30 %
=====================================================  ============================

10 Fault Detection
==================

Each test was run once against broken copies of its cells, made in the
build folder and not kept in the repository. The link cells were
broken by wrapping the original module, so their internals were not read,
and the uplink counter copies were edited inside the cell. Every copy failed
its test, with the first error shown below.

========================  =================================================  ==========================================
Test                      Planted fault                                      First error
========================  =================================================  ==========================================
secded                    Parity omits the data bits                         K=11 data 001 encoded 1801, expected 9801
secded                    Decoder flips the wrong data bit                   K=11 single error not corrected
secded                    ``corrected`` set for any nonzero syndrome         K=11 double error not flagged
async_fifo                Write reset clears the write pointer               pointer cleared by a domain reset
async_fifo                Read reset clears the read pointer                 pointer cleared by a domain reset
async_fifo                Reader ignores the writer's ready flag             wr_level 63 above depth, words lost
async_fifo                Full compare of a binary pointer on Gray code      wr_level 33 above depth
async_fifo                Writer not full while in reset                     writer not full while its side is in reset
async_fifo_options        WRITE_STAGE full compare on the current pointer    write at pointer 37 with the FIFO full
                          only
async_fifo_options        WRITE_STAGE step not refreshed while blocked       write step 38 is not one past the write
                                                                             pointer 10
async_fifo_options        SETTLE_STAGE flag set a clock early                settle flag 1 held against the settle
                                                                             count 14
async_fifo_options        READ_COPY address copy not stepped on a read       read address copy 0 held against the
                                                                             read pointer 1
sync_cells                Reset asserted on the clock only                   reset not asserted at once
sync_cells                Reset released one stage early                     3-stage release after 2 edges
sync_cells                Pulse only on a rising toggle                      pulse later than four cycles
link_crc                  One CRC bit flipped for byte 0x37                  CRC-32 of "123456789" is 5e701d84
link_crc                  Data byte bit-reversed                             CRC-32 of "123456789" is 1898913f
link_crc                  First CRC-8 byte complemented                      CRC-8 of 80 12 34 is d1, expected fa
link_manchester           Sender line inverted                               0 frames decoded from the sender line
link_manchester           One value bit flipped in STATUS messages           message 2 0 0002, expected number 1
link_manchester           ``active`` held 40 cycles longer                   silence flagged after 104 samples
downlink_sched            Early decision on the pending beam whatever the    early decision on beam 0 could depend on
                          deficit                                            its due charge (assertion, cycle 79)
downlink_sched            The same, with that assertion removed              cycle 690: decision for queue 2, reference 3
downlink_sched            Pending class taken from the class current         early decision on beam 0 whose current
                          before the decision                                class is not the pending one (assertion)
lookup_leaf               Read repack at the row seam takes the high bits    read of index 0 word 5 is 776000ef,
                          of the word                                        written 776efb08
lookup_leaf               Buffer turn one cycle short                        read of index 0 flagged corrected 0
                                                                             uncorrectable 1
uplink_counters           Gray decode takes bit 1 unchanged                  counter 0 reads 13 ahead of 6 events
uplink_counters           Error counters wrap instead of stopping            counter 1 reads 0, 65534 events more
                                                                             than 50.0 ns ago
uplink_counters           One event added per sample whatever the step       counter 0 reads 26, 27 events more than
                                                                             50.0 ns ago
uplink_counters           Two more synchronizer stages                       counter 0 reads 0, 1 events more than
                                                                             50.0 ns ago
uplink_counters           Good-frame count held in the core-side clear       counter 0 reads xxxxxxxx (unknown)
uplink_counters           Gray count held in the port-side clear             counter 0 reads xxxxxxxx (unknown)
========================  =================================================  ==========================================

11 Limits
=========

The following are not covered by these tests:

* The FIFO is tested at one size (32 words of 40 bits). The 512-word and
  other instances are covered only by the top-level testbench.
* A SECDED syndrome beyond k + r with odd parity needs three or more flipped
  bits, and is not checked.
* Metastability is not modelled, so the tests show ordering and protocol, not
  synchronizer resolution.
* ``sync_pulse`` after a reset of one side alone is not checked.
* The uplink counters' 32-bit wrap is not reached, and the skew between the
  bits of a Gray count, which the routed crossing bound covers, is not
  modelled.
* The scheduler test runs the access scheduler (four classes) only, with the
  port up throughout and no flush, so the transit classes, port down and
  flushes are covered only by the top-level testbench.
* The leaf test runs the leaf store alone, so the table window's stream and
  its timing are covered only by the top-level testbench. Lookups are
  spaced 12 cycles or more and the leaf's collision of a write with a
  lookup read of the same row is not modelled by the block RAM model.
* The random seed is fixed, so every run repeats the same cases. The FIFO test
  also passed with 60 other Verilator seeds and random initial values.
