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
manager writes commands and write data into two clock-crossing FIFOs in
``core_clk``, and reads the returned words from a third. The SRAM side takes
one command word per cycle, so an address reaches the pads every cycle that
has work, and read data comes back in command order.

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
sram_cmd_*           \-     \-      Command FIFO write side
sram_wr_*            \-     \-      Write-data FIFO write side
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
the following table.

=============  ==========  ======  =====  ===========================================
FIFO           Direction   Width   Depth  Storage
=============  ==========  ======  =====  ===========================================
Command        core→sram   27      32     Distributed RAM
Write data     core→sram   72      512    2 EBR
Read data      sram→core   72      512    2 EBR
=============  ==========  ======  =====  ===========================================

The core side pops read data every cycle that the FIFO is not empty. The SRAM
side issues a read only while the read-data FIFO, as seen two cycles late,
holds fewer than 488 words with the reads in flight counted, so the FIFO never
fills. A write is issued only when its data word is in the write-data FIFO.
The queue manager pushes a burst's data before its command, so a write that
waits is only the pointer synchronizer catching up.

``sram_cmd_ready`` and ``sram_wr_ready`` come from registers and fall two
entries before the FIFO is full, which covers the push that can land while
they are updated. Their level inputs read 0 while either side restarts, so
the registers also test the far-side flag.

A reset of either domain follows the FIFO's restart rule. While the SRAM side
is down, ``sram_cmd_ready`` and ``sram_wr_ready`` are low and ``sram_up`` is
low, and the queue manager treats this as the SRAM-domain reset. When the
far side of any FIFO restarts, the SRAM side drops the command and the write
data it holds, because they belong to the queue manager's previous run.

4 Command Sequencing
====================

Each cycle the SRAM side issues one word of the current command or nothing.
A command whose last word is issued is replaced in the next cycle by the
head of a four-entry command queue, or by the FIFO output when the queue is
empty, so back-to-back bursts leave no gap. The queue is filled ahead of
need, so the FIFO's read enable does not depend on the issue decision. Write
data is moved
from the write-data FIFO into a four-word buffer ahead of need, and a write
is issued when the buffer holds a word, so the issue decision does not wait
for the FIFO's pointer compare. A read that follows a write waits one cycle,
so that the pads release DQ before the SRAMs drive it (section 5.4). A write
after a read needs no gap.

The pipeline of one access is given in the following table, for an access
issued in cycle *a* of ``sram_clk``.

=========  ========================================================================
Cycle      Action
=========  ========================================================================
a          Issue: command word chosen, write data taken from the buffer
a + 1      Address, CE# and WE# in the output registers of the I/O cells,
           write data in a fabric stage
a + 1.5    SRAM clock edge K (the forwarded clock is inverted)
a + 2      Write data in a fabric stage
a + 3      Write data in the output registers, drivers on (SRAM edge K + 2)
a + 4      Read data captured in the input registers of the I/O cells
=========  ========================================================================

With one idle cycle per write-to-read turn, a 48-byte access record costs at
most 13.56 of the 16 cycles of its packet period. The load at every packet
size is tabulated in the queue manager document (84.7 % at 48 bytes, 15.3 %
margin).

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
tOE         Fabric flop to pad driver on or off, max                5.0 ns    assumed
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
is sampled at edge K + 2, T/2 after its launch.

=====================================  =========================  =========
Check                                  Arithmetic                 Margin
=====================================  =========================  =========
Setup of address and data              T/2 − tSKEW − tS           1.75 ns
Hold of address and data               T/2 − tSKEW − tH           2.75 ns
First word after a read or idle        T/2 + tCO,min + tPCB −     −0.25 ns
                                       (tOE + tPCB) − tS
=====================================  =========================  =========

The first word of a write after a read or an idle cycle fails setup by
0.25 ns with the assumed tOE, because the drivers are switched by a fabric
flop rather than an I/O-cell register. This is an open item of the budget.
Placing the enable flops next to the pads must bring tOE under 4.75 ns, or
the write must start one cycle after its drivers are turned on.

5.3 Read Data
-------------

Data of a read at edge K is valid at the FPGA pins from K + 1 + tCD to
K + 2 + tDOH, both seen through two traces and the clock output delay. It is
captured at the launch edge plus three cycles.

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
1.0 ns after the SRAM edge, 0.5 ns wide. The figures of that window are
given in the following table, times at the SRAM pins and after edge K + 2.

===================================  ============================  =============
Release launched by                  Release time                  Result
===================================  ============================  =============
Fabric flop, next rising edge        T/2 + tOE − tCO(clk)          5.25 to
                                                                   6.25 ns, late
I/O-cell register, next rising edge  T/2 ± tSKEW                   3.25 to
                                                                   4.25 ns, late
I/O-cell register, falling edge      0 ± tSKEW                     −0.5 to
                                                                   0.5 ns, hold
                                                                   fails
===================================  ============================  =============

No edge of ``sram_clk`` places the release inside the window with the
assumed spread of 0.5 ns, because the window is no wider than the spread.
A release clock delayed by about 0.75 ns from its own PLL output would fit
it, but it adds a phase to the clock plan that the shell does not have. The
controller therefore keeps one idle cycle before a read that follows a
write. The SRAM then turns on at T + 0.25 ns − tOE − tPCB = 2.25 ns after
the pads release with the fabric-flop enable.

A read followed by a write needs the SRAMs to release DQ, at the latest
K + 2 + tCHZ, before the pads drive the write data. The SRAMs release at the
launch edge + 3 cycles + 3.25 ns and the pads turn on at the same edge +
tCO,min + tPCB = 3.0 ns, so the two drivers can overlap by 0.25 ns when every
figure sits at its worst corner together. This overlap is within the assumed
tolerances and stays an open item of the budget. A second idle cycle on
this turn would remove it and raise the worst access load at 48 bytes to
97 %.

The setup item of section 5.2 is met by an enable register in the I/O cell
(tOE = tCO, 3.5 ns max), which nextpnr can place as the cell's tristate
register, with a margin of T/2 + tCO,min − tCO,max − tS = 1.25 ns. nextpnr
packs a flop that carries the ``syn_useioff`` attribute and drives only the
buffer's T input into that register, and the preset output flop (OFS1P3BX)
is the cell that provides it. The synthesis flow of the top level declares
no SDR I/O flop to its SystemVerilog reader, so an instance of OFS1P3BX does
not elaborate there, and the pads keep the fabric enable. The item stays
open until the flow declares the SDR I/O flops (OFS1P3BX, OFS1P3DX,
IFS1P3DX) beside its other I/O cells.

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

Address, control and write data leave through ODDRX1F cells with both halves
tied together, which act as SDR output registers in the I/O logic. The cell
output drives its pin with no gate between, because nextpnr accepts no other
load on an ODDRX1F output. The cell only clears, so the three active-low
controls use cells without a reset. They follow their inputs, which the
fabric holds high (deselected) while ``sram_rst`` is asserted, and they are
high from the first ``sram_clk`` edge of the reset on. Read data
enters through IDDRX1F cells, of which the rising-edge output is used. Each
data pin uses a BB buffer whose tristate control comes from a fabric flop,
because no SDR tristate register is used. The forwarded clocks use an ODDRX1F
each. Whether nextpnr places every one of these cells in the I/O logic of the
pin plan is shown only by the pinned top-level run.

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

The unit's resources after ``yosys synth_ecp5 -nowidelut`` (``make
synth-qm``) are given in the following table.

=========  ======  =========  ======  ========  ========  ========
LUT4       FF      DP16KD     MULT18  DPR16X4   ODDRX1F   IDDRX1F
=========  ======  =========  ======  ========  ========  ========
665        776     4          0       39        120       72
=========  ======  =========  ======  ========  ========  ========

The out-of-context run cannot place I/O cells, so it uses a netlist with
plain registers and the tristates turned into logic. It is placed and routed
by nextpnr-ecp5 with the static placer and one thread per seed, with
``core_clk`` at 133.3 MHz and ``sram_clk`` at 177.8 MHz. The results are
given in the following table.

====================================================================  ==========  ==========  ==========  ==========
Revision                                                              sram s1     sram s2     core s1     core s2
====================================================================  ==========  ==========  ==========  ==========
First round                                                           142.7 MHz   not run     130.3 MHz   not run
Write-data buffer, registered ready                                   144.07 MHz  148.50 MHz  118.41 MHz  137.85 MHz
Command queue, registered levels                                      145.39 MHz  153.78 MHz  142.86 MHz  158.60 MHz
Offset-only increment, write-data stage, idle address driven to zero  159.26 MHz  164.23 MHz  155.50 MHz  157.88 MHz
====================================================================  ==========  ==========  ==========  ==========

``core_clk`` now meets its four-thirds target on both seeds, because the
ready outputs come from registers fed by registered FIFO levels.
``sram_clk`` exceeds its 133.33 MHz operating clock on both seeds but misses
the 177.8 MHz target. A burst never crosses its 64-word page, so the next
address of a burst increments only the 6-bit word offset. The write-data
FIFO's block RAM output is registered once before the write buffer, because
its clock-to-out (5.05 ns) alone bounded the clock at 158 MHz. The write
buffer keeps room for the word in that stage, so it still takes one word
per cycle. Two paths now share the top. One runs from the command queue's head through
the choice of the issued word to the current-command registers (2.11 ns of
logic, 4.17 ns of routing, seed 1). The other is the block RAM's own
clock-to-out into the new stage register (5.05 ns plus 1.04 ns of routing,
seed 2), which bounds ``sram_clk`` near 164 MHz until the clock-crossing
FIFO uses the block RAM's output register. A registered copy of the queue's
head entry is the next step for the first.

A scratch simulation with a ZBT model of the timing in section 4 moved about
14,000 words each way without an error in both variants, together with the
queue manager, and recovered from four resets of the SRAM domain alone in
mid-traffic, one of them held for 270 SRAM cycles while every port read.
Whether the pinned top level still packs with these I/O cells is checked by
``make flow-pack`` of the flow, not by this unit's targets.
