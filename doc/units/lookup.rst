.. ============================================================================
.. lookup.rst — route, label and next-hop lookup unit
.. ============================================================================

======
Lookup
======

1 Design
========

The ``lookup`` unit answers one request every four ``core_clk`` cycles with a
fixed latency. The access router searches the IPv4 and IPv6 sorted interval
tables and the 8,192-entry label table, then reads the next hop of the result.
The transit router reads the 32,768-entry label table only. Every table word
carries SECDED check bits, single errors are corrected in the read path, and
each RAM has its own scrub walker and error counters.

An interval table is a binary search tree of separators over leaf words of
eight sorted entries. The walk compares the key with one separator per level
(``n = 2n + (key >= sep[n])``), reads the leaf word that the last level names
and picks the largest entry whose key is not above the search key. The
sentences below give the cycle of every read, so that each RAM port is shared
without arbitration.

Every request starts its walk on a cycle whose two-bit phase counter is zero.
A port therefore sees each walk level in one fixed slot of every four cycles,
and two levels of the same store never collide when their start cycles differ
modulo four. A request waits up to three cycles for phase zero, and the output
stage holds the response for three cycles less the wait, which makes the
latency fixed.

2 Ports
=======

The ports are those of the unit boundary in the specification and are listed
in the following table.

=================  =====  ======  ===================================================
Port               Dir    Width   Description
=================  =====  ======  ===================================================
core_clk           in     1       Core clock, 100 MHz
core_rst           in     1       Synchronous reset, clears pipeline and counters
lk_req_valid       in     1       Request, at most one in any four cycles
lk_req             in     130     ``lk_req_t``: kind, key
lk_res_valid       out    1       Response, exactly LK_LATENCY cycles after the request
lk_res             out    52      ``lk_res_t``
nh_rd_valid        in     1       Downlink next-hop read, one per cycle
nh_rd_index        in     12      Next hop index
nh_rd_tag          in     2       Returned with the data
nh_rd_done         out    1       Read result, exactly 3 cycles after nh_rd_valid
nh_rd_done_tag     out    2       Tag of the read
nh_rd_label        out    20      Mesh label of the next hop
nh_rd_err          out    1       Uncorrectable error in the next-hop word
scrub_tick         in     1       One scrub step for every RAM
reg_*              \-     \-      Register bus slave, unit 0x0040
=================  =====  ======  ===================================================

3 Timing
========

The latency constants are exported by the module as localparams and are
given in the following table.

==============  ======  =======  ==============================================
Constant        Access  Transit  Meaning
==============  ======  =======  ==============================================
LK_LATENCY      45      9        lk_req_valid to lk_res_valid, cycles
NH_RD_LATENCY   3       3        nh_rd_valid to nh_rd_done, cycles
==============  ======  =======  ==============================================

The access response is computed 40 cycles after the walk starts. The start is
1 to 4 cycles after the request, and the output stage adds 3 to 0 cycles, so
the total is 45 in every case.

The access walk schedule is given in the following table. Start cycles count
from the phase-zero cycle in which the walk starts, and the slot is the start
cycle modulo four.

=========================  ==========================  ======================  =============
Step                       Store                       Start cycle             Slot
=========================  ==========================  ======================  =============
IPv4 levels 0 to 3         Flip-flops, 15 separators   0                       \-
IPv4 levels 4 to 7         Upper store, 2 EBR          2, 5, 8, 11             2, 1, 0, 3
IPv4 levels 8 to 10        Lower store, 5 EBR          14, 17, 20              2, 1, 0
IPv4 leaf word             Leaf store, 42 EBR          23                      3
IPv6 levels 0 to 2         Flip-flops, 7 separators    0                       \-
IPv6 level 3               LUT RAM, 8 separators       2                       2
IPv6 level 4               LUT RAM, 16 separators      6                       2
IPv6 levels 5 to 8         Lower store, 4 EBR          10, 15, 20, 25          2, 3, 0, 1
IPv6 leaf word             Leaf store, 32 EBR          30                      2
Label entry (MPLS)         LABEL_A, 10 EBR             0                       0
Next hop                   NEXTHOP port A, 8 EBR       37                      1
Response                   \-                          40                      \-
=========================  ==========================  ======================  =============

An IPv4 level takes three cycles: the address is presented, the word is
registered, and the decode and 32-bit compare form the next address. An IPv6
level takes five, because the 137-bit word is decoded in two register stages
before the 128-bit compare. A five-cycle step moves the slot by one, so four
IPv6 levels share one port. IPv6 levels 5 to 8 hold each request in a second
register set for the last cycle, because the next request reaches the same
level four cycles later. The route results of all three kinds meet in one
track line, so every request reads the next hop in slot 1 of its cycle 37.

The transit router reads LABEL_B in cycle 0 and answers in cycle 4. LABEL_B
is built as 16 banks of 2,048 words, and each bank's output is registered
before the 16-way bank select. The block clock-to-out of about 5 ns leaves too
little of a 7.5 ns cycle for the select, and Yosys does not map the block's own
output register.

4 Storage
=========

Word widths follow from the SECDED code of the specification, where ``k``
data bits need ``r`` Hamming bits with ``2^r >= k + r + 1`` plus one overall
parity bit. Each store is mapped by Yosys onto DP16KD blocks in the shape that
needs the fewest, as the following table shows.

==================  ======  ======  ======  ===================  ======  ======
Store               Words   Data    Code    Block shape          Blocks  Budget
==================  ======  ======  ======  ===================  ======  ======
IPv4 leaf           2,048   360     370     2,048 x 9, 42 wide   42      \-
IPv4 upper nodes    256     32      39      512 x 36, 2 wide     2       \-
IPv4 lower nodes    2,048   32      39      2,048 x 9, 5 wide    5       \-
IPv4 total                                                       49      50
IPv6 leaf           512     1,128   1,140   512 x 36, 32 wide    32      \-
IPv6 lower nodes    512     128     137     512 x 36, 4 wide     4       \-
IPv6 total                                                       36      38
LABEL_A             8,192   14      20      8,192 x 2, 10 wide   10      10
NEXTHOP             4,096   25      31      4,096 x 4, 8 wide    8       8
Access total                                                     103     106
LABEL_B             32,768  38      45      2,048 x 9, 5 x 16    80      80
==================  ======  ======  ======  ===================  ======  ======

The separators of the top levels are kept out of block RAM for two reasons.
Latency allows no more than about seven three-cycle or four five-cycle levels
after the first compare, and one port has only four slots. IPv4 levels 0 to 3
(15 words of 39 bits) and IPv6 levels 0 to 2 (7 words of 137 bits) are held in
flip-flops, each with its own decoder whose registered output is compared in
cycle 0. IPv6 levels 3 and 4 (24 words) are held in LUT RAM, 70 DPR16X4 cells.
The leaf words are protected as whole words, because one decoder per word
costs fewer block RAM columns than one per entry (IPv4: 42 blocks against 47).

A host access or scrub step decides one cycle ahead that the port is free,
from the registered state of the walk, and then drives the port from
registers, so the block address select, write enable and write data never
depend on logic of the same cycle.

NEXTHOP is a true dual-port RAM. Port A serves the walk, host access and the
scrub, and port B serves the downlinks. The other stores use one write port
and one read port.

5 Error Protection
==================

Every word is written with its check bits and decoded on every read. The
unit's encoder and decoder implement the code of the specification with
check masks computed once per width, because the per-bit position search of
the shared codec makes elaboration of the 360-bit and 1,128-bit leaf words
take minutes. The two were compared bit for bit in simulation. A single
error is corrected in the read path and the response is exact. A double error
in any word that a request reads (separators on its path, leaf word, label
entry, next hop) sets ``ecc_err``, and the response then has ``hit`` cleared
and every other field zero. The word in RAM is not rewritten by a lookup.

Each store has a scrub walker that steps once per ``scrub_tick``. A step reads
the next word in a free slot, writes the re-encoded word back on a single
error and counts the result. The flip-flop separators are checked from their
decoders in the same way. The largest store, LABEL_B, has 32,768 words, so at
the reset SCRUB_PERIOD of 1,024 cycles every word is visited within 0.34 s.
A tick that arrives while the previous step is still waiting is merged with
it.

The IPv4 upper node store and the IPv6 lower node store have no slot reserved
for maintenance, because their four levels take all four. A host access or
scrub step on them waits for a slot whose level is idle. Such a slot is free
whenever the request in that level is of another kind or absent. The uplinks
deliver at most 8.33 Mpps, one request in 12 cycles, so back-to-back requests
last only as long as the ingress backlog and the wait is bounded by it.

6 Table Window
==============

The host reaches every table through the window of the specification at unit
0x0040. A command copies TBL_DATA into one table word, or one table word into
TBL_DATA, and STATUS.busy is set while it runs. TBL_SEL, TBL_INDEX and
TBL_DATA ignore writes while busy is set. A command is ignored while busy, for
an unknown table and for an index out of range.

The tables and their index ranges are given in the following table. Node
indices use the heap numbering of the specification, and the unit routes each
node to the store that holds its level.

=======  ============  ===========  ===========  ========================================
Id       Table         Index        Data bits    Store
=======  ============  ===========  ===========  ========================================
0x01     V4_LEAF       0..2,047     360          IPv4 leaf
0x02     V4_NODE       1..2,047     32           1..15 flip-flops, 16..255 upper, 256..2,047 lower
0x03     V4_DEFAULT    0            13           Register
0x11     V6_LEAF       0..511       1,128        IPv6 leaf
0x12     V6_NODE       1..511       128          1..7 flip-flops, 8..15 and 16..31 LUT RAM, 32..511 lower
0x13     V6_DEFAULT    0            13           Register
0x21     LABEL_A       0..8,191     14           Label table
0x22     NEXTHOP       0..4,095     25           Next-hop table
0x31     LABEL_B       0..32,767    38           Label table (transit only)
=======  ============  ===========  ===========  ========================================

A write sets busy until 64 cycles after the word is written, which keeps
consecutive table writes at least 64 cycles apart. A read clears busy when
TBL_DATA holds the decoded word, zero-extended, and STATUS reports whether the
word needed correction or was uncorrectable. The DEFAULT results are plain
registers without check bits. The transit window holds TBL_DATA[0] and
TBL_DATA[1], and the other data words read as zero.

7 Host Writes Meeting Lookups
=============================

A table write changes one word in one cycle, in a slot that no lookup uses at
that cycle. A lookup that reads the word before that cycle sees the old word,
and one that reads it later sees the new word. A walk reads each word at most
once and reads its last word 37 cycles after it starts, so with writes at
least 64 cycles apart a lookup sees at most one write. The table compiler's
write order then gives it either the old or the new route.

A write to a flip-flop separator takes effect in the decoded copy one cycle
later, so a walk that starts in that cycle compares against the old value. A
downlink read of a next hop in the cycle that the host writes the same word
returns the new word.

8 Registers
===========

The unit registers are listed in the following table. Every counter register
holds two 16-bit saturating counts of scrub results, corrected in bits 15:0
and uncorrectable in bits 31:16, and is cleared when read.

==========  =======================  ======  ===============================
Offset      Name                     Access  Description
==========  =======================  ======  ===============================
0x0000      TBL_SEL                  RW      Table id
0x0004      TBL_INDEX                RW      Entry index
0x0008      TBL_CMD                  W       1 write, 2 read, reads as 0
0x000C      TBL_STATUS               R       [0] busy, [1] uncorrectable, [2] corrected
0x0100+4k   TBL_DATA[k]              RW      Entry bits 32k+31 to 32k, k = 0..35
0x0200      ECC_V4_LEAF              RC      IPv4 leaf (access), LABEL_B (transit)
0x0204      ECC_V4_TOP               RC      IPv4 levels 0 to 3
0x0208      ECC_V4_UPPER             RC      IPv4 levels 4 to 7
0x020C      ECC_V4_LOWER             RC      IPv4 levels 8 to 10
0x0210      ECC_V6_LEAF              RC      IPv6 leaf
0x0214      ECC_V6_TOP               RC      IPv6 levels 0 to 2
0x0218      ECC_V6_L3                RC      IPv6 level 3
0x021C      ECC_V6_L4                RC      IPv6 level 4
0x0220      ECC_V6_LOWER             RC      IPv6 levels 5 to 8
0x0224      ECC_LABEL_A              RC      LABEL_A
0x0228      ECC_NEXTHOP              RC      NEXTHOP
==========  =======================  ======  ===============================

Other addresses read 0xDEAD_BEEF.

9 Responses
===========

The response fields for a hit are given in the following table. A miss, an
invalid next hop, a label below 16 or beyond the table, and an uncorrectable
error all give ``hit`` = 0.

==========  ==================  ==================  ==================  ==================
Field       IP route (access)   Label SWAP (A)      Label POP (A)       Label (transit)
==========  ==================  ==================  ==================  ==================
action      FWD_IP              SWAP                POP                 SWAP or POP
nh          route next hop      entry next hop      entry next hop      0
beam        next hop beam       next hop beam       next hop beam       entry beam
label       next hop label      next hop label      0                   entry label
policer     nh                  nh                  nh                  entry policer
==========  ==================  ==================  ==================  ==================

A transit entry whose action field holds 2 or 3 is treated as invalid.

10 Verification Status
======================

Lint with ``verilator --lint-only -Wall`` passes for both variants, with the
waivers and their reasons in ``rtl/lookup/lookup.vlt``. ``make lint-lookup``
runs it, and ``make synth-lookup`` synthesizes both units and fails when a
block RAM count exceeds its budget or is missing from the report.

Yosys ``synth_ecp5 -nowidelut`` gives the counts in the following table.

=========  ======  ======  ======  ===========  =====
Variant    EBR     LUT4    FF      DPR16X4      CCU2C
=========  ======  ======  ======  ===========  =====
Access     103     19,143  20,605  70           2,147
Transit    80      1,323   1,397   0            49
=========  ======  ======  ======  ===========  =====

The access LUT count is above the 12,000 of the planning estimate. The
largest parts are the decoders and encoders of the wide leaf words (the
1,128-bit decoder alone takes 2,383 LUT4), the flip-flop separator decoders
and the parallel 128-bit compares.

The unit was placed and routed out of context with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static`` and core_clk
constrained to 133.33 MHz, with seeds run side by side. The results are given
in the following table.

=========  ======  =================  =================================================
Variant    Seed    Fmax after route   Note
=========  ======  =================  =================================================
Transit    1       145.05 MHz         Meets 133.33 MHz
Transit    2       136.93 MHz         Meets 133.33 MHz
Access     1, 2    not routed         Stopped at the 50-minute limit, congested
=========  ======  =================  =================================================

The transit figures rose from 96.0 MHz in three steps. The 16-way bank select
after the block clock-to-out was moved behind a register (121.2 MHz), the
maintenance codeword was registered (117.4 MHz, the next path being the write
enable), and maintenance was made to drive the ports from registers decided a
cycle ahead (145.1 MHz). The access runs were placed with an estimated Fmax of 43.6 to
43.8 MHz and were stopped at the 50-minute limit while routing, seed 1 (the
default router) with 12,253 arcs left and seed 2 (router2) with about 22,000
overused wires, so their limiting path is not known. The register read
multiplexer, a 47-deep priority chain in the first version, was replaced by
an indexed select before the runs above. The access placement estimate
remains far below target, and the wide leaf decoders, which gather 370 and
1,140 bits from block RAMs spread along whole rows, are the likely cause.
Pipelining their syndrome trees by block group is the planned next step and
costs up to three cycles, which LK_LATENCY can absorb.

Unit simulations in Verilator with hand-built tables covered 3,000 random
lookups per variant against a plain search of the same entries, single and
double errors in leaf, node, flip-flop and label words, scrub write-back and
counters, and the next-hop port at one read per cycle while the host wrote
the same word. A copy with the leaf compare changed from ``>=`` to ``>``
failed them. A separate simulation compared the unit's encoder and decoder
with the shared SECDED codec for 14 to 128 data bits, every single-bit error
and one double error per position, and a copy with the range check off by one
failed it. These simulations are not part of the repository. The committed
testbench, the four-state run and a netlist simulation have not been run on
this unit.
