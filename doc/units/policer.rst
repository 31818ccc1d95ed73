.. ============================================================================
.. policer.rst — two-rate three-colour marker unit
.. ============================================================================

=======
Policer
=======

1 Design
========

The ``policer`` unit marks each packet green, yellow or red with the
two-rate three-colour marker of the specification, colour-blind, and keeps
one state word per policer: 4,096 in the access router, 2,048 in the transit
router. A state word holds the profile number, the time stamp of the last
update and the two bucket levels. A profile word holds the committed and peak
rates and burst sizes, and profile 0 means not policed.

Every state access is an operation in one pipeline: packets, host reads and
writes of either table, and the scrub steps. Each operation starts on a cycle
whose two-bit phase counter is zero, so any two operations are at least four
cycles apart. Packets take the first free start, a pending host command the
next, and the scrub the rest. The read-modify-write loop closes in exactly
four cycles, so back-to-back packets on one policer run at the full request
rate.

The request entry, the wait for phase zero and the response realignment are
one cell, ``lookup_launch``, shared with the lookup unit. The policer takes
the cell's phase-zero flag as its launch slot, whether or not a packet
waits, so host commands and scrub steps start in the same slots.

2 Ports
=======

The ports are those of the unit boundary in the specification and are listed
in the following table.

==============  =====  ======  ===================================================
Port            Dir    Width   Description
==============  =====  ======  ===================================================
core_clk        in     1       Core clock, 100 MHz
core_rst        in     1       Synchronous reset, clears pipeline and counters
core_time       in     32      Free-running cycle count, time of scrub steps
pol_req_valid   in     1       Request, at most one in any four cycles
pol_req         in     55      ``pol_req_t``: index, length, time_stamp
pol_res_valid   out    1       Response, exactly PL_LATENCY cycles after the request
pol_res         out    3       ``pol_res_t``: color, ecc_err
scrub_tick      in     1       One scrub step for each RAM
reg_*           \-     \-      Register bus slave, unit 0x0050
==============  =====  ======  ===================================================

The index is taken modulo the number of policers, so the transit router
ignores bit 11. PL_LATENCY is 16 cycles in both variants and is exported as a
localparam.

3 Update Rule
=============

Time is counted in ticks of 1,024 cycles, and ``now`` is bits 29 to 10 of the
request time. Tokens are counted in 1/64 byte. For a packet of L bytes on a
policer with a non-zero profile, the unit computes::

   dt   = min((now - ts) mod 2^20, 2^18 - 1)
   tc'  = min(tc + cir * dt, cbs * 64)
   tp'  = min(tp + pir * dt, pbs * 64)
   need = L * 64
   red     if tp' < need
   yellow  if tc' < need, and tp' -= need
   green   otherwise,     and tp' -= need, tc' -= need

and stores ``{profile, now, tp', tc'}``. A red packet still stores the
refilled buckets and the new time stamp. A packet on profile 0 is green and
leaves the word unchanged.

4 Pipeline
==========

The pipeline schedule is given in the following table. Cycles count from the
phase-zero cycle in which the operation starts.

======  ==============================================================
Cycle   Step
======  ==============================================================
0       State RAM read
2       State syndrome and overall parity registered with the raw word
3       State corrected, profile taken from the operations at cycles 7 and 11
4       Profile RAM read, or a host profile write
6       Source of the state chosen from the operations at cycles 10 and 14,
        elapsed time registered
7       Profile decoded, state taken from the chosen source
8       Operands registered, dt clamped to 2^18 - 1
9       cir * dt and pir * dt registered (two MULT18X18D), room below each
        burst size registered, write decision and stamp of the operation
        registered for the forward choice at cycle 6
10      Buckets refilled and clamped, the clamp compared beside the add
11      Colour and new state registered, state RAM written, response formed,
        profile scrub write-back
======  ==============================================================

A request is started 1 to 4 cycles after it is taken and the response is
held 3 to 0 cycles after cycle 11, which gives 16 in every case.

Two operations ahead of an operation in cycle 3 have not yet written their
result when it read the RAM: the one in cycle 7 and the one in cycle 11. The
profile is taken from the nearer of the two that touches the same policer,
else from the RAM. The time stamp and buckets are taken in the same way from
the operations in cycles 11 and 15, of which only those that write are used.
That choice is made a cycle early, against the operations then in cycles 10
and 14, and is registered with the elapsed time, so the index compare, the
subtraction and the clamp fall in separate cycles. The result of the
operation just ahead is registered in its cycle 11, which is this operation's
cycle 7, so the loop needs no stall.

The state word is decoded in two halves of the shared decoder. Cycle 2
registers the syndrome, and cycle 3 decodes a codeword with zero data and
that syndrome, which leaves only the position match in the cycle of the
profile forward. Whether the operation in cycle 10 writes, and which stamp it
stores, are computed in its cycle 9 from the same inputs as the colour logic,
so the forward choice at cycle 6 starts from registers.

5 Storage
=========

The RAM sizes are derived in the following table. A 72-bit state word needs 8
check bits and a 64-bit profile word needs 8.

===========  ========  ======  ======  ==================  ======
RAM          Words     Data    Code    Block shape         Blocks
===========  ========  ======  ======  ==================  ======
State (A)    4,096     72      80      2,048 x 9, 9 x 2    18
State (B)    2,048     72      80      2,048 x 9, 9 wide   9
Profiles     256       64      72      512 x 36, 2 wide    2
===========  ========  ======  ======  ==================  ======

The access router therefore takes 20 blocks and the transit router 11. The
planning estimate of 16 and 8 is below what the state words need, because
4,096 words of 80 bits are 327,680 bits and one block holds 18,432, which
gives at least 17.8 blocks.

6 Host Access and Scrub
=======================

The table window of the specification is at unit 0x0050 with the tables in
the following table.

======  ==========  =========  =========  =========================================
Id      Table       Index      Data bits  Layout
======  ==========  =========  =========  =========================================
0x41    POL_CFG     0..255     64         {pbs, cbs, pir, cir}, 16 bits each
0x42    POL_STATE   policers   72         {profile[71:64], ts[63:44], tp[43:22], tc[21:0]}
======  ==========  =========  =========  =========================================

A command is ignored while STATUS.busy is set, for another table id and for
an index out of range. TBL_SEL, TBL_INDEX and TBL_DATA ignore writes while
busy is set. TBL_DATA[0] to TBL_DATA[2] hold the 72 bits and the other data
words read as zero. Busy clears when the operation completes.

A host state write is an operation like a packet. Packets started before it
use and update the old word, and packets started after it see exactly the
written word, with its profile, time stamp and buckets. A host state read
returns the word as the next packet would see it, including results still in
the pipeline. A profile write takes effect in its own cycle 4, so every
operation started after it uses the new profile.

The scrub keeps one walker for each RAM, and each steps once per
``scrub_tick``. A state step reads the word through the pipeline. When its
profile is non-zero and its raw elapsed time is at least 2^18 - 1 ticks, it
applies the refill for a zero-length packet and stamps the word with the
current time, so the 20-bit stamp never wraps onto a recent value. When the
word had a single error it is written back corrected. A profile step reads
the word in its cycle 4 and writes a corrected word back in cycle 11, a slot
no other operation uses. When the operation just behind it wrote the same
profile, the write-back is dropped because that write replaced the word. Every state
word is visited every 4,096 ticks (0.04 s at the reset SCRUB_PERIOD), well
inside the 2^18-tick clamp.

7 Error Handling
================

Every word is corrected on the fly. An uncorrectable state word, or an
uncorrectable profile word under a non-zero profile, makes the packet red
with ``ecc_err`` set, and the state word is not written. A host read reports
the same conditions in TBL_STATUS. The scrub counts single and uncorrectable
errors in 16-bit saturating counters. A state word that a later operation
takes from the pipeline is not counted twice.

8 Registers
===========

The unit registers are listed in the following table. Every counter is
cleared when read.

==========  ==============  ======  ==================================================
Offset      Name            Access  Description
==========  ==============  ======  ==================================================
0x0000      TBL_SEL         RW      Table id
0x0004      TBL_INDEX       RW      Entry index
0x0008      TBL_CMD         W       1 write, 2 read, reads as 0
0x000C      TBL_STATUS      R       [0] busy, [1] uncorrectable, [2] corrected
0x0100+4k   TBL_DATA[k]     RW      k = 0..2
0x0200      GREEN_COUNT     RC      Green packets, 32-bit saturating
0x0204      YELLOW_COUNT    RC      Yellow packets
0x0208      RED_COUNT       RC      Red packets without error
0x020C      ERROR_COUNT     RC      Packets with ``ecc_err``
0x0210      ECC_STATE       RC      State RAM: [15:0] corrected, [31:16] uncorrectable
0x0214      ECC_PROFILE     RC      Profile RAM: [15:0] corrected, [31:16] uncorrectable
==========  ==============  ======  ==================================================

Other addresses read 0xDEAD_BEEF.

9 Verification Status
=====================

Lint with ``verilator --lint-only -Wall`` passes for both variants. Yosys
``synth_ecp5 -nowidelut`` gives the counts in the following table, with both
products mapped onto MULT18X18D.

=========  ====  =====  =====  ==========  =====
Variant    EBR   LUT4   FF     MULT18X18D  CCU2C
=========  ====  =====  =====  ==========  =====
Access     20    2,280  2,663  2           267
Transit    11    2,126  2,645  2           267
=========  ====  =====  =====  ==========  =====

The unit was placed and routed out of context with ``make ooc-lookup``, which
runs ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static --threads 1`` with core_clk constrained to 133.33 MHz, seeds 1
and 2 side by side and a limit of 30 minutes per run. The results after
routing are given in the following table. Hold time is not reported by this
flow.

=========  ==============  ==============
Variant    Seed 1          Seed 2
=========  ==============  ==============
Access     137.23 MHz      137.10 MHz
Transit    136.20 MHz      147.80 MHz
=========  ==============  ==============

These figures come from commit aad0c54 with the lookup cells of the
lookup rework described in the Lookup unit document, section 10, built with
``make synth-lookup`` and placed with the rule of ``make ooc-lookup`` for
each seed, two runs side by side. The policer's own file is unchanged. Its
state decoder now forms the corrected and uncorrectable flags with a range
compare behind its syndrome register, and the table stores' scrub counts,
which the policer does not use, are taken a cycle later. Both variants meet
133.33 MHz on both seeds, and PL_LATENCY stays at 16. Seed 1 of the access
unit is limited by the state RAM's block output into its raw register
(7.29 ns, 5.05 ns of it the block's clock-to-out) and seed 2 by the time
difference into the refill product (7.29 ns). The transit unit is limited on
seed 1 by the room compare into the synchronous reset of a token register
(7.34 ns) and on seed 2 by the configuration word's raw register through its
decoder (6.77 ns). The figures before, at commit aeb39b8, were 141.78 and
141.58 MHz (access) and 149.32 and 144.26 MHz (transit), and at commit
60495d7, before the launch cell, 136.3 and 137.5 MHz (access) and 140.2 and
144.4 MHz (transit).

An earlier version reached 123.29 and 137.40 MHz on the access unit. Its
seed 1 path ran from the registered new state through the 72-bit encoder to
the data input of a state block (8.1 ns, of which 6.2 ns was routing). The
encoder formed the overall parity as the XOR of the data and the finished
check bits, so that bit came two LUT levels after the others. The shared
encoder now folds the parity onto the data bits whose position holds an even
number of ones, which gives the same code from one flat XOR tree. The
pipeline itself is unchanged.

The launch cell was checked against the request entry and response stage
that the policer and the lookup held before. Both old forms, cut out of
commit aeb39b8 into modules without changing their statements, were proved
equal to the cell with Yosys ``sat -tempinduct`` on a miter, for 8-bit
requests and 6-bit responses. A planted fault in the cell's output slot made
the proof fail. The top-level testbench set (``make test``) passes with the
cell in place, 69 cases in both variants with no known misses. The unit
simulation below was not run again.

A Verilator unit simulation, not part of the repository, compared 6,000
packets per variant with a bit-exact model of the update rule replayed in the
order the pipeline started its operations. Most packets were back to back on
five policers, with host state writes and scrub steps in between, and a time
jump made the scrub re-stamp stale words. Single and double errors in state
and profile words were checked for the response, the write-back and the
counters. It passes on this version. With either bucket forward removed the
same simulation failed in the first version. The committed testbench, the
four-state run and a netlist simulation have not been run on this unit.
