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

The pads of the two SRAMs lie on two edges of the die, so the unit is split
into a core part and three pad slices. The core part holds the
``sram_clk`` sides of the three FIFOs, the command issue and the turnaround
rules. Each slice sits beside its pads and holds the route stages toward
the core part and the I/O-cell registers of its pins. The write-data store
and the register slave run in ``core_clk`` at the level of ``sram_ctrl``
itself. The parts and their instance paths in the router are listed in the
following table.

=============  =================================  ==========================================
Part           Instance path                      Contents
=============  =================================  ==========================================
Core part      ``u_core.u_sram.u_sram_core``      The three crossing FIFOs, command queue,
                                                  issue and turnaround rules, boundary
                                                  registers
SRAM A left    ``u_core.u_sram.u_slice_a_left``   SRAM A address, CE#, WE#, OE#, CLK and
                                                  DQ[5:0] (bank 0)
SRAM A right   ``u_core.u_sram.u_slice_a_right``  SRAM A DQ[35:6] (bank 1)
SRAM B         ``u_core.u_sram.u_slice_b``        Every SRAM B pin (banks 3 and 4)
Core clock     ``u_core.u_sram``                  Write-data store, ready flags, counters
                                                  and registers
=============  =================================  ==========================================

SRAM A is split at the boundary of banks 0 and 1 (between tile columns 65
and 69), which gives each half 30 pins. Inside a slice, route stage *k*
(``g_stage[k]``, counted from the core part) holds the outbound write data
(``u_data``) and the returning read data (``u_read``) at one point of the
route, and ``g_stage[k].g_control`` holds the address and controls. The I/O
registers are ``u_dq`` (data pins) and ``g_control`` (address, controls and
clock). The core part sends its reset and release flag to the slices as
registered levels that run down the route stages with the data
(``g_route.u_reset``, ``g_route.u_release``). The last stage
(``g_pins``) holds one reset register and one release register for each
group of data pins that sit together on the die (``g_group[n]``) and one
more reset register for the address, control and clock pins of a slice that
has them. All of them load the same stage, so every pin sees the same
clock edges. Each copy resets only the I/O registers of its own pins and
the last route stage, so no reset or release net crosses the die or spans
both edges of SRAM B, and the pad resets of the shell (``sram_pad_rst``)
are not used.

The data pin groups are set by ``sram_ctrl`` from the I/O tiles of the pin
file and are given in the following table. SRAM B's groups follow its DQS
groups on the right edge (rows 77 to 80 and 83 to 92) and its pins on the
bottom edge. The two groups of SRAM A right lie on either side of the
columns 86 to 95, which hold no SRAM pin.

=============  ==========  ============================
Slice          Group pins  Pin tiles (column, row)
=============  ==========  ============================
SRAM A left    DQ[5:0]     (60, 0) to (65, 0)
SRAM A right   DQ[20:6]    (69, 0) to (85, 0)
SRAM A right   DQ[35:21]   (96, 0) to (112, 0)
SRAM B         DQ[6:0]     (126, 77) to (126, 80)
SRAM B         DQ[21:7]    (126, 83) to (126, 92)
SRAM B         DQ[35:22]   (107, 95) to (121, 95)
=============  ==========  ============================

1.1 Stage Count
---------------

Every pin of both SRAMs is ``PAD_STAGES`` route stages from the core part,
outbound and on the return, so both halves of SRAM A and both SRAMs see
each address, control and data word in the same cycle. The route rule of
the design lets a hop between two ``sram_clk`` registers span at most about
45 tiles of Manhattan distance. That spacing is an assumed figure here,
because no routed run with the slices has measured it (section 9.1). A route
from the core part's boundary register to a pad's I/O register of *d* tiles
therefore needs ceil(*d* / 45) hops, which is ceil(*d* / 45) − 1 route
stages. The farthest slice sets the count, and
the nearer slices are padded to it.

The pins of each slice span the tiles given in the following table, taken
from the Trellis I/O database for the pins of ``constraints/router.lpf``
(the die is 126 by 95 tiles). The distances are those from the core part to
the farthest pin of each slice for two core locations.

=============  =================================  ================  ===============
Slice          Pin tiles (column, row)            From (59, 53)     From (90, 35)
=============  =================================  ================  ===============
SRAM A left    (6, 0) to (65, 0)                  106 tiles         119 tiles
SRAM A right   (69, 0) to (112, 0)                106 tiles         57 tiles
SRAM B         (126, 47) to (126, 92),            106 tiles         93 tiles
               (107, 95) to (121, 95)
=============  =================================  ================  ===============

Tile (59, 53) is the location with the smallest farthest distance, and even
there every slice needs three hops. A core part between the SRAM A and SRAM B
slices, such as tile (90, 35), also needs three hops, set by the left half
of SRAM A. Two route stages are therefore the least that any placement of
the core part allows, and they hold for every location within 135 tiles of
all pins (columns 30 to 126, rows 0 to 82 contain all of them).
``PAD_STAGES`` is 2.

The controller accepts 1 to 4 stages. Four stages cover the longest route on
the die, 126 + 95 = 221 tiles from corner to corner, which takes five hops.
The testbench build option ``SRAM_STAGES_MAX`` builds the controller with
four stages (testbench document, SRAM model).

A floorplan region that holds a whole slice beside its pads would pull its
first stage to the pads and leave the first hop as long as the whole route.
The pre-place script should hold only the last route stage
(``g_stage[PAD_STAGES]``) beside the pads and either leave the earlier
stages to the placer or hold each in a box along its route.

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
sram_pin_clk         in     1       SRAM clock pins' clock, ``sram_clk`` delayed by
                                    3.28 ns (section 5.1)
sram_pad_rst         in     2       Not used, the slices take their reset from the
                                    core part (section 1)
sram_cmd_*           \-     \-      Command FIFO write side
sram_wr_*            \-     \-      Write-data store write side
sram_rd_valid/data   out    1/72    Read-data FIFO output, one word per cycle
sram_up              out    1       All three FIFOs usable from the core side
sram_a_addr          out    20      SRAM A address
sram_a_dq            inout  36      SRAM A data, word bits [71:36]
sram_a_clk           out    1       SRAM A clock, ``sram_pin_clk``
sram_a_ce_n          out    1       SRAM A chip enable
sram_a_we_n          out    1       SRAM A write enable
sram_a_oe_n          out    1       SRAM A output enable, low while the FIFOs are usable
sram_a_fb            in     1       Clock feedback, not used (section 6)
sram_b_*             \-     \-      The same for SRAM B, word bits [35:0]
reg_*                \-     \-      Register bus slave, unit 0x0070
===================  =====  ======  =================================================

The parameters are given in the following table.

==============  =======  =======================================================
Parameter       Default  Meaning
==============  =======  =======================================================
``CAPTURE``     3        Cycles from the address in the I/O cells to the
                         capture of its read data (section 5.3)
``PAD_STAGES``  2        Route stages between the core part and every pad, each
                         way, 1 to 4 (section 1.1)
==============  =======  =======================================================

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

The command and write-data FIFOs register their empty compare and their
test of a running writer on the ``sram_clk`` side and hold the read pointer
plus one (EMPTY_STAGE, STEP_STAGE), so a word written shows a clock later.
Their restart copies take the far pointer a clock late from registers. They
read their distributed RAM through a copy of the read pointer's low bits
(READ_COPY), because the RAM is placed beside the queue manager that writes
it and the pointer's other loads sit with the reader. The
read-data FIFO uses the plain write side of the FIFO. Its WRITE_STAGE
option is not set, because on the full chip the registered ready and
far-side flags were placed beside the command sequencing and not beside
the block RAM, and the registered full compare puts the write decision and
the restart copy in front of the full register. It sets SETTLE_STAGE
instead, which holds the end of the writer's 15-clock settle count in a
register set a clock ahead from the count. The flag equals the count's
compare in every clock, so the write side behaves exactly as without it,
but the test of a running reader reaches the write pointer's enable
through one gate from flops rather than through the count's compare.

The read-data FIFO's test of a running reader gates its writes beside its
block RAM and also enters the usable test of the command sequencing. To
keep that test beside the RAM, the command sequencing takes it through a
register of its own (``rdf_far_held``). The reader restarts with the
``core_clk`` sides of the other two FIFOs, whose tests take the SRAM side
down in the same clock, so the register only delays its return after a
``core_clk`` restart by one clock. The write side of the same FIFO takes
``sram_rst`` through a kept register (``rdf_rst``, a ``reset_copy`` cell),
so the reset net reaches that register only and not the restart copy of
the write pointer. The copy loads ``sram_rst`` rather than zero, because
synthesis merges ``pad_reset``, which has the same inputs otherwise, into
the kept copy. The
write side therefore comes up one clock after the rest of the SRAM side.
No read word can reach it earlier, because the command FIFO's read side
needs 16 clocks to come back from the same reset, and a simulation check
stops the testbench on a read word that finds the FIFO full or not yet
ready.

The ``sram_clk`` side of the three FIFOs leaves ``clear`` on its own clock,
through a ``sync_bit`` set to one (``u_clear_sync``) that is fed by a
``core_clk`` copy of ``clear`` placed next to it. The ``core_clk`` side takes
``clear`` directly.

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
current-command register, which alone feeds the pad slices. When the next register
is empty, the oldest command goes straight to the current register, from the
queue or from the FIFO output in the cycle it appears. Each cycle the SRAM
side issues one word of the current command or nothing. When the last word
of a command is issued, the next command moves into the current register at
the same clock edge, so back-to-back bursts leave no gap. The FIFO's read
enable depends only on registered room in the queue, not on the issue
decision, and the room is worked out for both outcomes of the move out of
the queue, so that the issue decision only selects one of them. A read
that finds the queue and both registers empty is issued
straight from the FIFO output, and the current register takes its second
word. The command word therefore carries, besides the command, its
last-word and second-to-last-word flags and the offset, count and flag of
its second word, all worked out in ``core_clk`` before the crossing. A burst
never crosses its 64-word page, so only the 6-bit word offset of the address
is incremented.

Write data is moved from the write-data FIFO's registered output into a
four-word buffer ahead of need. The buffer is six lanes of 12 bits, each in
three LUT RAM cells, and each lane keeps its own copy of the tail pointer
(``g_lane[n].tail``), so that no one register drives the write addresses
of all 18 cells. The copies step together and always hold the same value.
Whether a write can be issued (the buffer
holds a word) and whether a read can be issued (the previous cycle issued no
write) are registered a cycle ahead, so the issue decision is one gate deep.
A read that follows a write waits one cycle, so that the pads release DQ
before the SRAMs drive it (section 5.4). A write after a read needs no gap.

Every signal toward a slice leaves a boundary register of the core part,
and the read data enters one, so no ``sram_clk`` path runs from the issue
logic to a pad. The pipeline of one access is given in the following table,
for an access issued in cycle *a* of ``sram_clk``, with *S* =
``PAD_STAGES`` and *k* = 1 to *S*. A read that reaches an idle controller is
issued in the cycle its command appears at the FIFO output, and a write one
cycle later.

==============  =================================================================
Cycle           Action
==============  =================================================================
a               Issue: current command word, write data taken from the buffer
a + 1           Address, CE#, WE# and OE# in the core part's boundary
                registers, write data in a fabric stage
a + 1 + k       Address and controls in route stage *k*
a + 2 + S       Address and controls in the output registers of the I/O cells
a + 2.5 + S     SRAM clock edge K (the forwarded clock is inverted)
a + 3           Write data and release flag in the boundary registers
a + 3 + k       Write data and release flag in route stage *k*
a + 4 + S       Write data in the output registers and the drivers on, both in
                the I/O cells (SRAM edge K + 2)
a + 5 + S       Read data captured in the input registers of the I/O cells
a + 5 + 2S − k  Read data in route stage *k*
a + 6 + 2S      Read data in the core part's input register, written into the
                read-data FIFO
==============  =================================================================

With two stages a read word reaches the read-data FIFO in cycle *a* + 10,
six ``sram_clk`` cycles (45 ns) later than with the I/O registers driven
straight from the issue logic. With four stages it arrives in cycle *a* +
14. The stages delay every pin by the same count, so the issue and
turnaround rules, which count in SRAM cycles, are unchanged, and the pin
timing of section 5 does not depend on the stage count.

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

The SRAM clock leaves through a DDR output cell clocked by ``sram_pin_clk``,
which PLL UR places Φ = 3.28 ns after ``sram_clk`` (2.625 VCO cycles of
1.25 ns). The cell drives 1 in the first half of its cycle, so the SRAMs see
their rising edge Φ after the edge that launched the address, with the same
cell delay on both. Section 5.4 derives Φ.

5.2 Address, Control and Write Data
-----------------------------------

Address and control change tCO after an edge and are sampled Φ later. Write
data is launched two cycles after its address from the same kind of cell and
is sampled at edge K + 2, Φ after its launch. The data pins' drivers are
switched by the tristate register of each pin's I/O cell, which is clocked
with the data register, so the first word after a read or an idle cycle has
the same timing as any other. The checks are given in the following table.

=====================================  =========================  =========
Check                                  Arithmetic                 Margin
=====================================  =========================  =========
Setup of address and data              Φ − tSKEW − tS             1.28 ns
Hold of address and data               T − Φ − tSKEW − tH         3.22 ns
First word after a read or idle        Φ − tSKEW − tS             1.28 ns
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
Setup at the capture edge         T − (Φ + tCO + 2 tPCB + tCD −       3.42 ns
                                  T) − tSU
Hold at the capture edge          Φ + tCO,min + 2 tPCB + tDOH −       0.28 ns
                                  T − tHD
================================  ==================================  ========

The hold margin depends on the minimum output delay of the clock pin, which
varies with the board and the corner. It is the first figure to confirm.

5.4 Bus Turnaround
------------------

Both turns are worked out at the SRAM pins. The route stages of the pad
slices delay every pin by the same count, so they change neither turn.

For a write at SRAM edge K followed by a read at K + 1, the write data must
stay on DQ until K + 2 + tH and the SRAMs turn their drivers on from K + 2 +
tCLZ. The pads must therefore release DQ inside a window from 0.5 ns to
1.0 ns after the SRAM edge, 0.5 ns wide. The release times that the clocks
of the shell can give are listed in the following table, at the SRAM pins
and after edge K + 2.

=====================================  ============================  ===============
Release launched by                    Release time                  Result
=====================================  ============================  ===============
I/O-cell register, next rising edge    T − Φ ± tSKEW                 3.72 to 4.72 ns,
                                                                     late
I/O-cell register, falling edge        T/2 − Φ ± tSKEW               −0.03 to 0.97 ns,
                                                                     hold fails
``core_clk``, nearest edge after K+2   1.72 ± tSKEW, one cycle in    1.22 to 2.22 ns,
                                       four                          late
=====================================  ============================  ===============

``core_clk`` and ``sram_clk`` come from one PLL, so their edges repeat every
30 ns, and a ``core_clk`` edge follows an SRAM edge by 1.72, 4.22, 6.72 or
9.22 ns in turn. The I/O cell clocks its data and tristate registers from
one clock, so a release on ``core_clk`` would also have to come from a
fabric flop, whose tOE is longer still. No clock of the shell places the
release inside the window with the assumed spread of 0.5 ns, because the
window is narrower than the spread.

Reordering does not remove the cost either. A write moved ahead of a waiting
read to another page merges two turns only when a later write is already
queued, which the queue manager's order does not guarantee, so the
worst-case figure stays. It would also put a second source and a 14-bit page
compare in front of the current-command registers, which set the
``sram_clk`` limit (section 9). The controller therefore keeps one idle
cycle before a read that follows a write. The SRAM then turns its drivers on
T + tCLZ − (T − Φ + tSKEW) = 3.78 ns after the pads release.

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

A read at K followed by a write at K + 1 needs the SRAMs to release DQ, at
the latest K + 2 + tCHZ = 3.0 ns, before the pads turn their drivers on for
the write data that the SRAMs sample at K + 3. As for the release above, the
drivers can only turn on at an edge of the I/O cell's one output clock, so
the turn is set by the SRAM clock's phase Φ against that clock. The turn
margin is T − Φ − tCHZ and the first write word's setup Φ − tS, each less the
spread, and the read hold of section 5.3 is Φ + tCO,min + 2 tPCB + tDOH − T −
tHD. With the whole tCO range of 1.0 ns between the clock pin and the data
pins, all three hold for Φ from 3.0 to 3.5 ns. PLL UR runs its VCO at
800 MHz, so its outputs step in phase by 0.156 ns, and three steps ahead of
the falling edge of ``sram_clk`` give Φ = 3.28 ns. The choices are given in
the following table, at the SRAM pins and after edge K + 2, for tSKEW and, in
brackets, for the whole tCO range.

==================================  ===================  ======================  ================
Drivers turned on by                On at                Margin to tCHZ          First word setup
==================================  ===================  ======================  ================
Rising edge, SRAM clock at T/2      T/2 ± tSKEW          0.25 ns (−0.25 ns)      1.75 ns
                                                                                 (1.25 ns)
Falling edge, half a cycle later    T ± tSKEW            4.0 ns (3.5 ns)         −2.0 ns
                                                                                 (−2.5 ns)
Rising edge, SRAM clock at          T − Φ ± tSKEW        0.72 ns (0.22 ns)       1.28 ns
Φ = 3.28 ns (built)                                                              (0.78 ns)
==================================  ===================  ======================  ================

With the clock pin at T/2 the drivers came on 3.25 ns after K + 2, a margin
of 0.25 ns that became an overlap of 0.25 ns at opposite ends of the tCO
range. An enable half a cycle later clears the SRAM by 4.0 ns but fails the
first write word's setup by 2.0 ns, and a second idle cycle on this turn
would raise the worst access load to 101.2 % at 26 bytes. The clock pins are
therefore driven from ``sram_pin_clk`` at Φ = 3.28 ns, a third output of PLL
UR. The turn then keeps 0.22 ns over the whole tCO range, the read hold
margin falls from 0.75 ns to 0.28 ns, and the read setup margin rises to
3.42 ns. No clock phase helps the write followed by a read, whose window is
narrower than the spread wherever it lies.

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
3.42 ns of setup and 0.28 ns of hold. A capture clock from the feedback pin
would follow the board delay, but it would add a third clock domain and
another crossing inside the read path. The 0.28 ns of hold rests on the
minimum output delay of the clock pin, so if the board measures less, the
feedback clock is the planned fallback, with the capture cycle moved by the
``CAPTURE`` parameter.

7 I/O Cells
===========

Each data pin has three SDR registers in its I/O logic, an OFS1P3DX for the
write data, an OFS1P3BX for the tristate control and an IFS1P3DX for the
read data, around a BB buffer. The tristate register holds the buffer's T
input directly, so it is preset by the slice's reset and releases the pin
during reset. The route stages carry a release flag rather
than an enable, so the flag enters the tristate register with no inverter
between. Every pin has its own copy, because an I/O cell's register serves
only its own pin. The flow declares these cells beside its I/O buffers, and
synth_ecp5 maps them to flip-flops marked for the I/O logic, which nextpnr
packs into the I/O cell of the pin that their output or input reaches
directly.

Address and control leave through ODDRX1F cells with both halves tied
together, which act as SDR output registers in the I/O logic. The cell
output drives its pin with no gate between, because nextpnr accepts no other
load on an ODDRX1F output. The cell only clears, so the three active-low
controls use cells without a reset. They follow their inputs, which the
last route stage holds high (deselected) while the slice's reset is
asserted. Because the reset runs down the route stages, the data pins are
released from the second ``sram_clk`` edge after ``sram_rst`` is asserted
and the controls are high from the third (``PAD_STAGES`` and
``PAD_STAGES`` + 1 edges). The forwarded clocks
use an ODDRX1F each.

``make sram-pack-check VARIANT=<variant> BUILD=build/sram`` packs the
flow's netlist with the pin file, writes the packed netlist and checks the
I/O logic cell of every SRAM pin. It fails unless each data pin has its
output, tristate and input registers in its I/O logic, no data-pin register
is left in the fabric, and each address, control and clock pin has its DDR
output cell in its I/O logic. ``make sram-pack-verify`` runs the same check
on a packed netlist named in ``SRAM_PACKED``. The results are given in the
following table for netlists of commit aeb39b8 with this controller, the
access one from ``make flow-synth`` (fast profile) and the transit one from
the full profile of the run in section 9.1. The last column is a copy of a
packed access netlist in which one data pin's tristate register and one
control pin's DDR cell were removed.

=====================================  =============  =============  ==============
Check                                  Access         Transit        Faulted copy
=====================================  =============  =============  ==============
Data pins with output, tristate and    72 of 72       72 of 72       71 of 72
input registers in their I/O logic
Data-pin registers left in the fabric  0              0              0
Address, control and clock pins with   48 of 48       48 of 48       47 of 48
their DDR cell in the I/O logic
Result                                 Passed         Passed         Failed
=====================================  =============  =============  ==============

Every tristate register is packed with its preset (TSREG set). The checks
read the packed netlist, not a placed one. The I/O timing of the placed
pads was not reported by any run.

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
I/O cell declarations (``make sram-synth``, Out-of-Context Unit Timing,
section 27) are given in the following table. The flip-flops include the
216 registers of the data pins' I/O cells, the 400 registers of the two
route stages and the core part's 169 boundary registers.

=========  ======  =========  ======  ========  ========  ==========
LUT4       FF      DP16KD     MULT18  DPR16X4   ODDRX1F   TRELLIS_IO
=========  ======  =========  ======  ========  ========  ==========
966        1,880   4          0       84        48        72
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
Pad slices, two route stages, reset along the route          199.72 MHz  190.69 MHz  156.03 MHz  152.88 MHz
Source of the full-chip run at 3d8b58f                       190.01 MHz  176.06 MHz  153.89 MHz  151.24 MHz
Registered FIFO tests on every ``sram_clk`` side             187.55 MHz  193.31 MHz  142.39 MHz  150.74 MHz
Read-data FIFO write side without WRITE_STAGE (620bcd4)      184.50 MHz  178.86 MHz  148.48 MHz  153.26 MHz
Pin-group reset copies, buffer lane pointers, settle flag    193.16 MHz  182.62 MHz  139.96 MHz  153.89 MHz
===========================================================  ==========  ==========  ==========  ==========

The last two rows were made by ``make -j2 sram-ooc SRAM_SEEDS="1 2 3 4"``
on the tree before and after the changes of sections 1 and 3 and of the
write buffer in section 4, and seeds 5 to 8 were placed as well
(Out-of-Context Unit Timing, section 27). The ``core_clk`` loss on seed 1
lies in the write-data FIFO's ``core_clk`` write side, which did not change.

The rows of the full-chip source at 3d8b58f and of the registered FIFO
tests were made by the queue manager's out-of-context target on the same
tree, before and after the registered FIFO tests of section 3, and
seeds 3 and 4 were placed as well (180.25 and 174.16 MHz before, 180.54 and
188.68 MHz after, in ``sram_clk``). Every seed now meets both targets. The
worst ``sram_clk`` paths after the change lie in the core part's command
sequencing, from the registered usable flag and the command queue's head
pointer, and none runs through a FIFO (Out-of-Context Unit Timing,
section 18).

The route stages are kept through synthesis, because Yosys would otherwise
merge the equal address and release stages of different slices into one
register chain. The out-of-context run places the slices freely, so it
times the core part and the crossings but not the route across the die.

The pad slice row adds the pad slices with two route stages, the core part's
boundary registers and the reset that runs along the route, and it meets
both targets on both seeds. Its top ``sram_clk`` paths are 5.01 ns and
5.24 ns from the registered usable flag into the command queue's head
pointer and the command FIFO's read side. Its top ``core_clk`` paths are
6.41 ns from the store's block RAM output to its transfer register (seed 1)
and 6.54 ns from the command FIFO's far-side flag to its distributed RAM's
write (seed 2). No path of a route stage is among them. Two earlier runs of
the split, which still reset the slices from the shell's pad resets, gave
173.55 and 186.53 MHz (every route stage reset) and 192.27 and 187.86 MHz
(last stage reset) in ``sram_clk``. The previous row met both targets on both
seeds. Its write data left a block RAM in ``core_clk`` only, the issue
decision was one gate deep, and the read-room check on the read-data FIFO
had been removed, because the level it used is computed inside the shared
FIFO cell and took 6.07 ns on its own (section 3 gives the bound that
replaces it).

9.1 Full Chip
-------------

The transit image was placed and routed on a copy of commit aeb39b8 with the
controller as it stood there and with this controller, both with ``make pnr
VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0
PNR_LIMIT=7200 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'``.
A third run used the split with the slices still reset from the shell's pad
resets. All three routed with every clock below its target and reported no
hold violation. The ``sram_clk`` results are given in the following table.

================================  ==========  ==============================================
Controller                        sram_clk    Top ``sram_clk`` path
================================  ==========  ==============================================
Unsplit (aeb39b8)                 84.98 MHz   11.77 ns, issue logic to the SRAM A address
                                              pad at tile (11, 0), 6.79 ns of it one route
Split, shell pad resets           84.19 MHz   11.88 ns, pad reset synchronizer at (83, 33)
                                              to a core-part register at (106, 8), 11.06 ns
                                              of routing
Split, reset along the route      125.02 MHz  8.00 ns inside the core part, write-data FIFO
                                              read pointer through its empty compare, cells
                                              spread over 26 tile columns
================================  ==========  ==============================================

In the second run Yosys had merged the pad reset synchronizers of the shell
with the one of ``sram_rst``, because they have the same input, so one reset
net reached the core part and both SRAM edges. Sending the reset down the
route stages removed that net. The remaining limit lies inside the core
part, which was placed without a floorplan region, so no route stage or pad
path sets the figure. It is still 8.3 MHz short of 133.33 MHz. These runs
were not repeated on other seeds or on the access image.

10 Verification
===============

The controller is checked in the top-level testbench, whose CI case list
runs both variants with stalls, errors, resets of each domain alone and a
read that waits for its own packet's write. The list was run on a copy of
commit aeb39b8 with this controller, ``tb/run_cases.py`` and the makefiles
of this change, once with ``make test TB_JOBS=4 TB_BUILD_JOBS=4`` and once
through ``tb/run_cases.py`` with ``sram_stages=max`` added to every access
and transit line (section 1.1). The results are given in the following
table.

=========  =====================  =====================
Set        Two stages (default)   Four stages (max)
=========  =====================  =====================
Access     29 of 29 passed        29 of 29 passed
Transit    22 of 22 passed        22 of 22 passed
Link test  2 of 2 passed          not run (no SRAM)
=========  =====================  =====================

The case ``access/label_budget`` measures the downlink rate at 48 bytes
against 2.0 Mpps. It gave 2.12 Mpps per port with two stages and 2.12 to
2.13 Mpps with four, so the longer round trip costs no rate with this queue
manager. The round trip of section 4 enters the queue manager's read loop,
so a revision of the queue manager must run this case at both stage counts.

The four-state run (``make tb-fourstate``, both variants) on the same copy
passed with 1,200 samples of 80 control outputs and none unknown from 10 µs
after reset, so the route stages without a reset fill before the pins are
used.

The checks were also run on bad inputs, with the results given in the
following table.

==========================================  ==================================================
Bad input                                   Result
==========================================  ==================================================
Right half of SRAM A built with one stage   ``access/ipv4_mix`` failed with 40 errors, the
fewer than the other slices                 first "port 2 packet 0 refused with result 1 on
                                            queue 40", and ``access/read_before_write``
                                            failed with "1 expected packets never left a
                                            downlink"
Right half of SRAM A built with one stage   ``access/ipv4_mix`` failed with 50 errors and the
more, so its half arrives a cycle late      same first error, ``access/read_before_write``
                                            failed in the same way
``+sram_stages=max`` given to the           Stopped at time 0 with "sram_stages=max asked
two-stage testbench                         for, but built with 2 pad stages"
Case line with ``sram_stages=4``            Runner stopped with "sram_stages takes only
                                            'max'"
==========================================  ==================================================

The two builds with a faulted slice were made from copies of the same
sources with that one parameter changed.

The full-chip runs of section 9.1 report only the top path of each clock,
so the routed delays of the route stages and the hop lengths that section
1.1 assumes were not measured.

The pin-group copies of section 1, the settle flag of section 3 and the
write buffer's lane pointers of section 4 were proved equal to the
controller without them with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``, ``equiv_status -assert``) on the simulation netlists.
The core part was compared with every memory word and lane pointer paired
to the earlier word slice and pointer, and each slice, with the pin groups
of ``sram_ctrl``, at two and at four route stages. The proof treats both
clocks as one, which covers these changes because none of them crosses a
clock. Copies with a settle flag set a clock early, or with one lane
pointer stepping while the SRAM side is down, failed the proof
(Out-of-Context Unit Timing, section 27). The I/O cell netlist of the data
pins is not covered by the proof. ``make sram-pack-check`` shows its
registers packed, and the packed netlist shows each pin's reset and
tristate input on the copies of its own group.
