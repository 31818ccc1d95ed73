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
LK_LATENCY      57      10       lk_req_valid to lk_res_valid, cycles
NH_RD_LATENCY   3       3        nh_rd_valid to nh_rd_done, cycles
==============  ======  =======  ==============================================

The access response is computed 52 cycles after the walk starts. The start is
1 to 4 cycles after the request, and the output stage adds 3 to 0 cycles, so
the total is 57 in every case, the most that the unit boundary of the
specification allows. The ingress matches results to packets by order and
holds at most 32 packets between grant and decision, and with LK_LATENCY =
57 and PL_LATENCY = 16 a packet stays at most 17 + 57 + 16 + 5 + 1 = 96 cycles, which is 24
packets at one packet every four cycles. The transit response is computed 5
cycles after the start, which gives 10.

The request entry, the wait for phase zero and the output stage are one
cell, ``lookup_launch``, which the policer uses as well.

The access walk schedule is given in the following table. Start cycles count
from the phase-zero cycle in which the walk starts, and the slot is the start
cycle modulo four.

=========================  ==============================  ========================  =============
Step                       Store                           Start cycle               Slot
=========================  ==============================  ========================  =============
IPv4 levels 0 and 1        Copies of nodes 1 to 3          0                         \-
IPv4 copy reload           IPv4 top, LUT RAM port A        every frame               0, 1, 2
IPv4 levels 2 and 3        IPv4 top, LUT RAM port B        2, 5                      2, 1
IPv4 levels 4, 6, 8, 10    IPv4 nodes, port B, 5 EBR       8, 17, 26, 35             0, 1, 2, 3
IPv4 levels 5, 7, 9        IPv4 nodes, port A              12, 21, 30                0, 1, 2
IPv4 leaf rows 0 and 1     IPv4 leaf, 49 EBR               39, 40                    3, 0
IPv6 level 0               Root register                   0                         \-
IPv6 root reload           IPv6 top, LUT RAM               every frame               0
IPv6 levels 1 and 2        IPv6 top, LUT RAM               1, 6                      1, 2
IPv6 levels 3 to 5         IPv6 middle, LUT RAM            10, 15, 20                2, 3, 0
IPv6 levels 6 to 8         IPv6 nodes, 4 EBR               24, 29, 34                0, 1, 2
IPv6 leaf rows 0 and 1     IPv6 leaf, 34 EBR               39, 40                    3, 0
Label entry (MPLS)         LABEL_A, 10 EBR                 42                        2
Next hop                   NEXTHOP port A, 8 EBR           49                        1
Response                   \-                              52                        \-
=========================  ==============================  ========================  =============

The IPv4 walk compares the key with nodes 1 to 3 in its start cycle, from
register copies, and so settles levels 0 and 1 at once. Port A of the IPv4
top store reads node 1, 2 and 3 in slots 0, 1 and 2 of every frame and
reloads the copies from the corrected word, so a write or scrub of one of
these nodes reaches its copy within seven cycles, and slot 3 is left to
host access and the scrub. Levels 2 and 3 read port B and take three cycles
each: the LUT RAM read is registered, then the syndrome, and the third
cycle corrects the word and compares it. The read address is selected by
the phase alone from registered node numbers. The walk takes the word
corrected from the syndrome alone, which differs from the exact word only
when the overall parity, formed in the compare cycle, shows a double error.
The word is then flagged uncorrectable and the lookup's route discarded.
Host access and the scrub take the exact word and its flags from one more
register, a cycle later.

An IPv4 node level takes four cycles: the block word is registered, its
syndrome is registered, and the fourth cycle corrects the word and compares
it. With four cycles per level, consecutive levels on one port would meet in
one slot, so the levels alternate between the two ports, odd levels on port
A and even levels on port B, and every second step is five cycles long. Each
port then sees its levels in distinct slots, and port A keeps slot 3 for host
access and the scrub. The node number and error flag of the level in flight
travel beside the read in three registers per port, because a level that
starts five cycles after the one before finds its node register already
loaded by the next request.

An IPv6 LUT RAM level takes four cycles: the read register, the syndrome
register, the corrected word register and the 128-bit compare. The levels of
one store start five cycles apart so that each keeps its own slot. These two
stores take their read address a cycle ahead, with lookup_next, and register
it beside the RAM together with the maintenance address, so that the address
fans out to the LUT RAM cells from one flip-flop per bit. The address is
selected by the phase alone, and a level that reads right after the compare
of the level before (level 3) takes its node straight from that compare. An
IPv6 node level takes five cycles: the block word is registered, the
syndrome is registered, the corrected word is registered and then compared.
The node of the level in flight travels beside the read of each IPv6 store
in the same way as for the IPv4 node store. The route results of all three
kinds meet in one track line, so every request reads the next hop in slot 1
of its cycle 49, and the next-hop port is claimed in the cycle before for
every request, whatever its route. The label entry is read late, in cycle 42, so that its
result joins the track line near the routes and is not carried through 42
stages.

The IPv6 root (node 1) is compared with the key in the start cycle, before
any read of the walk could return. Its decoded word is therefore held in a
register, which is reloaded from slot 0 of the IPv6 top store in every
frame. A write or scrub of node 1 reaches the register within seven cycles.

The search keys wait in a ring of 16 words of LUT RAM, written when a walk
starts, one word per four-cycle frame. A request started in frame *f* is in
frame *f* + *c*/4 at its cycle *c*, so each reader knows how many frames back
its key lies. Every IPv6 compare after level 0, the label read and the leaf
keys load the key into one of three port registers in the cycle before they
use it, which replaces a 128-bit register per walk level. The IPv4 node
levels read a second ring of 16 words of 32 bits through two more ports, one
for each port of the node store. The levels behind one port compare in
different slots, so each port has one 32-bit compare. The readers and their
ports are given in the following table.

======  =============================================  ==============================
Port    Reads (cycle of the read)                      Frames back by phase 0, 1, 2, 3
======  =============================================  ==============================
0       IPv6 levels 1, 2, 4, 5 (3, 8, 17, 22)          2, 4, 5, 0
1       IPv6 levels 6 to 8 (27, 32, 37)                8, 9, \-, 6
2       IPv6 level 3 (12), label address (41), leaf    3, 10, \-, 10
        keys (43)
IPv4 A  IPv4 levels 5, 7, 9 (14, 23, 32)               8, \-, 3, 5
IPv4 B  IPv4 levels 4, 6, 8, 10 (10, 19, 28, 37)       7, 9, 2, 4
======  =============================================  ==============================

IPv4 levels 2 and 3 take the key from two registers. Each leaf
store holds the key it compares from the cycle before its first row is
decoded. The two leaves read in the same cycles, which is possible because a
request walks either the IPv4 or the IPv6 table, never both.

The leaf stores are read through the block output register, and every row is
registered once more in the fabric beside its block column, so that a check
group gathers its bits from flip-flops rather than from block outputs spread
over several columns. Each leaf word is kept as two rows that are read in
consecutive cycles. A row reaches its check groups four cycles after its
address, the syndrome is registered with the raw row, and the corrected row
is registered in the next cycle. The entry compares of each row are
registered in the next cycle. The IPv6 keys are compared in two 64-bit
halves, whose greater, equal and lower-half results are registered for each
row and combined into the entry's compare bit in the next cycle. The route
of row 0 is selected into a register while row 1 is compared, and the last
cycle chooses between it and the four entries of row 1. IPv4 routes join
the track line in cycle 48 and IPv6 routes, one cycle later for the halves,
in cycle 49, which is the cycle in which the next-hop read takes them.

The transit router reads LABEL_B in cycle 0 and answers in cycle 5. LABEL_B
is built as 16 banks of 2,048 words, each bank's output is registered before
the 16-way bank select, and the 45-bit word is decoded with its syndrome
registered.

4 Storage
=========

Word widths follow from the SECDED code of the specification, where ``k``
data bits need ``r`` Hamming bits with ``2^r >= k + r + 1`` plus one overall
parity bit. The leaf words are not protected as one word. Each IPv4 pair of
entries (90 bits) and each IPv6 entry (141 bits) is one check group, so that
the decoder and the key compares of an entry sit beside the blocks that hold
it, and only a compare bit, a 13-bit result and an error bit per entry leave
the group. The group sizes are the smallest that fit the EBR budget, as the
following table shows.

================  ========  ==========  ==============  ====================  ======
Leaf              Group     Group code  Row code bits   Form                  Blocks
================  ========  ==========  ==============  ====================  ======
IPv4, per entry   45        52          208             4,096 x 4             52
IPv4, per pair    90        98          196             4,096 x 4             49
IPv6, per entry   141       150         600             1,024 x 18            34
================  ========  ==========  ==============  ====================  ======

A leaf word is kept as two rows of four entries, and a lookup reads both rows
through the same port in consecutive cycles. Four entry compares and the
decoders of one row therefore serve the eight entries of a word, where a
word-wide row needs twice as many. The IPv4 leaf takes 49 blocks in this form
against 44 for one row of 392 bits in 2,048 x 9 blocks, and the five blocks
buy about 650 LUT4 of decoders, encoders and compares. The IPv6 leaf takes
34 blocks in either form. Both leaves read through port A with the output
register enabled (``REGMODE = OUTREG``) and are written through port B. The
blocks are instantiated directly, because Yosys maps no output register.
Simulation uses a behavioural model of the same latency. Every row is
registered once more in the fabric after the block output register
(section 3), which takes 196 flip-flops in the IPv4 leaf and 600 in the
IPv6 leaf.

The stores and their block counts are given in the following table. The
synthesis target fails when the access unit takes more than 110 blocks or
the transit unit more than 80.

==================  ======  ======  ======  ====================  ======
Store               Words   Data    Code    Form                  Blocks
==================  ======  ======  ======  ====================  ======
IPv4 top            16      32      39      LUT RAM, 2 ports      0
IPv4 nodes          2,048   32      39      2,048 x 9, 5 wide     5
IPv4 leaf           4,096   180     196     4,096 x 4, 49 wide    49
                    rows
IPv4 total                                                        54
IPv6 top            8       128     137     LUT RAM               0
IPv6 middle         64      128     137     LUT RAM               0
IPv6 nodes          512     128     137     512 x 36, 4 wide      4
IPv6 leaf           1,024   564     600     1,024 x 18, 34 wide   34
                    rows
IPv6 total                                                        38
LABEL_A             8,192   14      20      8,192 x 2, 10 wide    10
NEXTHOP             4,096   25      31      4,096 x 4, 8 wide     8
Access total                                                      110
LABEL_B             32,768  38      45      2,048 x 9, 5 x 16     80
==================  ======  ======  ======  ====================  ======

The access image takes 185 + 5 = 190 of the 208 blocks of the device with
this lookup.

The IPv4 node store holds levels 4 to 10 at their heap indices 16 to 2,047.
Levels 4, 6, 8 and 10 read port B in all four slots and levels 5, 7 and 9
read port A, whose fourth slot is left to host access and the scrub. The IPv6 top store
holds nodes 1 to 7 and the IPv6 middle store nodes 8 to 63, each at its heap
index. Each store has one decoder per read port, shared by the levels that
read it in different slots. Tables of 64 words or less are held in LUT RAM,
because a block read would feed the decoder from its clock-to-out.

Host access and the scrub of every store are run by one sequencer cell,
``lookup_maint``, which the table stores and the leaves share. A leaf uses
its two-row form, in which a host read takes both rows and a host write
waits for the window's stream and encodes both rows before it writes. A host
access or scrub step decides one cycle ahead that the port is free, from the
registered state of the walk, and then drives the port from registers. A host read leaves its decoded word in the store's write register,
which holds it until the next maintenance operation, and the window copies it
from there into TBL_DATA. The decoders also return the corrected check bits,
so a scrub write-back writes the corrected codeword without encoding it again.
The check bits of a host write come from one encoder per table width in the
window, shared by every store of that width and registered beside it. Every
store registers the command, index, data and check bits at its own inputs,
with the command as load enable, so that the window's registers drive only
these input registers and never the logic of a store.

Each leaf store holds one leaf word in a word buffer of 32-bit words, 12 for
IPv4 and 36 for IPv6, which is the only data register of its host and scrub
paths. The window fills it for a host write and empties it after a host read,
one word per cycle (section 6). Each row has a half of the buffer to itself,
starting on a word (6 words for IPv4, 18 for IPv6), and the stream is
repacked at the word that holds the end of row 0 and the start of row 1
(TBL_DATA[5] for IPv4, TBL_DATA[17] for IPv6). A decoded row always enters
the high half. The buffer can also turn, moving every word one place down
with the lowest word entering at the top, and a turn by half the buffer
swaps its halves. A host read loads row 0, turns it into the low half and
then loads row 1. A host write ends its stream with row 0 in the low half
and row 1 in the high half, encodes row 1, turns, and encodes row 0. Only the
high half has a load select. The encoders read a plain copy of the high
half, taken every cycle, so no select lies between the buffer and the
encoders and the encoder trees do not load the buffer's own nets, and the
check bits are taken a cycle after each encode step. Both rows
are written in one cycle, row 0 from the high half through port B and row 1
from the low half through port A. A lookup therefore never sees one row of
the old word with one of the new. A scrub step that finds a corrected row
loads the row into the high half and the decoder's corrected check bits
into the low check-bit register, and writes them back through port B. The buffer belongs to the host from the start of a host
operation until its last word has passed, and to the scrub otherwise. The
leaf stores register the address once more at the blocks, and write a cycle
after the read port last held a lookup address, so a write never meets a
lookup read of the same row.

NEXTHOP is a true dual-port RAM. Port A serves the walk, host access and the
scrub, and port B serves the downlinks. The other stores use one write port
and one read port.

5 Error Protection
==================

Every word is written with its check bits and decoded on every read, with the
shared SECDED encoder and the decoder of the unit, ``lookup_check``. The
decoder has the function of the shared decoder and takes its correction from
the same shared cell, ``secded_correct``, so that the syndrome and the overall
parity can be registered between the two. It also corrects the check bits,
finding a power-of-two syndrome by compares rather than by a subtraction,
which would put a carry chain behind them. Behind a registered syndrome the
decoder forms the corrected and uncorrectable flags with its own range
compare and not with the table of the shared cell, because synthesis turns
that table into a ROM, which absorbs the syndrome register and adds two LUT
levels in front of it. The policer uses the same decoder. In the IPv4 top
store and the three IPv6 separator stores, every syndrome bit and the
overall parity are built as separate trees of four-input LUT cells
(``lookup_xor``), which synthesis can neither share nor deepen, four levels
at 137 bits. The four host-write encoders of the window are built the same
way (``lookup_encode``), because encoders of several widths over the same
data words otherwise share terms and synthesis chains the narrow codes into
the wide ones. Simulation uses a plain XOR in place of each cell.
A single error is corrected in the read path and the response is exact. A double error in any word or group that a
request reads (separators on its path, any group of its leaf word, label
entry, next hop) sets ``ecc_err``, and the response then has ``hit`` cleared
and every other field zero. The word in RAM is not rewritten by a lookup.

Each store has a scrub walker that steps once per ``scrub_tick``. A step reads
the next word in a free slot, writes the corrected word back when it was
corrected and none of its groups was uncorrectable, and counts the result. A
leaf row is counted once, however many of its groups were corrected, so a
leaf word counts in two steps. The largest store, LABEL_B, has 32,768
words, so at the reset SCRUB_PERIOD of 1,024 cycles every word is visited
within 0.34 s. A tick that arrives while the previous step is still waiting
is merged with it.

Every store leaves at least one slot in four to maintenance, so a host
access or scrub step waits at most three cycles for its port. The busiest
stores are the IPv4 node store, the IPv6 node store, the IPv6 top store and
the IPv6 middle store, with three of four slots used by the walk, and the
IPv4 top store, whose port A reloads the node copies in three slots. Both
leaves use two. Section 6 gives the time that busy
stays set for each kind of command.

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
and busy is set one cycle later than the request. The unit acknowledges a
register request two cycles after it, so a STATUS read that follows the
acknowledge already sees busy. Every value is sampled in the request cycle,
so a counter read returns the count before it is cleared. The window
registers ignore writes in the cycle between the request and the start.

TBL_DATA[0] to TBL_DATA[3] are registers beside the near stores, which are
every store other than the two leaves, none wider than 128 bits. They reach
the near stores in parallel, and a near store's read word is copied back into
them through one register, which takes the word and status of the active
store in every cycle. The done flag of the active store is registered once
in the window before it starts a stream, the write gap or the end of a read,
so a near read ends two cycles after the store's done flag, and the status
follows that register while any read runs. The write gap is one cycle
shorter, so busy still ends 64 cycles after the write. TBL_DATA[4] to TBL_DATA[35] serve only the leaves and are held in LUT
RAM at address *k* mod 32. Each of these words has a flag that a reset or a
read of a narrower table clears, and a word whose flag is clear reads as
zero. One read port serves both the register read and the leaf stream, so a
TBL_DATA read while busy is set returns no defined value.

A write of one of these words, from the register bus or from a returned
leaf word, is registered and reaches the LUT RAM and its flag one cycle
later, because the write decode and the enables of the 16 cells did not fit
one cycle. No read can meet it, since every register request waits for its
acknowledge two cycles later and a command starts no stream within a cycle
of a write. The simulation checks this at the late write.

A leaf word passes between the window and the leaf store as a stream of
32-bit words, which replaces the 1,128-bit paths in both directions. The
window sends index *j* with word *j* from registers in 36 consecutive
cycles, and the leaf registers both beside its blocks and takes the words
below its width, 12 for IPv4 and 36 for IPv6. For a read, the leaf returns
word *j* three cycles after the window's count passes *j*, zero above its
width, and the window registers it once more and writes it back into
TBL_DATA[*j*] a cycle later. The leaf's done
flag carries the handshake. For a write it is raised once when the buffer is
free for the stream and again when both rows have reached the blocks, and
for a read when both rows are in the buffer. The table window therefore
never stalls a lookup, and every transfer is covered by busy.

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
0x12     V6_NODE       1..511       128          1..7 IPv6 top, 8..63 IPv6 middle, 64..511
                                                 IPv6 nodes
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

The time from the TBL_CMD request to the end of busy was measured in the
unit simulation of section 10 under back-to-back requests of the table's
kind, on this version and on commit aeb39b8, and is given in the following
table. A leaf write ends while the stream of an IPv4 word is still running,
because the leaf takes only 12 of the 36 words.

=================================  ===============  ===============
Command                            This version     Commit aeb39b8
=================================  ===============  ===============
IPv4 node read (index 100)         13               13
IPv6 node read (index 100)         14               13
Leaf read, IPv4 or IPv6            63               60
IPv4 leaf write                    90               90
IPv6 leaf write                    114              114
=================================  ===============  ===============

A near read waits one cycle longer for the window's read-back register, and
a leaf read for the extra row register at the blocks, one cycle per row,
and the register of the returned words.

The turn of the word buffer (section 4) adds 6 cycles to every IPv4 leaf
read and write and 18 to every IPv6 one, which the sequencer fixes, and the
registered done flag adds one cycle to every read and to the start of a
leaf write's stream. The figures of the table were measured before both
changes and have not been measured again.

7 Host Writes Meeting Lookups
=============================

A table write changes one word in one cycle, in a slot that no lookup uses at
that cycle. A lookup that reads the word before that cycle sees the old word,
and one that reads it later sees the new word. A walk reads each word at most
once and reads its last word 49 cycles after it starts, so with writes at
least 64 cycles apart a lookup sees at most one write. The table compiler's
write order then gives it either the old or the new route. The two rows of
an IPv6 leaf word are written in the same cycle (section 4).

The IPv4 top store is read without a register, so a lookup read in the
cycle of a write to the same word returns the old word and a read in the
next cycle the new one. A write to the IPv6 root reaches the
root register at the next reload in slot 0, up to seven cycles later, and a
walk that starts before then compares against the old value. A downlink read
of a next hop in the cycle that the host writes the same word returns the
new word.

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
0x0200      ECC_V4_LEAF              RC      IPv4 leaf, one count per row (access), LABEL_B (transit)
0x0204      ECC_V4_TOP               RC      IPv4 levels 0 to 3
0x0208      ECC_V4_NODES             RC      IPv4 levels 4 to 10
0x020C      \-                       RC      Reads as 0
0x0210      ECC_V6_LEAF              RC      IPv6 leaf, one count per row
0x0214      \-                       RC      Reads as 0
0x0218      ECC_V6_L3                RC      IPv6 levels 3 to 5
0x021C      \-                       RC      Reads as 0
0x0220      ECC_V6_NODES             RC      IPv6 levels 6 to 8
0x0224      ECC_LABEL_A              RC      LABEL_A
0x0228      ECC_NEXTHOP              RC      NEXTHOP
0x022C      ECC_V6_L12               RC      IPv6 levels 0 to 2
==========  =======================  ======  ===============================

The offsets that read as 0 belonged to IPv6 stores that are now part of the
top and middle stores, and they are kept so that the other offsets do not
move. Other addresses read 0xDEAD_BEEF.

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

Yosys ``synth_ecp5 -nowidelut`` (``make synth-lookup``) gives the counts in
the following table.

=========  ======  ======  ======  ===========  =====
Variant    EBR     LUT4    FF      DPR16X4      CCU2C
=========  ======  ======  ======  ===========  =====
Access     110     10,024  11,692  323          1,235
Transit    80      1,361   1,587   0            49
=========  ======  ======  ======  ===========  =====

The counts come from ``make synth-lookup`` on the tree with the word
buffer turn of section 4 and the registered far-word write and done flag of
section 6, where the tree before them gave 11,263 LUT4, 11,609 FF and 1,226
CCU2C for access and 1,379 LUT4 for transit with the same tools. The turn
takes out the low half's load select and the encoders' row select, 1,197
LUT4 (the IPv6 leaf alone went from 4,011 to 2,985 LUT4 when synthesized by
itself), and the registered done flag 42 more. The encoders' copy of the
high half and the window registers add 83 FF.

The access unit meets the 12,000 LUT of the requirements. Against commit
aad0c54 the tree before the turn took 267 LUT4 (2.4 %) and 244 CCU2C more, the carry cells being
those of the split 128-bit compares and of the two copy compares of the
IPv4 walk. A CCU2C fills two LUT sites, so the unit's logic sites grow by
755 (5.8 %). The steps that
brought it there from 17,319 LUT4 are given in the following table, each
measured with the same command. The third step also registers the syndrome
in both leaves and lets a scrub write back the corrected check bits. The
steps from the word stream on cut the wires of the table window. The word
stream alone adds one LUT per buffer bit for the read load, and the next but
one step recovers it by making the word buffer the only data register of the
leaf's host and scrub paths and by moving TBL_DATA[4] to TBL_DATA[35] into
LUT RAM (16 DPR16X4 cells).

=======================================================  ======  ======  ===
Step                                                     LUT4    FF      EBR
=======================================================  ======  ======  ===
Previous version                                         17,319  9,951   105
IPv6 levels 3 to 5 in one store, root read from the top  15,142  8,848   105
IPv6 leaf in two rows, shared host-write encoders        12,478  9,455   105
Both rows of an IPv6 leaf word written in one cycle      12,473  10,059  105
IPv4 leaf in two rows                                    11,742  9,849   110
Register read in two stages                              11,615  10,047  110
Direct correction, IPv4 top syndrome registered, route   11,606  10,079  110
select in two parts
Table window to the leaves as a word stream              12,732  10,984  110
Window command and data registered at every store        12,742  11,648  110
Word buffer as the leaf's only data register, far        10,769  9,237   110
window words in LUT RAM
DEFAULT select registered                                10,718  9,251   110
IPv4 levels 4 to 10 keyed from a 32-bit ring             10,734  9,027   110
Four-cycle levels, leaf rows registered (this version)   10,996  11,382  110
=======================================================  ======  ======  ===

Synthesized alone before these steps, the IPv6 leaf took 5,418 LUT4 (eight
141-bit entry decoders, eight encoders and eight 128-bit compares) and the
IPv4 leaf 1,724. Each IPv6 separator store had its own decoder, encoder and
128-bit compare: the levels 1 and 2 store took 746 LUT4, the level-5 store
873, the node store 764 and the flip-flop root 608, and the level-3 and
level-4 stores were of the same form. Each separator store and each leaf row
now has one decoder per read port and one compare per entry of a row, used
in turn by the levels or rows that read it.

The unit was placed and routed out of context with ``make ooc-lookup``,
which runs ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --threads 1`` with core_clk constrained to
133.33 MHz and a limit of 30 minutes per run. The access results are given
in the following table.

=======================================================  ======  ======  ===========  ===========
Version                                                  LUT4    FF      Seed 1       Seed 2
=======================================================  ======  ======  ===========  ===========
Previous version                                         17,319  9,951   81.02 MHz    not routed
IPv6 leaf in two rows, shared encoders, pair write       12,473  10,059  89.65 MHz    stopped
IPv4 leaf in two rows, register read in two stages       11,615  10,047  87.60 MHz    93.55 MHz
Direct correction, IPv4 top syndrome registered, route   11,606  10,079  96.74 MHz    96.61 MHz
select in two parts
Decoder with kept XOR trees (not kept)                   11,661  10,079  86.72 MHz    stopped
Table window to the leaves as a word stream              12,732  10,984  107.55 MHz   102.32 MHz
Window command and data registered at every store        12,742  11,648  100.92 MHz   99.00 MHz
Word buffer as the leaf's only data register, far        10,769  9,237   105.55 MHz   104.07 MHz
window words in LUT RAM
DEFAULT select registered                                10,718  9,251   105.79 MHz   107.19 MHz
IPv4 levels 4 to 10 keyed from a 32-bit ring             10,734  9,027   107.75 MHz   not run
=======================================================  ======  ======  ===========  ===========

The transit unit of the word-buffer version routed at 144.40 MHz on seed 1
and 150.08 MHz on seed 2. Seed 1 is limited by the clock-to-out of a LABEL_B
block into its bank register (6.93 ns, of which 5.05 ns is the block) and
seed 2 by the bank select into the raw word register (6.66 ns). The current
version, with the shared cells and the registered window read-back, routes
at 149.88 MHz on seed 1 and 148.88 MHz on seed 2, both limited by a LABEL_B
block's clock-to-out into its bank register (6.67 ns and 6.72 ns, of which
5.05 ns is the block).

Seed 2 of the second version was ended from outside the run during
placement, and its restart was stopped to free a core for the testbench set.
Seed 1 of that version was limited by the register read path, from a
TBL_DATA word through the 36-way word select into ``reg_rdata`` (11.15 ns, of
which 8.82 ns is routing), because the data words lie beside the stores
across the die. The read is now taken in two stages (section 6).

Seed 1 of the third version was limited by an IPv4 top level, from the
collision register of the second port through the substitution select, the
decoder and the 32-bit compare into the node register (11.42 ns, of which
8.65 ns is routing). Seed 2 was limited by the IPv6 middle store, from its
LUT RAM read register through the decoder into the corrected word register
(10.69 ns, of which 8.36 ns is routing). About 2,800 endpoints had negative
slack on seed 1.

The fourth version reads the IPv4 top store without a register and
registers its syndrome, which takes the substitution select and most of the
decoder out of the compare cycle, and it computes the correction directly
(section 5). Seed 1 is limited by the IPv6 top store, from its LUT
RAM read register through the decoder into the corrected word register
(10.34 ns, of which 8.42 ns is routing, eight LUT levels). Seed 2 is limited
by the overall parity of an IPv6 leaf check group, whose 150 bits come from
nine blocks across the die (10.35 ns, of which 8.04 ns is routing). Between
about 700 and 1,000 endpoints have negative slack on seed 1 and between
about 1,100 and 1,400 on seed 2.

The fifth version built every syndrome bit and the overall parity as a
balanced tree of four-input XORs kept as separate nets, with the syndrome
predecoded in three groups, which brings a 137-bit correction from eight to
seven LUT levels in the netlist. It routed worse: seed 1 gave 86.72 MHz,
limited by the same IPv6 leaf group (11.53 ns, with two routing hops of
2.83 ns and 2.50 ns inside the tree), and seed 2 still had about 13,500
overused wires after 20 minutes and was stopped. It was not kept.

The versions from the word stream on cut the wire demand of the table
window, whose 1,128-bit data paths and command nets reached every store and
every block column of the leaves. The word stream shortened the placed wire
length and the routing effort, as the following table shows for the same
runs. The placer's wire length is its last estimate, and the router count is
the number of its iterations up to a legal routing.

=======================================================  =================  =================
Version                                                  Wire length        Router iterations
                                                         seed 1 / seed 2    seed 1 / seed 2
=======================================================  =================  =================
Direct correction, IPv4 top syndrome registered, route   163,678 / 165,922  210,234 / 204,506
select in two parts
Table window to the leaves as a word stream              137,186 / 134,491  154,218 / 137,142
Window command and data registered at every store        140,819 / 135,919  132,292 / 121,345
Word buffer as the leaf's only data register, far        147,707 / 121,441  152,330 / 109,737
window words in LUT RAM
DEFAULT select registered                                143,129 / 147,620  151,959 / 133,545
IPv4 levels 4 to 10 keyed from a 32-bit ring             135,888 / not run  119,860 / not run
=======================================================  =================  =================

With the word stream alone, seed 1 was limited by window data word 0
through the shared 128-bit host-write encoder into the write register of the
IPv6 top store (9.30 ns, of which 7.38 ns is routing), and seed 2 by the
IPv4 node store decode into its error counter (9.77 ns). Registering the
check bits beside the encoders and the window's outputs at every store
removed the window from the critical paths, and both seeds of the next
version are limited by the IPv6 middle store, from its LUT RAM read
register through the decoder into the corrected word register (9.91 ns and
10.10 ns, of which about 8 ns is routing). The word-buffer version was
limited on seed 1 by TBL_SEL through the DEFAULT decode into TBL_DATA[0]
(9.47 ns, of which 7.35 ns is routing) and on seed 2 by the read address of
the IPv6 middle store (9.61 ns). With the DEFAULT select registered, the
current version is limited on both seeds by a leaf check group, from a block
output into the syndrome register of group 0, in the IPv4 leaf on seed 1
(9.45 ns, of which 7.20 ns is routing) and in the IPv6 leaf on seed 2
(9.33 ns, of which 7.02 ns is routing). With the IPv4 keys taken from the
ring, seed 1 is limited by the IPv4 node store, from its raw word register
through the decoder and the shared compare of levels 8 to 10 into the node
register (9.28 ns, of which 6.18 ns is routing). Seed 2 was not run.

The full access image did not route with the first of these versions,
because the lookup needs more wires per cell than the rest of the chip. The
unit is therefore also placed and routed alone at the density of the full
image, in a region of columns 56 to 125 and rows 60 to 94 that it fills to
about 80 % of the logic sites, with the following command.

``FLOORPLAN_FILE=<region> nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer heap --router router2 --freq 100 --seed 1
--threads 2 --pre-place flow/floorplan.py --router2-heatmap <dir>/heat``

The count of overused wires after each router2 iteration is taken from the
log, and a run that stops falling and rises again does not route. The
results are given in the following table, with the lowest count and its
iteration.

=======================================================  ======  ===========  ============  ==========
Version                                                  LUT4    Iteration 8  Iteration 10  Lowest
=======================================================  ======  ===========  ============  ==========
DEFAULT select registered                                10,718  4,144        3,593         3,005 (17)
Leaf window data tied off (a bound, not a design)        8,662   2,997        2,489         1,716 (22)
IPv4 levels 4 to 10 keyed from a 32-bit ring             10,734  4,228        3,363         1,766 (19)
Leaf rows on word boundaries (not kept)                  9,488   13,420       \-            13,357 (7)
Leaf rows on word boundaries with the IPv4 ring (not     9,434   4,938        4,570         3,901 (16)
kept)
Leaf keys straight from the ring ports (not kept)        10,730  4,526        3,974         3,727 (12)
=======================================================  ======  ===========  ============  ==========

Every run rises again after its lowest count, so none has routed. With the
IPv4 keys from the ring, the node, key and error registers of the IPv4 walk,
which came fourth among the signal groups at iteration 10, leave the 40
largest groups, and the lowest count falls to that of the bound. At
iteration 10 the IPv6 leaf holds the largest groups, its word buffer (608
overused wires), block outputs (439), decoded rows (385), check groups (356),
key register (318) and encoders (209), followed by the far window write data
(312).

The version with leaf rows on word boundaries gave each row 18 words of the
IPv6 buffer (6 for IPv4) and realigned row 1 by 20 bits at the stream. The
encoders then read the high half alone, decoded rows entered the high half
only, and a host read shifted row 0 down before reading row 1, which adds 18
cycles to an IPv6 leaf read. It saved 1,230 LUT4. Alone, its placement
stopped at a legal wire length of 344,957 against 217,502 for the DEFAULT
version, and with the IPv4 ring its IPv6 word buffer rose from 447 to 842
overused wires at iteration 10, so it was not kept. Each figure comes from
one seed, and a group can move by a factor of two between netlists from
placement alone (the far window write data went from 164 to 487 with the
window unchanged), so differences of a few hundred wires are within that
spread.

A version that fed both leaves' compares straight from ring port registers,
without the leaf's key register, only moved the demand. The key register
left the groups at iteration 10, and the ring port group rose from 196 to
723 overused wires, so it was not kept either.

The version with the IPv4 keys from the ring was limited on both seeds by
the IPv4 node store, from its raw word register through the decoder and the
32-bit compare into the node register (9.28 ns and 9.42 ns, about two thirds
of it routing). An IPv6 LUT RAM level and an IPv6 leaf group had the same
form, a whole decode or a 150-bit syndrome in one cycle, and no walk had a
spare cycle within the latency of 48. The current version therefore gives
each of these steps one more register and lets the latency grow to 57:

* an IPv4 node level registers the syndrome and takes four cycles, on
  alternating ports (section 3),
* an IPv6 LUT RAM level registers the syndrome and takes four cycles, and
  the two LUT RAM stores register their read address a cycle ahead,
* every leaf row is registered in the fabric beside its block column before
  its check groups, and
* the IPv4 leaf and the IPv6 leaf join the track line in cycle 48, the label
  entry is read in cycle 42 and the next hop in cycle 49.

The steps are given in the following table. Each row was synthesized with
``make synth-lookup`` and placed with the rule of ``make ooc-lookup`` for
each seed, seeds 1 and 2 side by side, on commit aeb39b8 with the change of
that row and of the rows above it. The first row is commit aeb39b8 itself,
seed 1 run again here and seed 2 from the rerun at commit 60495d7, whose
netlist is the same.

=======================================================  ======  ======  ===========  ===========
Version                                                  LUT4    FF      Seed 1       Seed 2
=======================================================  ======  ======  ===========  ===========
Commit aeb39b8                                           10,734  9,027   107.75 MHz   106.13 MHz
Four-cycle IPv4 node and IPv6 LUT RAM levels, leaf rows  10,921  10,430  104.36 MHz   81.88 MHz
registered, latency 57
IPv6 LUT RAM addresses registered a cycle ahead          10,919  10,439  114.80 MHz   115.38 MHz
Kept syndrome trees in the IPv4 top store, leaf encoder  10,871  11,181  118.68 MHz   123.29 MHz
source registered
Late parity in the IPv4 top store, node addresses        10,966  11,186  128.49 MHz   122.06 MHz
selected by phase
IPv6 leaf compare halves combined before the register    10,973  11,170  117.99 MHz   121.76 MHz
Window read-back and returned words registered           10,920  11,340  115.92 MHz   104.08 MHz
Maintenance word of the IPv4 top store registered        10,996  11,382  117.77 MHz   117.34 MHz
(commit aad0c54)
=======================================================  ======  ======  ===========  ===========

The first of these versions was limited on both seeds by the read address of
the IPv6 middle store, from the track line through the level decode and the
address select to the 140 LUT RAM cells and their read select (9.58 ns and
12.21 ns, of which 7.67 ns and 10.30 ns is routing). Registering the address
beside the store removed it. The next version was limited on seed 1 by the
IPv4 top store, from the maintenance address through the unregistered read
into its syndrome register with six LUT levels behind the read (8.71 ns),
and on seed 2 by the IPv6 leaf's host-write encoders behind the row select
of the word buffer (8.67 ns). With the encoders reading a register and the
syndrome trees kept, the IPv4 top store still had five levels on seed 1,
because synthesis built the overall parity from the kept syndrome trees
(8.43 ns), and seed 2 was limited by the IPv6 node store's read address
behind the level decode (8.11 ns).

The IPv4 top store now takes its overall parity from the registered word in
the compare cycle. Its walk data is corrected from the syndrome alone, which
differs from the exact word only when the parity shows a double error, and
the word is then flagged uncorrectable and the lookup discards its route.
Maintenance still takes the exact word. The version with that change was
limited on seed 1 by the IPv6 leaf's route select, from a registered compare
half through the half combination and the four-way select into the track
line (7.78 ns), and on seed 2 by the IPv4 top store's syndrome trees, which
synthesis still chains through one another (8.19 ns).

The next version combined the IPv6 compare halves before their register.
Both of its seeds were limited by the table window, not by the walk: seed 1
from the returned stream word through the data word select into TBL_DATA[1]
(8.48 ns, of which 6.77 ns is routing) and seed 2 from the active store
number through the read-back select of the near stores into TBL_DATA[0]
(8.21 ns, of which 6.30 ns is routing). The window now registers the
returned words and the read-back of the active store (section 6). That
version was limited on both seeds by the IPv4 top store again, on seed 1 by
its syndrome trees (8.63 ns) and on seed 2 by its late parity through the
corrected flag into the scrub counter of its sequencer (9.61 ns, of which
7.69 ns is routing), so the store now registers the exact word and its
flags once more for maintenance, which waits a cycle longer.

Commit aad0c54 is limited on both seeds by the syndrome trees of the IPv4 top
store's second port, from the phase through the read address and the LUT RAM
into a syndrome register, with five LUT levels behind the read (8.49 ns and
8.52 ns, of which 6.37 ns and 6.40 ns is routing). The end of the seed 1
report reads::

   Info: 2.12 ns logic, 6.37 ns routing
   ERROR: Max frequency for clock 'core_clk': 117.77 MHz (FAIL at 133.33 MHz)

Every bin of the slack histograms below zero holds fewer than 60 endpoints,
three such bins on each seed, where commit aeb39b8 had several hundred
endpoints below zero.

At commit aad0c54 the access unit missed 133.33 MHz out of context with
117.77 and 117.34 MHz. The rework that followed took the IPv4 top levels
out of the two-cycle form and then removed, one run at a time, the path
that limited each placement. The steps are given in the following table.
Each row was synthesized with the rule of ``make synth-lookup`` and placed
with the rule of ``make ooc-lookup``, seeds 1 and 2 side by side, on
commit aad0c54 with the change of that row and of the rows above it. The
first row is commit aad0c54 itself, placed again with the same figures.

=======================================================  ======  ======  ===========  ===========
Version                                                  LUT4    FF      Seed 1       Seed 2
=======================================================  ======  ======  ===========  ===========
Commit aad0c54                                           10,996  11,382  117.77 MHz   117.34 MHz
IPv4 nodes 1 to 3 compared from register copies, levels  10,945  11,558  115.47 MHz   120.88 MHz
2 and 3 of three cycles
Syndrome trees of LUT cells in the IPv6 separator        11,209  11,558  118.32 MHz   114.52 MHz
stores
Flag range check by compare behind a syndrome register   11,047  11,545  116.56 MHz   121.46 MHz
IPv6 leaf compare halves registered, IPv6 route in       11,073  11,559  112.87 MHz   119.62 MHz
cycle 49
Scrub counts registered, window encoders of LUT cells    11,209  11,577  127.76 MHz   120.19 MHz
Stream flags rotated, two 128-bit compares split         11,328  11,609  124.55 MHz   128.16 MHz
High-half compares on separate chains                    11,290  11,609  126.33 MHz   134.16 MHz
Parity trees in one shared cell                          11,263  11,609  133.78 MHz   121.52 MHz
Leaf buffer turn, encoders on the high half (not kept)   10,004  10,905  118.23 MHz   118.44 MHz
Encoders on a copy of the high half, far write           10,066  11,691  131.77 MHz   115.45 MHz
registered
Done flag of the active store registered (this version)  10,024  11,692  132.43 MHz   124.29 MHz
=======================================================  ======  ======  ===========  ===========

The first version was limited on seed 1 by the IPv6 middle store, from its
read register through six LUT levels into a syndrome register (8.66 ns), and
on seed 2 by the IPv6 leaf's compare of 128-bit keys (8.27 ns). The IPv4 top
store was gone from both reports. The syndrome trees of the IPv6 separator
stores are now LUT cells (section 5). That version was limited by the table
window, on seed 1 by the far-word flag select behind the stream address
select into the register read (8.45 ns) and on seed 2 by a command through
the data word select (8.73 ns). Mapping a 128-bit decoder alone showed that
the trees were four levels deep but that synthesis had turned the range
table of the shared correction cell into a ROM and moved it in front of the
syndrome register, six levels in all. With the flags' range check by compare
the trees stay at four levels. That version was limited on seed 1 by the
IPv6 leaf's compare (8.58 ns) and on seed 2 by the leaf's corrected flags,
gathered from four check groups across the die, into the enable of a scrub
counter (8.23 ns, 3.16 ns of it one wire).

The IPv6 leaf then registered its compare halves and the IPv6 route joined
the track line a cycle later, in cycle 49, which was free before the
next-hop read. That version was limited on seed 1 by the window's host-write
encoders (8.86 ns), whose 14-, 25-, 32- and 128-bit codes synthesis had
chained into one another through shared terms, and on seed 2 by the
NEXTHOP block output of the downlink port, 5.05 ns of clock-to-out and a
2.98 ns wire into the collision select. The scrub counts are now taken a
cycle after their capture, and the encoders are built of LUT cells. That
version reached 127.76 MHz on seed 1, limited by the IPv6 level-2 compare
into the early address of the middle store (7.83 ns, a 128-bit carry chain
of 64 cells), and seed 2 by the far-word flags again (8.32 ns). A stream now
takes its far-word flags from a rotating copy loaded at its start, and the
128-bit compares of the walk are split at bit 64. The first form of the
split was merged by synthesis into one chain and an equality tree (seed 1
8.03 ns through it, seed 2 7.80 ns through an unsplit compare of the node
store), so the two high-half compares now differ in a constant low bit and
keep separate chains of 33 cells beside the low-half chain.

With separate high-half chains the unit met 133.33 MHz on seed 2 with
134.16 MHz (7.45 ns, 3.55 ns of it logic). Seed 1 gave 126.33 MHz, limited
by the track line, from the next-hop claim through the IPv6 route merge
into a track register of cycle 49 (7.92 ns, of which 6.62 ns is routing in
three wires between the track line and the IPv6 leaf's route select). The
last version only moves the member selection of the decoder and encoder
trees into one cell, ``lookup_parity``. Synthesis gives it 27 LUT4 fewer,
and its netlist was placed again: seed 1 meets 133.33 MHz with
133.78 MHz and no endpoint below zero slack, limited by the split IPv6
level-2 compare into the early address of the middle store (7.47 ns, of
which 4.11 ns is routing). Seed 2 gives 121.52 MHz, limited by the table
window, from the decoded target through the command into the select of
TBL_DATA[1] (8.23 ns, of which 6.73 ns is routing), the path that limited
seed 2 of the second version. The end of the seed 1 report
reads::

   Info: 3.36 ns logic, 4.11 ns routing
   Info: Max frequency for clock 'core_clk': 133.78 MHz (PASS at 133.33 MHz)

The last three rows are the word buffer turn of section 4 and the window
registers of section 6, on the tree of the row above them. Seed 2 of that
tree, placed again beside them, did not route within the 30-minute limit
on the shared machine, so its figure is the earlier one. With the turn alone
both seeds were limited by the far-word write decode into the write
enables of the LUT RAM (8.46 ns and 8.44 ns, of which 6.84 ns and 6.82 ns
is routing), and with that write registered both by the select of the
active store's done flag into the stream registers (7.59 ns on seed 1,
8.66 ns on seed 2). With the done flag registered, seed 1 is limited by the
IPv4 node store, from the syndrome register of its second decoder through
the correction and the 32-bit compare (7.55 ns), and seed 2 by the walk's
phase into the read address of the IPv6 lower store (8.05 ns, of which
6.77 ns is routing). Neither path passes through the leaf or the window.

The access unit therefore misses 133.33 MHz out of context on both seeds,
by 0.90 MHz on seed 1, where the tree before the turn met it with 133.78 MHz,
with LK_LATENCY unchanged at 57. The margin is small, and the figures move
by several MHz between placements of one netlist, as the table shows. The
full access image has not been placed with this version.

A Verilator unit simulation of the access unit, outside the repository,
checks this version with the testbench that checked commit aad0c54 and the
following additions: keys one below and at every separator (1,022 IPv6 and
4,094 IPv4 requests, whose high key halves equal the separator's), a
rewrite of each of nodes 1 to 3 eight times between two values while 60
lookups of a key that the two values send different ways run back to back,
after each of which 20 lookups must give the new route, and single and
double errors planted in the LUT RAM words of nodes 1 to 3, under which 200
lookups must give the exact route and 200 walks through the node must give
``ecc_err``. It passes with 29,792 responses checked and a latency of 57,
and commit aad0c54 passes the same checks. Planted faults in copies of the
versions that added each part were caught: a copy of node 3 loaded in the wrong slot, the copies
of nodes 2 and 3 swapped in the level-1 select, the copy's error flag
dropped, the port B read address selected by the wrong phase bit, the
stream flags rotated the wrong way and the high-half compare for a lower
low half taken as at least. The last one is caught only by the keys at the
separators.

Yosys ``sat`` proves ``lookup_xor`` under synthesis, with the LUT cell model
of the Yosys library, equal to a plain XOR for every tree width that the
decoders and encoders use (3 to 137 inputs), and a planted wrong LUT
function made the proof fail. ``lookup_encode`` is proved equal to the
shared encoder at 14, 25 and 32 data bits with the LUT cells. At 128 bits
it is proved equal with the plain XOR, bit by bit, and so with the LUT
cells through the tree proofs. The direct proof with the LUT cells passed
for five of the nine check bits and ran out of time for the other four.
The range compare of the flags is proved equal to the shared cell's table
for 14, 25, 32, 38, 68, 72, 80, 90, 128 and 141 data bits, and a planted
off-by-one made the proof fail.

A Verilator unit simulation of the access unit, outside the repository,
checked commit aad0c54. It writes every table through the window with random
separators (all 2,047 IPv4 and 511 IPv6 nodes), random leaf words, next hops,
label entries and DEFAULT results, so that every walk level goes both ways,
and compares 20,000 random IPv4, IPv6 and MPLS lookups, a quarter of them on
a stored leaf key, with a plain model of the walk of the specification. It
then rewrites one IPv4 and one IPv6 leaf word eight times between two
versions while 60 lookups of its key run back to back each time, and accepts
only the old or the new route. It reads 236 table words back through
TBL_DATA (every IPv4 top node, 21 nodes of the IPv6 top and middle stores
and 40 each of IPv4 and IPv6 nodes, next hops and leaf words of both kinds)
and measures the busy times of section 6. It injects no ECC error, so single
and double errors in that version rest on the top-level cases. It passed on
that version with 21,556 responses checked and a latency of 57, and on
commit aeb39b8 with the same count and a latency of 48. Planted faults in
copies of that version were caught: a wrong frame count for one IPv4 node
level gave 3,155 errors, one for an IPv6 node level 2,155, and a leaf key
taken one cycle early 7,742.

The top-level testbench set (``make test``) passed on commit aad0c54 for
both variants, 69 cases with no known misses. Its route tables leave every
separator at zero, so every walk ends in the last leaf word, and it does not
by itself check the walk levels.

The shared cells were compared with the logic that they replace, cut out of
commit aeb39b8 into modules without changing its statements. Yosys ``sat
-tempinduct`` proves ``lookup_launch`` equal to both previous forms of the
request entry and response stage, those of the lookup and of the policer,
for 8-bit requests and 6-bit responses, and a planted fault in the output
slot made the proof fail. For ``lookup_maint`` a ``sat`` miter from reset
shows the outputs equal for 26 cycles, for the table form with read delays
of 1 to 5 and scrub depths of 5 and 8 words, and for the two-row form with
3, 6 and 8 rows, which covers host reads and writes, the stream handshake,
scrub write-backs and the wrap of the scrub address. An induction proof of
the sequencer did not finish within ten minutes and is not claimed. A
planted fault in the scrub wrap made the bounded check fail in both forms.
A bounded ``sat`` miter of a whole store, old against new, passed for 12
cycles in the form of the IPv4 node store at 2 words of 4 bits and ran out
of time at 24 cycles in the form of the IPv4 top store, so the stores
themselves rest on the simulations. The decoder with kept trees is proved equal to the plain one
at 14 and 32 data bits. At 128 bits the proof ran out of time, and the kept
trees are used only at 32. With late parity, ``sat`` proves that the exact
outputs equal those of the plain decoder and that the fast data equals the
exact data whenever the word is not flagged uncorrectable, at 32 data bits,
and a planted fault in the fast correction made the proof fail.

Earlier unit simulations in Verilator with hand-built tables, outside the
repository and not run on this version, covered about 3,000 random lookups
per variant against a plain
search of the same entries, single and double errors in leaf groups, node,
root, LUT RAM and label words (a parity bit and a check bit among them),
scrub write-back and counters, host reads of every store kind, and the
next-hop port at one read per cycle while the host wrote the same word. A
directed case rewrote an IPv6 leaf word 16 times between two versions while
600 lookups of one address ran back to back, and checked every answer
against the two versions. It failed with 8 errors on the version that wrote
the two rows at different cycles, and passed on the next. A planted fault
that loaded row 1 compares with the row 0 timing gave 764 errors, and one
that reread the IPv6 root from address 0 gave 1,617. The simulations passed
on that version with 4,634 access and 3,002 transit responses checked. A
planted fault that read the key of IPv4 levels 4 to 7 one frame off gave 29
errors.

For the word stream the simulations also read both leaves with all 36 data
words, and read a separator and a label entry after a leaf word, and check
that every word above the table width reads as zero. A version that stored
every streamed word through the narrow top word failed the IPv4 leaf
readback, and a planted fault that dropped the far-word flags failed the
zero checks after a separator and a label read. Both DEFAULT results are
read back after a leaf word, and a planted fault that returned the IPv6
DEFAULT for both failed that check. Host reads of nodes and leaves under
back-to-back requests give the busy times of section 6.

The decoder of section 5 was checked against the previous one, which used
the shared decoder. Yosys ``sat`` proves the two equal for 14, 25, 32 and 38
data bits. For 72, 90, 128 and 141 data bits a Verilator simulation compared
them on 200 encoded words per width, each with every single error, 200
random double errors and 50 random words, and found no difference. A planted
fault in the corrected parity bit made the proof fail at 32 data bits. The
policer, which uses the same decoder, takes 2,220 LUT4 (access) and 2,173
(transit) against 2,218 and 2,141 before, with unchanged EBR, and was not
placed again. With the shared correction cell of the current sources,
``make synth-lookup`` gives 2,348 and 2,091 LUT4 for the policer, with 20
and 11 EBR.

The top-level testbench set (``make test``) passed on that earlier version
for both variants, 49 cases with no known misses at the time. The four-state
run and the netlist simulation have not been run on this unit alone, for
that version or this one. The policer was placed again
at commit 60495d7 (``runs/ooc-units.md``), and the whole access image with this
version of the unit routed on seeds 14 and 18 at commit 48fd5a5
(``runs/2026-12-22-0511-access-s14.md``).
