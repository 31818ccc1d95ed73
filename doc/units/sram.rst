.. ============================================================================
.. sram.rst — ZBT SRAM controller unit
.. ============================================================================

===============
SRAM Controller
===============

1 Design
========

The ``sram_ctrl`` unit runs the two 36-Mbit ZBT SRAMs in lockstep as one
72-bit word at 133.33 MHz. Both parts get the same address and control on
their own pins, SRAM A carries bits [71:36] and SRAM B bits [35:0]. The queue
manager writes commands into a clock-crossing FIFO and write data into a
512-word store in ``core_clk``, and reads the returned words from a second
clock-crossing FIFO. The store feeds the SRAM side through a third, 32-word
crossing FIFO. The SRAM side takes one command word per cycle, so an address
reaches the pads every cycle that has work, and read data comes back in
command order.

The parts are taken to be pipelined ZBT (no-bus-latency) SRAMs, with ADV/LD#
tied so that every cycle loads an address. An address registered at SRAM
clock edge K is written with the data sampled at edge K + 2, and a read at K
gives data that the controller samples at edge K + 2. This is the behaviour
described for the pipelined device in the application note "A Comparison of
Zero Bus Turn-around (ZBT) SRAMs and Late Write SRAMs", which states that
read data is sampled on the third clock and write data is also sampled on
the third clock. The controller therefore presents write data two cycles
after the write address.

2 Ports
=======

The ports are listed in the following table. The core side is described in
the queue manager document.

===================  =====  ======  =================================================
Port                 Dir    Width   Description
===================  =====  ======  =================================================
clear                in     1       Power-on reset of the FIFO pointers
core_clk, core_rst   in     1       Core clock and its reset
sram_clk, sram_rst   in     1       SRAM clock, 133.33 MHz, and its reset
sram_pad_rst         in     2       Reset of the pad registers of SRAM A and B
sram_cmd_*           \-     \-      Command FIFO write side
sram_wr_*            \-     \-      Write-data store write side
sram_rd_valid/data   out    1/72    Read-data FIFO output, one word per cycle
sram_up              out    1       All three FIFOs usable from the core side
sram_a_addr          out    20      SRAM A address
sram_a_dq            inout  36      SRAM A data, word bits [71:36]
sram_a_clk           out    1       SRAM A clock, inverted ``sram_clk``
sram_a_ce_n          out    1       SRAM A chip enable
sram_a_we_n          out    1       SRAM A write enable
sram_a_oe_n          out    1       SRAM A output enable, low while the FIFOs are usable
sram_a_fb            in     1       Clock feedback, not used (section 6)
sram_b_*             \-     \-      The same for SRAM B, word bits [35:0]
reg_*                \-     \-      Register bus slave, unit 0x0070
===================  =====  ======  =================================================

3 Clock Crossing
================

The three FIFOs are instances of the restartable Gray-pointer FIFO, listed in
the following table together with the write-data store.

=============  ==========  ======  =====  ===========================================
Buffer         Direction   Width   Depth  Storage
=============  ==========  ======  =====  ===========================================
Command        core→sram   42      32     Distributed RAM
Write store    core        72      512    2 EBR, read in ``core_clk``
Write data     core→sram   72      32     Distributed RAM
Read data      sram→core   72      128    2 EBR, read in ``core_clk``
=============  ==========  ======  =====  ===========================================

No block RAM is read in ``sram_clk``. A block RAM without its output
register has a clock-to-out of 5.05 ns, and with 1.04 ns of routing to the
next register it needed 6.09 ns against the 5.63 ns period of the
out-of-context target (section 9, fourth row). The shared FIFO's inferred
RAM does not use the output register. The write data is therefore held in
``core_clk`` and crosses through distributed RAM, whose read is registered
in the fabric.

The store moves a word into the write-data FIFO whenever that FIFO, as seen
two cycles late, holds fewer than 28 words. Five words can be on their way
from the store at that point, so the FIFO never fills. A word that finds the
store and its two pipeline stages empty bypasses the block RAM and reaches
the write-data FIFO one cycle after it is accepted. A write is issued only
when its data word has reached the SRAM side. The queue manager pushes a
burst's data before its command, so the first 28 to 32 words of a burst are
normally waiting on the SRAM side, and the rest of a longer burst follows at
the ``core_clk`` rate (section 5.5).

The core side pops read data every cycle that the FIFO is not empty. The
queue manager's four readers each keep at most 16 words outstanding, counted
against their own buffers, so at most 64 words are in the read-data FIFO or
on their way, and the FIFO holds 128. The SRAM side does not check the
FIFO's level, and a read word that found the FIFO full would be lost, so the
64-word bound is a rule of the queue manager interface.

``sram_cmd_ready`` comes from a register fed by the registered level of the
command FIFO and falls three entries before the FIFO is full.
``sram_wr_ready`` comes from a register fed by the registered level of the
store and falls when 509 of its 512 words are taken, which covers the pushes
that land while it is updated. Both are low while either side of their FIFO
restarts.

A reset of either domain follows the FIFO's restart rule. While the SRAM side
is down, ``sram_cmd_ready`` and ``sram_wr_ready`` are low and ``sram_up`` is
low, and the queue manager treats this as the SRAM-domain reset. The store
is emptied while the SRAM side restarts. When the far side of any FIFO
restarts, the SRAM side drops the commands and the write data it holds,
because they belong to the queue manager's previous run.

4 Command Sequencing
====================

Every command word leaves the FIFO into a four-entry queue, and the oldest
one waiting moves on into a next-command register and then into the
current-command register, which alone feeds the pads. When the next register
is empty, the oldest command goes straight to the current register, from the
queue or from the FIFO output in the cycle it appears. Each cycle the SRAM
side issues one word of the current command or nothing. When the last word
of a command is issued, the next command moves into the current register at
the same clock edge, so back-to-back bursts leave no gap. The FIFO's read
enable depends only on registered room in the queue, not on the issue
decision. A read that finds the queue and both registers empty is issued
straight from the FIFO output, and the current register takes its second
word. The command word therefore carries, besides the command, its
last-word and second-to-last-word flags and the offset, count and flag of
its second word, all worked out in ``core_clk`` before the crossing. A burst
never crosses its 64-word page, so only the 6-bit word offset of the address
is incremented.

Write data is moved from the write-data FIFO's registered output into a
four-word buffer ahead of need. Whether a write can be issued (the buffer
holds a word) and whether a read can be issued (the previous cycle issued no
write) are registered a cycle ahead, so the issue decision is one gate deep.
A read that follows a write waits one cycle, so that the pads release DQ
before the SRAMs drive it (section 5.4). A write after a read needs no gap.

The pipeline of one access is given in the following table, for an access
issued in cycle *a* of ``sram_clk``. A read that reaches an idle controller
is issued in the cycle its command appears at the FIFO output, and a write
one cycle later.

=========  ========================================================================
Cycle      Action
=========  ========================================================================
a          Issue: current command word, write data taken from the buffer
a + 1      Address, CE# and WE# in the output registers of the I/O cells,
           write data in a fabric stage
a + 1.5    SRAM clock edge K (the forwarded clock is inverted)
a + 2      Write data and output enable in fabric stages
a + 3      Write data in the output registers and the drivers on, both in
           the I/O cells (SRAM edge K + 2)
a + 4      Read data captured in the input registers of the I/O cells
=========  ========================================================================

5 I/O Timing Budget
===================

5.1 Assumptions
---------------

The budget uses the figures in the following table. Every figure marked
*assumed* must be replaced by the board and SRAM data when they are fixed.

==========  ======================================================  ========  ========
Symbol      Meaning                                                 Value     Status
==========  ======================================================  ========  ========
T           ``sram_clk`` period                                     7.50 ns   design
tCO         I/O-cell register clock to pad, max / min               3.5/2.5   assumed
tSKEW       Spread of tCO between clock, address and data pins      0.5 ns    assumed
tOE         I/O-cell tristate register clock to driver on or off    tCO       assumed
tPCB        Board trace, each way, matched for all SRAM pins        0.5 ns    assumed
tS, tH      SRAM setup and hold                                     1.5, 0.5  assumed
tCD         SRAM clock to data valid, max                           3.8 ns    assumed
tDOH        SRAM data hold after clock, min                         1.5 ns    assumed
tCLZ        SRAM clock to output on, min                            1.0 ns    assumed
tCHZ        SRAM clock to output off, max                           3.0 ns    assumed
tSU, tHD    FPGA input register setup and hold                      0, 0.5    assumed
==========  ======================================================  ========  ========

The SRAM clock leaves through a DDR output cell that drives 0 in the first
half of the cycle and 1 in the second, so the SRAMs see their rising edge T/2
after the edge that launched the address, with the same cell delay on both.

5.2 Address, Control and Write Data
-----------------------------------

Address and control change tCO after an edge and are sampled T/2 later. Write
data is launched two cycles after its address from the same kind of cell and
is sampled at edge K + 2, T/2 after its launch. The data pins' drivers are
switched by the tristate register of each pin's I/O cell, which is clocked
with the data register, so the first word after a read or an idle cycle has
the same timing as any other. The checks are given in the following table.

=====================================  =========================  =========
Check                                  Arithmetic                 Margin
=====================================  =========================  =========
Setup of address and data              T/2 − tSKEW − tS           1.75 ns
Hold of address and data               T/2 − tSKEW − tH           2.75 ns
First word after a read or idle        T/2 − tSKEW − tS           1.75 ns
=====================================  =========================  =========

With the enable in a fabric flop (tOE up to 5.0 ns) the first word failed
setup by 0.25 ns. Whether nextpnr places each tristate register in the I/O
logic is shown by the packer's log of the pinned top level (section 7).

5.3 Read Data
-------------

Data of a read at edge K is valid at the FPGA pins from K + 1 + tCD to
K + 2 + tDOH, both seen through two traces and the clock output delay. It is
captured at the launch edge plus three cycles. The checks are given in the
following table.

================================  ==================================  ========
Check                             Arithmetic                          Margin
================================  ==================================  ========
Setup at the capture edge         T − (T/2 + tCO + 2 tPCB + tCD −     2.95 ns
                                  T) − tSU
Hold at the capture edge          T/2 + tCO,min + 2 tPCB + tDOH −     0.75 ns
                                  T − tHD
================================  ==================================  ========

The hold margin depends on the minimum output delay of the clock pin, which
varies with the board and the corner. It is the first figure to confirm.

5.4 Bus Turnaround
------------------

For a write at SRAM edge K followed by a read at K + 1, the write data must
stay on DQ until K + 2 + tH and the SRAMs turn their drivers on from K + 2 +
tCLZ. The pads must therefore release DQ inside a window from 0.5 ns to
1.0 ns after the SRAM edge, 0.5 ns wide. The release times that the clocks
of the shell can give are listed in the following table, at the SRAM pins
and after edge K + 2.

=====================================  ============================  ===============
Release launched by                    Release time                  Result
=====================================  ============================  ===============
I/O-cell register, next rising edge    T/2 ± tSKEW                   3.25 to 4.25 ns,
                                                                     late
I/O-cell register, falling edge        0 ± tSKEW                     −0.5 to 0.5 ns,
                                                                     hold fails
``core_clk``, nearest edge after K+2   1.25 ± tSKEW, one cycle in    0.75 to 1.75 ns,
                                       four                          late
=====================================  ============================  ===============

``core_clk`` and ``sram_clk`` come from one PLL, so their edges repeat every
30 ns, and a ``core_clk`` edge follows the falling edge of ``sram_clk`` by
1.25, 3.75, 6.25 or 8.75 ns in turn. The I/O cell clocks its data and
tristate registers from one clock, so a release on ``core_clk`` would also
have to come from a fabric flop, whose tOE is longer still. No clock of the
shell places the release inside the window with the assumed spread of
0.5 ns, because the window is narrower than the spread. A clock delayed by
about 0.75 ns from the falling edge would fit only if the spread were below
0.25 ns, and it would add a phase to the clock plan.

Reordering does not remove the cost either. A write moved ahead of a waiting
read to another page merges two turns only when a later write is already
queued, which the queue manager's order does not guarantee, so the
worst-case figure stays. It would also put a second source and a 14-bit page
compare in front of the current-command registers, which set the
``sram_clk`` limit (section 9). The controller therefore keeps one idle
cycle before a read that follows a write. The SRAM then turns its drivers on
T + tCLZ − (T/2 + tSKEW) = 4.25 ns after the pads release.

Each turnaround cycle follows the last word of a run of writes, so there are
never more of them than write bursts. The queue manager queues one write burst
when a record ends and one more each time its tail fills a page, which gives
1 + (L + d) / 576 write bursts per record of L packet bytes and a d-byte
descriptor on average, while its read bursts number 1 + ceil(ceil(L / 9) /
16) or more. The idle cycles per record are therefore bounded by the write
bursts, not by the read bursts as assumed in the queue manager document. A
record costs 2 (L + d) / 9 cycles of transfers, and at 3.2 Gb/s a packet
arrives every L / 3 cycles. The resulting worst-case load is given in the
following table, together with the figures of the read-burst bound.

=========  =========  ===========  ===========  =============  =============
Packet     Access,    Access,      Access,      Transit MPLS,  Transit MPLS,
(bytes)    no idle    write bound  read bound   no idle        write bound
=========  =========  ===========  ===========  =============  =============
26         76.9 %     89.1 %       100.6 %      71.8 %         83.9 %
48         72.2 %     79.0 %       85.3 %       69.4 %         76.2 %
1,600      66.8 %     67.5 %       69.8 %       66.8 %         67.5 %
=========  =========  ===========  ===========  =============  =============

The controller thus carries 3.2 Gb/s of 26-byte access packets with 10.9 %
of the SRAM cycles to spare, although it does not meet the rule that each
load be carried without a turnaround cycle. The 1,600-byte figures leave out
the write-data rate of section 5.5.

A read followed by a write needs the SRAMs to release DQ, at the latest
K + 2 + tCHZ, before the pads drive the write data, which happens T/2 −
tSKEW = 3.25 ns after that edge. The margin is 0.25 ns, and it becomes an
overlap of 0.25 ns if the clock pin and the data pins sit at opposite ends of
the whole tCO range (1.0 ns) rather than within tSKEW. This stays an open item
of the budget. A second idle cycle on this turn would remove it. Those
cycles are bounded by the write bursts as well, so the worst access load
would rise to 85.9 % at 48 bytes and to 101.2 % at 26 bytes.

5.5 Write-Data Rate
-------------------

The store fills the write-data FIFO at the ``core_clk`` rate of 100 Mwords/s,
and the SRAM side takes a burst at up to 133.33 Mwords/s. A write burst of n
words that finds the FIFO full therefore takes up to (n − 28) / 3 more cycles
than n, which is 12 cycles for a 64-word burst and nothing for bursts of 28
words or fewer. Bursts of 48-byte and shorter records stay below 28 words.
For a 1,600-byte access record of about 178 words in three or four page
bursts, the added time is at most about 31 cycles against a packet period of
533 cycles, which raises the worst load at that size from 67.5 % to 73.4 %.

6 Clock Feedback
================

The feedback inputs ``sram_a_fb`` and ``sram_b_fb`` are not used. Read data
is captured by ``sram_clk`` at a fixed cycle, and the budget above leaves
2.95 ns of setup and 0.75 ns of hold. A capture clock from the feedback pin
would follow the board delay, but it would add a third clock domain and
another crossing inside the read path. If the board delays shrink the hold
margin, the feedback clock is the planned fallback, with the capture cycle
moved by the ``CAPTURE`` parameter.

7 I/O Cells
===========

Each data pin has three SDR registers in its I/O logic, an OFS1P3DX for the
write data, an OFS1P3BX for the tristate control and an IFS1P3DX for the
read data, around a BB buffer. The tristate register holds the buffer's T
input directly, so it is preset by ``sram_rst`` and releases the pin during
reset. Every pin has its own copy, because an I/O cell's register serves
only its own pin. The flow declares these cells beside its I/O buffers, and
synth_ecp5 maps them to flip-flops marked for the I/O logic, which nextpnr
packs into the I/O cell of the pin that their output or input reaches
directly.

Address and control leave through ODDRX1F cells with both halves tied
together, which act as SDR output registers in the I/O logic. The cell
output drives its pin with no gate between, because nextpnr accepts no other
load on an ODDRX1F output. The cell only clears, so the three active-low
controls use cells without a reset. They follow their inputs, which the
fabric holds high (deselected) while ``sram_rst`` is asserted, and they are
high from the first ``sram_clk`` edge of the reset on. The forwarded clocks
use an ODDRX1F each.

The packing of the pinned top level was checked for both variants, and the
results are given in the following table. ``make flow-pack VARIANT=<variant>
BUILD=build/sram`` packs the design and logs each I/O logic cell that it
creates, and ``make sram-pack-check VARIANT=<variant> BUILD=build/sram``
writes the packed netlist and checks the I/O logic cell of every data pin.

=====================================  ====================  ====================
Check                                  Access                Transit
=====================================  ====================  ====================
Pack of the pinned design              Passed                Passed
I/O used                               162 of 365            162 of 365
LUT4 used                              81.6 %                66.8 %
I/O logic cells started by a data      72                    72
pin's tristate register
Data pins with output, tristate and    72 of 72              72 of 72
input registers in their I/O logic
Data-pin registers left in the fabric  0                     0
=====================================  ====================  ====================

Every tristate register is packed with its preset (TSREG set). No full place
and route was run with these cells, so the placed pads and their timing are
not reported here.

8 Registers
===========

The registers of unit 0x0070 are listed in the following table. The counters
are kept in ``core_clk`` and wrap.

==========  ==============  =====================================================
Offset      Name            Content
==========  ==============  =====================================================
0x0200      STATUS          [0] SRAM side up in the previous cycle, [1] now
0x0204      WRITE_BURSTS    Write commands accepted
0x0208      READ_BURSTS     Read commands accepted
0x020C      WRITE_WORDS     Write-data words accepted
0x0210      READ_WORDS      Read-data words returned
0x0214      RESTARTS        [15:0] times the SRAM side went down
==========  ==============  =====================================================

Writes are ignored, and every other address reads 0xDEADBEEF.

9 Resources and Timing
======================

The unit's resources after ``yosys synth_ecp5 -nowidelut`` with the flow's
I/O cell declarations (``make sram-synth BUILD=build/sram``) are given in
the following table. The flip-flops include the 216 registers of the data
pins' I/O cells.

=========  ======  =========  ======  ========  ========  ==========
LUT4       FF      DP16KD     MULT18  DPR16X4   ODDRX1F   TRELLIS_IO
=========  ======  =========  ======  ========  ========  ==========
859        1,235   4          0       84        48        72
=========  ======  =========  ======  ========  ========  ==========

The out-of-context run cannot place I/O cells, so it uses a netlist with
plain registers and the tristates turned into logic. It is placed and routed
by nextpnr-ecp5 with the static placer and one thread per seed, with
``core_clk`` at 133.3 MHz and ``sram_clk`` at 177.8 MHz. The results are
given in the following table. The first four rows were made by the queue
manager's out-of-context target, and the later rows by ``make -j2 sram-ooc
BUILD=build/sram``, which fails unless one seed meets both clocks.

===========================================================  ==========  ==========  ==========  ==========
Revision                                                     sram s1     sram s2     core s1     core s2
===========================================================  ==========  ==========  ==========  ==========
First round                                                  142.7 MHz   not run     130.3 MHz   not run
Write-data buffer, registered ready                          144.07 MHz  148.50 MHz  118.41 MHz  137.85 MHz
Command queue, registered levels                             145.39 MHz  153.78 MHz  142.86 MHz  158.60 MHz
Offset-only increment, write-data stage, idle address zero   159.26 MHz  164.23 MHz  155.50 MHz  157.88 MHz
Write store in core_clk, next-command register               142.73 MHz  159.08 MHz  135.70 MHz  136.15 MHz
Registered store level, 128-word read-data FIFO              154.66 MHz  164.85 MHz  150.74 MHz  154.23 MHz
Issue conditions registered, no read-room check              188.86 MHz  179.47 MHz  155.86 MHz  153.68 MHz
Head straight to current command, store bypass               173.79 MHz  190.62 MHz  154.23 MHz  154.18 MHz
FIFO read room registered                                    194.89 MHz  199.48 MHz  152.32 MHz  148.65 MHz
Idle read issued from the FIFO output, no write-data stage   186.08 MHz  179.66 MHz  144.53 MHz  151.15 MHz
===========================================================  ==========  ==========  ==========  ==========

Both clocks now meet their four-thirds targets on both seeds. The write
data no longer leaves a block RAM in ``sram_clk``, whose clock-to-out of
5.05 ns with 1.04 ns of routing had bounded the clock near 164 MHz. The
issue decision is one gate deep, because the conditions of a write (a word
in the buffer) and of a read (no write in the previous cycle) are registered
a cycle ahead, and the current-command registers load only from registers.
The read enables of the command and write-data FIFOs come from registered
room counts. The read-room check on the read-data FIFO was removed, because
the level it used is computed inside the shared FIFO cell and took 6.07 ns
on its own (section 3 gives the bound that replaces it). The next-to-last
row had made a read that reaches an idle controller wait one cycle longer
than in the fourth row, which cost the downlink rate at 48 bytes (section
10), and the last row removes that cycle again.

The top ``sram_clk`` paths of the last row are 5.37 ns inside the shared
FIFO cell, from the read-data FIFO's write pointer through its full compare
to the pointer's clock enable (seed 1), and 5.57 ns from the command queue's
head pointer to the current-command registers (seed 2). Its top
``core_clk`` paths are 6.92 ns from the command FIFO's far-side flag to its
distributed RAM's write enable (seed 1) and 6.62 ns from the store's block
RAM output, 5.05 ns of it clock-to-out, to its transfer register (seed 2).

10 Verification
===============

The controller is checked in the top-level testbench, whose CI case list
runs both variants with stalls, errors, resets of each domain alone and a
read that waits for its own packet's write. The results of ``make test
BUILD=build/sram TB_BUILD_JOBS=1 TB_JOBS=2`` are given in the following
table.

=========  ======  ======  ============  ===================================
Set        Passed  Failed  Known misses  Failed case
=========  ======  ======  ============  ===================================
Access     26      1       1             ``reset_tx``
Transit    18      0       1
Link test  1       1       0             ``link_selftest``
=========  ======  ======  ============  ===================================

The link model test does not contain the controller. It failed with
``uplink 0 credit beyond the words sent: sent 228, freed 229`` in the tree
of that run.

The case ``access/reset_tx`` also fails on some seeds with the revision of
the fourth row of section 9, so its fault lies outside the controller, in a
unit that was not identified. The access testbench was rebuilt from one copy
of the tree with each revision of the controller and run with
``tb/run_cases.py`` on seeds 2 to 7, with the results given in the
following table.

================================  ===========================  ===========
Controller revision               Seeds that fail              Passed
================================  ===========================  ===========
Fourth row of section 9           2, 4, 6                      3 of 6
Last row of section 9             2, 3, 4                      3 of 6
================================  ===========================  ===========

The case ``access/label_budget`` measures the downlink rate at 48 bytes
against 2.0 Mpps. In the same copy of the tree it gave 2.04 to 2.06 Mpps
per port with the revision of the fourth row, 1.96 Mpps with that of the
next-to-last row and 2.02 to 2.04 Mpps with that of the last row. In the
run of the table above it gave 2.12 to 2.13 Mpps.
