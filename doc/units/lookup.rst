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
each store has its own scrub walker and error counters.

An interval table is a binary search tree of separators over leaf words of
eight sorted entries. The walk compares the key with one separator per level
(``n = 2n + (key >= sep[n])``), reads the leaf word that the last level names
and picks the largest entry whose key is not above the search key. The
logical tables, their host layouts and the walk are those of the
specification. Only the physical storage and the grouping of check bits are
chosen here.

Every request starts its walk on a cycle whose two-bit phase counter is zero.
A port therefore sees each walk level in one fixed slot of every four cycles,
and two levels on one port never collide when their start cycles differ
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
scrub_tick         in     1       One scrub step for every store
reg_*              \-     \-      Register bus slave, unit 0x0040
=================  =====  ======  ===================================================

3 Timing
========

The latency constants are exported by the module as localparams and are
given in the following table.

==============  ======  =======  ==============================================
Constant        Access  Transit  Meaning
==============  ======  =======  ==============================================
LK_LATENCY      47      10       lk_req_valid to lk_res_valid, cycles
NH_RD_LATENCY   3       3        nh_rd_valid to nh_rd_done, cycles
==============  ======  =======  ==============================================

The access response is computed 42 cycles after the walk starts. The start is
1 to 4 cycles after the request, and the output stage adds 3 to 0 cycles, so
the total is 47 in every case. The transit response is computed 5 cycles after
the start, which gives 10.

The access walk schedule is given in the following table. Start cycles count
from the phase-zero cycle in which the walk starts, and the slot is the start
cycle modulo four.

=======================  ==============================  ========================  =============
Step                     Store                           Start cycle               Slot
=======================  ==============================  ========================  =============
IPv4 levels 0 and 1      IPv4 top, LUT RAM port A        0, 2                      0, 2
IPv4 levels 2 and 3      IPv4 top, LUT RAM port B        4, 6                      0, 2
IPv4 levels 4 to 7       IPv4 nodes, port B, 5 EBR       8, 11, 14, 17             0, 3, 2, 1
IPv4 levels 8 to 10      IPv4 nodes, port A              20, 23, 26                0, 3, 2
IPv4 leaf word           IPv4 leaf, 44 EBR               29                        1
IPv6 level 0             Flip-flops, 1 separator         0                         \-
IPv6 levels 1 and 2      IPv6 top, LUT RAM               1, 4                      1, 0
IPv6 levels 3 to 5       One LUT RAM each                7, 10, 13                 3, 2, 1
IPv6 levels 6 to 8       IPv6 nodes, 4 EBR               16, 21, 26                0, 1, 2
IPv6 leaf word           IPv6 leaf, 34 EBR               31                        3
Label entry (MPLS)       LABEL_A, 10 EBR                 34                        2
Next hop                 NEXTHOP port A, 8 EBR           39                        3
Response                 \-                              42                        \-
=======================  ==============================  ========================  =============

An IPv4 top level takes two cycles: the LUT RAM word is registered, then
decoded and compared. An IPv4 node level takes three, with one more register
after the block. An IPv6 LUT RAM level takes three, because the 137-bit word is
decoded into a register before the 128-bit compare. An IPv6 node level takes
five: the block word is registered, the syndrome is registered, the corrected
word is registered and then compared. A five-cycle step moves the slot by
one, so the three node levels share one port, and each copies its request
aside for the last cycle because the next request reaches the same level
four cycles later. The route results of all three kinds meet in one track
line, so every request reads the next hop in slot 3 of its cycle 39. The
label entry is read late, in cycle 34, so that its result joins the track
line where the IPv6 route does and is not carried through 34 stages.

The search keys wait in a ring of 16 words of LUT RAM, written when a walk
starts, one word per four-cycle frame. A request started in frame *f* is in
frame *f* + *c*/4 at its cycle *c*, so each reader knows how many frames back
its key lies. Every IPv6 compare after level 0 and the label read load the key
into one of three port registers in the cycle before they use it, which
replaces a 128-bit register per walk level. The readers and their ports are
given in the following table.

======  =============================================  ==============================
Port    Reads (cycle of the read)                      Frames back by phase 0, 1, 2, 3
======  =============================================  ==============================
0       IPv6 levels 1 to 4 (2, 5, 8, 11)               2, 1, 0, 2
1       IPv6 levels 5 to 8 (14, 19, 24, 29)            6, 7, 3, 4
2       Label address (33), IPv6 leaf compare (34)     8, 8, 8, 8
======  =============================================  ==============================

The IPv4 keys, 32 bits wide, still move through one register per level.

The leaf stores are read through the block output register, so a leaf word
reaches its check groups four cycles after its address, decoded and
registered. The IPv4 entry compares are registered in the next cycle. The
IPv6 keys are compared in two 64-bit halves whose results are combined a
cycle later. IPv4 routes join the track line in cycle 35 and IPv6 routes in
cycle 38.

The transit router reads LABEL_B in cycle 0 and answers in cycle 5. LABEL_B
is built as 16 banks of 2,048 words, each bank's output is registered before
the 16-way bank select, and the 45-bit word is decoded with its syndrome
registered, which is one cycle more than the first version.

4 Storage
=========

Word widths follow from the SECDED code of the specification, where ``k``
data bits need ``r`` Hamming bits with ``2^r >= k + r + 1`` plus one overall
parity bit. The leaf words are not protected as one word. Each IPv4 pair of
entries (90 bits) and each IPv6 entry (141 bits) is one check group, so that
the decoder and the key compares of an entry sit beside the blocks that hold
it, and only a compare bit, a 13-bit result and an error bit per entry leave
the group. A word-wide decoder gathers the whole word from every block of the
row into one place, which the first version could not route. The group sizes
are the smallest that fit the EBR budget, as the following table shows.

================  ========  ==========  ==============  ======  ======
Leaf              Group     Group code  Word code bits  Blocks  Budget
================  ========  ==========  ==============  ======  ======
IPv4, per entry   45        52          416             47      \-
IPv4, per pair    90        98          392             44      45
IPv6, per entry   141       150         1,200           34      34
================  ========  ==========  ==============  ======  ======

The IPv4 leaf is built from 2,048 x 9 blocks, and per entry it would need 47
blocks, which with the 5 node blocks exceeds the IPv4 budget of 50. The IPv6
leaf is built from 512 x 36 blocks. Both leaves read through port A with the
output register enabled (``REGMODE = OUTREG``) and are written through the
other port. The blocks are instantiated directly, because Yosys maps no
output register. Simulation uses a behavioural model of the same latency.

The stores and their block counts are given in the following table.

==================  ======  ======  ======  ====================  ======  ======
Store               Words   Data    Code    Form                  Blocks  Budget
==================  ======  ======  ======  ====================  ======  ======
IPv4 top            16      32      39      LUT RAM, 2 ports      0       \-
IPv4 nodes          2,048   32      39      2,048 x 9, 5 wide     5       \-
IPv4 leaf           2,048   360     392     2,048 x 9, 44 wide    44      \-
IPv4 total                                                        49      50
IPv6 level 0        1       128     137     Flip-flops            0       \-
IPv6 top            8       128     137     LUT RAM               0       \-
IPv6 levels 3 to 5  8, 16,  128     137     LUT RAM, one each     0       \-
                    32
IPv6 nodes          512     128     137     512 x 36, 4 wide      4       \-
IPv6 leaf           512     1,128   1,200   512 x 36, 34 wide     34      \-
IPv6 total                                                        38      38
LABEL_A             8,192   14      20      8,192 x 2, 10 wide    10      10
NEXTHOP             4,096   25      31      4,096 x 4, 8 wide     8       8
Access total                                                      105     106
LABEL_B             32,768  38      45      2,048 x 9, 5 x 16     80      80
==================  ======  ======  ======  ====================  ======  ======

The IPv4 node store holds levels 4 to 10 at their heap indices 16 to 2,047.
Levels 4 to 7 read port B in all four slots and levels 8 to 10 read port A,
whose fourth slot is left to host access and the scrub. The top separator
levels of both trees are kept in LUT RAM with one decoder per read port, in
place of a decoder per separator, and IPv6 level 0 stays in flip-flops
because it is compared in the start cycle.

A host access or scrub step decides one cycle ahead that the port is free,
from the registered state of the walk, and then drives the port from
registers. A host read leaves its decoded word in the store's write register,
which holds it until the next maintenance operation, and the window copies it
from there into TBL_DATA. A scrub write-back in a node store takes the
corrected data into the same register and encodes it a cycle later, so no
path runs a decoder into an encoder. A leaf store works the same way. The
data part of its write register takes the window data of a host write or the
decoded word of a maintenance read, its check bits are encoded from that
register a cycle later, and a scrub word is written back only when a group
was corrected. The leaf stores register the address once more at the blocks,
and write a cycle after the read port last held a lookup address, so a write
never meets a lookup read of the same word.

NEXTHOP is a true dual-port RAM. Port A serves the walk, host access and the
scrub, and port B serves the downlinks. The other stores use one write port
and one read port.

5 Error Protection
==================

Every word is written with its check bits and decoded on every read, with the
shared SECDED encoder and decoder. A single error is corrected in the read
path and the response is exact. A double error in any word or group that a
request reads (separators on its path, any group of its leaf word, label
entry, next hop) sets ``ecc_err``, and the response then has ``hit`` cleared
and every other field zero. The word in RAM is not rewritten by a lookup.

Each store has a scrub walker that steps once per ``scrub_tick``. A step reads
the next word in a free slot, writes the re-encoded word back when it was
corrected and none of its groups was uncorrectable, and counts the result. A
leaf word is counted once, however many of its groups were corrected. The
largest store, LABEL_B, has 32,768 words, so at the reset SCRUB_PERIOD of
1,024 cycles every word is visited within 0.34 s. A tick that arrives while
the previous step is still waiting is merged with it.

Every store leaves at least one slot in four to maintenance, so a host
access or scrub step waits at most three cycles for its port. The busiest
stores are the IPv4 node store and the IPv6 node store, with three of four
slots used by the walk, and the IPv4 top store with two. Measured under
back-to-back IPv4 and IPv6 requests, a host read of a node took at most 12
cycles from TBL_CMD to the clearing of busy.

6 Table Window
==============

The host reaches every table through the window of the specification at unit
0x0040. A command copies TBL_DATA into one table word, or one table word into
TBL_DATA, and STATUS.busy is set while it runs. TBL_SEL, TBL_INDEX and
TBL_DATA ignore writes while busy is set. A command is ignored while busy, for
an unknown table and for an index out of range.

The table and index are decoded into a store and a local address in a
register, and a write of TBL_CMD is registered before it is checked against
that decode. A command therefore starts one cycle after its register request,
and busy is set one cycle later than the request. Because the register bus
acknowledges a request one cycle after it, a STATUS read that follows the
acknowledge already sees busy. The window registers ignore writes in the
cycle between the request and the start.

The tables and their index ranges are given in the following table. Node
indices use the heap numbering of the specification, and the unit routes each
node to the store that holds its level.

=======  ============  ===========  ===========  ==============================================
Id       Table         Index        Data bits    Store
=======  ============  ===========  ===========  ==============================================
0x01     V4_LEAF       0..2,047     360          IPv4 leaf
0x02     V4_NODE       1..2,047     32           1..15 IPv4 top, 16..2,047 IPv4 nodes
0x03     V4_DEFAULT    0            13           Register
0x11     V6_LEAF       0..511       1,128        IPv6 leaf
0x12     V6_NODE       1..511       128          1 flip-flops, 2..7 IPv6 top, 8..63 levels 3
                                                 to 5, 64..511 IPv6 nodes
0x13     V6_DEFAULT    0            13           Register
0x21     LABEL_A       0..8,191     14           Label table
0x22     NEXTHOP       0..4,095     25           Next-hop table
0x31     LABEL_B       0..32,767    38           Label table (transit only)
=======  ============  ===========  ===========  ==============================================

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
once and reads its last word 39 cycles after it starts, so with writes at
least 64 cycles apart a lookup sees at most one write. The table compiler's
write order then gives it either the old or the new route.

A write to an IPv4 top separator on port A while port B reads the same word
returns the written word to port B. A write to the IPv6 level-0 separator
takes effect in its decoded copy one cycle later, so a walk that starts in
that cycle compares against the old value. A downlink read of a next hop in
the cycle that the host writes the same word returns the new word.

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
0x0208      ECC_V4_NODES             RC      IPv4 levels 4 to 10
0x020C      ECC_V6_L5                RC      IPv6 level 5
0x0210      ECC_V6_LEAF              RC      IPv6 leaf
0x0214      ECC_V6_TOP               RC      IPv6 level 0
0x0218      ECC_V6_L3                RC      IPv6 level 3
0x021C      ECC_V6_L4                RC      IPv6 level 4
0x0220      ECC_V6_NODES             RC      IPv6 levels 6 to 8
0x0224      ECC_LABEL_A              RC      LABEL_A
0x0228      ECC_NEXTHOP              RC      NEXTHOP
0x022C      ECC_V6_L12               RC      IPv6 levels 1 and 2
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
block RAM count exceeds its budget or is missing from the report. Synthesis
defines ``SYNTHESIS`` and reads the block RAM declaration in
``lookup_dp16kd.sv``, so that the leaf stores use the block output register.
Without the define the behavioural leaf model is mapped by Yosys, with the
same latency and a fabric output register.

Yosys ``synth_ecp5 -nowidelut`` gives the counts in the following table.

=========  ======  ======  ======  ===========  =====
Variant    EBR     LUT4    FF      DPR16X4      CCU2C
=========  ======  ======  ======  ===========  =====
Access     105     17,319  9,951   291          1,519
Transit    80      1,393   1,394   0            49
=========  ======  ======  ======  ===========  =====

The access unit meets the EBR budget and the budget of 10,000 flip-flops. It
does not meet the 12,000 LUT4 of the planning estimate. The check logic
alone takes most of it: the eight 141-bit IPv6 entry decoders take about 320
LUT4 each and their encoders about 150 each, the four IPv4 pair decoders and
encoders about 1,300 together, and every LUT RAM and node level one 137-bit
decoder and encoder pair. The compares of 128-bit keys add 1,519 carry cells.

Every leaf and table store already has one encoder, which serves both host
writes and scrub write-backs. Correcting only the entry that the walk selects
was considered and not adopted. The select depends on the compare of every
key in the leaf word, so a single error in a key that is compared before
correction can pick the wrong entry, and the response would then not be
corrected on the fly. Only the 13-bit result fields could be corrected after
the select, which would save about a tenth of each entry decoder.

The unit was placed and routed out of context with ``make ooc-lookup``,
which runs ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --threads 1`` with core_clk constrained to
133.33 MHz, seeds 1 and 2 side by side and a limit of 30 minutes per run. The
access results of each step are given in the following table.

=====================================================  ======  ======  ===========  ===========
Version                                                LUT4    FF      Seed 1       Seed 2
=====================================================  ======  ======  ===========  ===========
Whole-word check bits (first version)                  19,143  20,605  not routed   not routed
Check group per entry or pair, block output register   16,937  11,944  56.57 MHz    62.72 MHz
LUT RAM top levels, key ring, window capture           16,778  9,996   69.08 MHz    68.19 MHz
Write-back load enables from registers                 18,755  9,928   76.32 MHz    stopped
Host read data held in the write register              17,222  9,928   80.07 MHz    83.39 MHz
Table command registered, leaf check bits from FFs     17,319  9,951   81.02 MHz    not routed
=====================================================  ======  ======  ===========  ===========

Seed 2 of the fourth version was stopped during placement to free a slot
for the next version. The first version was placed with an estimated 43.6 MHz
and did not finish routing within 50 minutes. With the leaf words split into
check groups the design routes in about 20 minutes. The paths that then
limited it were control paths that fan out across the leaf rows: the
window's capture enable, driven by the done flag of a distant store through
the store select into 1,152 register enables (15.1 ns of routing), and the
load enable of the 1,200-bit write register of the IPv6 leaf (11.7 ns of
routing). Both were moved onto registers.

The fifth version was limited on seed 2 by a path from TBL_INDEX through the
table range decode and the command decode into the load enables of TBL_DATA
(12.0 ns, of which 8.9 ns is routing), and on seed 1 by the host and scrub
write path of the IPv6 leaf, from the state register through the source
select of 1,128 bits and the entry encoders into the write register (12.5
ns). In the final version the decoded table and the command are registered
(section 6), and the leaf encoders work from the data part of the write
register alone (section 4). The shared encoder also forms its overall parity
as one flat XOR of the data bits, in place of a second tree behind the check
bits, which gives the same code. The rewritten encoder was compared with the
previous one on every unit vector and 2,000 random words at nine widths from
11 to 282 bits, with no difference, and the comparison failed on a planted
inversion of the parity bit.

Neither path limits seed 1 of the final version, which is limited by the
IPv4 leaf decode (12.3 ns). The read data leave a block at the far
end of the leaf row and reach the decoder of group 0 after 3.7 ns of
routing, and the syndrome and the correction then take nine LUT levels in
the same cycle. The next step registers the syndrome with the raw group, as
the IPv6 node store and LABEL_B already do, which adds one cycle to the leaf
read and takes LK_LATENCY to 48. Seed 2 of the final version was placed
with an estimated 73.01 MHz and still had 9,910 overused wires when the
30-minute limit stopped its routing, so it has no routed figure. The access unit does not meet
133.33 MHz out of context in this version.

The transit results are given in the following table.

=========================================  ===========  ===========
Version                                    Seed 1       Seed 2
=========================================  ===========  ===========
First version                              145.05 MHz   136.93 MHz
Shared codec, one decode stage             127.63 MHz   135.54 MHz
Syndrome registered (LK_LATENCY 10)        133.96 MHz   129.05 MHz
Write-back source select from a register   141.32 MHz   137.87 MHz
Host read data held in the write register  148.96 MHz   139.76 MHz
Table command registered                   144.28 MHz   146.82 MHz
=========================================  ===========  ===========

Unit simulations in Verilator with hand-built tables covered about 3,700
random lookups per variant against a plain search of the same entries,
single and double errors in IPv4 pair groups, IPv6 entry groups, node,
LUT RAM and label words, scrub write-back and counters, and the next-hop port
at one read per cycle while the host wrote the same word. Host reads of the
IPv4 and IPv6 node stores under back-to-back lookups of one kind, which take
every walk slot of the store, completed within 12 and 14 cycles. Two planted
faults were run against the same simulation. An IPv4 leaf compare changed
from ``>=`` to ``>`` gave 141 errors, and the free slot of the IPv4 node store
taken by the walk held a host read past the 400-cycle limit. The
simulations pass on the final version, with 3,675 access and 3,002 transit
responses checked. These
simulations are not part of the repository. The committed testbench, the
four-state run and a netlist simulation have not been run on this unit.
