.. ============================================================================
.. shell.rst — clocking, resets, host interface and implementation flow
.. ============================================================================

======================
Router Shell Datasheet
======================

1 Design
========

The shell is the part of the router that both images share unchanged. It holds
the top level ``router_top`` with its two PLLs, the transmit edge clocks and the
domain reset generators, and the unit ``host`` inside ``router_core`` with the
SPI slave, the register bus master, the shell registers, the time base
(``core_time``), the scrub tick and the interrupt output. The link ports and
the SRAM controller belong to the shell floorplan but are described in their
own datasheets.

``router_core`` instantiates the units below and wires them as the interface
specification states.

==============  =========  =======================================
Instance        Module     Clock domains
==============  =========  =======================================
``u_uplink``    uplink     ``rx_sclk[i]``, ``core_clk``
``u_ingress``   ingress    ``core_clk``
``u_lookup``    lookup     ``core_clk``
``u_policer``   policer    ``core_clk``
``u_qm``        qm         ``core_clk``
``u_sram``      sram_ctrl  ``core_clk``, ``sram_clk``
``u_downlink``  downlink   ``core_clk``, ``tx_sclk``, ``tx_eclk``
``u_host``      host       ``core_clk``
==============  =========  =======================================

2 Clocks
========

2.1 Clock Plan
--------------

The clocks generated or distributed by the shell are listed below.

================  ==========  ============================  =================================
Clock             Frequency   Source                        Users
================  ==========  ============================  =================================
``core_clk``      100 MHz     PLL UR CLKOP                  Core pipeline, register bus, host
``sram_clk``      133.33 MHz  PLL UR CLKOS                  SRAM controller and both SRAMs
``sram_pin_clk``  133.33 MHz  PLL UR CLKOS2, 3.28 ns later  The two SRAM clock pins
``tx_eclk[0]``    280 MHz     PLL UL CLKOP, bridge, bank 7  Downlink 0 ODDRX2F cells
``tx_eclk[3:1]``  280 MHz     PLL UL CLKOP, bank 6          Downlinks 1 to 3 ODDRX2F cells
``tx_sclk``       140 MHz     PLL UL CLKOS                  Downlink framers, ODDRX2F SCLK
``rx_eclk[i]``    280 MHz     ``up_clk[i]``, ECLKSYNCB      Uplink ``i`` IDDRX2F cells
``rx_sclk[i]``    140 MHz     CLKDIVF of ``rx_eclk[i]``     Uplink ``i`` receiver
================  ==========  ============================  =================================

The host SPI clock is never used as a clock. It is sampled eight times per bit
in ``core_clk``.

2.2 PLL Settings
----------------

Both PLLs use internal feedback from CLKOP (``FEEDBK_PATH = INT_OP``), so the
output divider of CLKOP sits in the loop. CPHASE is set to DIV - 1 on every
output except CLKOS2 of the core PLL, which gives zero phase, so those
outputs of one PLL rise together.

=====================  =================  =================
Setting                PLL UR (core)      PLL UL (transmit)
=====================  =================  =================
Reference              25 MHz             40 MHz
CLKI_DIV               1                  1
CLKFB_DIV              4                  7
CLKOP_DIV, CPHASE      8, 7               2, 1
CLKOS_DIV, CPHASE      6, 5               4, 3
CLKOS2_DIV, CPHASE     6, 7, FPHASE 5     not used
Phase detector         25 MHz             40 MHz
VCO                    800 MHz            560 MHz
CLKOP                  100 MHz            280 MHz
CLKOS                  133.33 MHz         140 MHz
CLKOS2                 133.33 MHz, 3.28   not used
                       ns after CLKOS
=====================  =================  =================

The core PLL locks CLKOP to 25 MHz x 4 = 100 MHz, so its VCO runs at
100 MHz x 8 = 800 MHz and CLKOS at 800 / 6 = 133.33 MHz. The transmit PLL
locks CLKOP to 40 MHz x 7 = 280 MHz, so its VCO runs at 280 x 2 = 560 MHz and
CLKOS at 560 / 4 = 140 MHz. Both VCOs lie inside the 400 to 800 MHz range, the
core PLL at its upper end. CLKOS2 of the core PLL runs two VCO cycles and
five eighths behind CLKOS (3.28 ns) and clocks only the DDR cells of the SRAM
clock pins, which sets the SRAM bus turn (SRAM controller datasheet, section
5.4). CLKOS3 is free.

2.3 Edge Clocks
---------------

Each downlink ODDRX2F takes ECLK from an ECLKSYNCB fed by the transmit PLL
CLKOP and SCLK from its CLKOS. Both PLL outputs leave the same VCO with zero
phase, so every rising edge of ``tx_sclk`` coincides with a rising edge of
``tx_eclk``. This alignment is an assumed figure of the transmit timing budget
because nextpnr does not analyse the ECLK to SCLK transfer inside the I/O
logic. Bank 6 has one ECLKSYNCB for downlinks 1 to 3 and bank 7 one for
downlink 0. ``STOP`` is tied low on both, so the transmit edge clocks never
stop while a single downlink is down.

The uplink receivers take the other edge clock of their bank. The two CLKDIVF
of the left side are fed by ECLK0 and ECLK1 respectively, so uplink 0 (bank 7)
and uplink 1 (bank 6) must use different ECLK indices. The nextpnr packer hands
out ECLK indices in the order in which it meets the I/O cells, and without help
gives both left-side receivers ECLK1. The bank 7 transmit edge clock is
therefore routed through the left ECLKBRIDGECS, which makes the packer place
it on ECLK1, and leaves ECLK0 and CLKDIV0 to uplink 0. The bridge's CLK1 input
shares its routing wire with the ECLKSYNC1 input of bank 6, which uplink 1
uses, so CLK1 is tied to the ``up_clk[1]`` pad net. SEL is tied low. The
edge clock use that results is given below.

====  ==========================  ==========================
Bank  ECLK0                       ECLK1
====  ==========================  ==========================
7     Uplink 0 receive            Downlink 0 transmit
6     Downlinks 1 to 3 transmit   Uplink 1 receive
2     Uplink 2 receive            Uplink 3 receive
====  ==========================  ==========================

Note that this placement still depends on the packer meeting the bank 6
transmit cells before the uplink 1 receive cells, which holds while the uplink
data inputs pass through DELAYG. ``make pack`` fails at once if it changes.

3 Resets
========

3.1 Reset Domains
-----------------

Every domain reset is asserted asynchronously and released after three edges
of its own clock (``sync_reset``). The domains and their sources are listed
below.

====================  ===========  ==================================================
Reset                 Clock        Asserted by
====================  ===========  ==================================================
``clear``             core_clk     ``reset_n`` low, or PLL UR not locked
``core_rst``          core_clk     ``clear``, or CONTROL.CORE_RESET
``sram_rst``          sram_clk     ``clear``, or CONTROL.SRAM_RESET
``sram_pad_rst[s]``   sram_clk     The same request, for the pad registers of SRAM *s*
``tx_rst``            tx_sclk      ``clear``, CONTROL.TX_RESET, or PLL UL not locked
``rx_rst[i]``         rx_sclk[i]   Uplink clock monitor (ports datasheet)
``tx_port_rst[p]``    tx_sclk      Downlink credit-line monitor (ports datasheet)
====================  ===========  ==================================================

A host-requested reset holds its domain for 64 ``core_clk`` cycles (640 ns)
and is then released by the domain's own synchronizer. The stretch counters
are cleared only by ``clear``, so a core reset requested over SPI runs its full
length although it resets the host unit itself.

The SRAM and transmit synchronizers sit beside their pads and ports, far from
the stretch counters. Each therefore takes its request from one ``core_clk``
register of its own, which ``clear`` sets at once and which follows the stretch
counter one cycle later. The placer keeps that register beside its
synchronizer, so the reset crossing stays within its bound (specification,
section 4.2).

``clear`` and ``core_rst`` reach most flip-flops of the device, and as single
nets they took up to 18.7 ns of routing on the full chip (access seed 2 of
the release run at 442f53d, 313 and 92 failing ``core_clk`` endpoints). The
core therefore gives every unit, with its register bus stage, and the host
region a kept copy of ``core_rst``, and the units that use ``clear`` (the
uplink, the downlink and the SRAM controller) a kept copy of it, so a reset
net spans only its own unit. Each
uplink and downlink port makes two further copies of ``clear``, one for the
reset synchronizers of its port clock and one for its own ``core_clk``
registers, because with both on one copy the placer pulled the copy away
from the synchronizers (crossing 9 at 7.37 ns against 7.14 ns on access
seed 2 of b494762). Each downlink port also makes a ``tx_sclk`` copy of
``tx_rst``, whose
single net had reached the four ports over up to 6.35 ns. Every copy is set
at once and releases one cycle of its own clock after its source, and all
units release on the same edge.

3.2 Reset of One Domain Alone
-----------------------------

``clear`` is the power-on reset of everything, including the pointers of every
clock-crossing FIFO. No other reset clears a FIFO pointer. The side of a FIFO
that is still running discards, and the restarted side loads the far pointer
before its reset is released.

A reset of ``core_rst`` alone returns every ``core_clk`` register to its reset
value. In the shell this clears ``core_time`` and the scrub counter, restores
SCRUB_PERIOD to 1,024 and IRQ_MASK to 0, and drops any SPI frame in progress.
The SPI slave ignores SCK while ``core_rst`` is asserted and starts again with
the next falling edge of ``spi_cs_n``, so no register access is accepted while
the bus behind it is in reset. The units describe what their own ``core_clk``
state does.

A reset of ``sram_rst`` alone stops the SRAM interface. The queue manager
cancels outstanding reads, flushes every queue and admits packets again only
after the SRAM domain is back, as its datasheet states. The shell registers
and the other domains carry on.

A reset of ``tx_rst`` alone restarts all four downlink transmitters. Each port
sends training symbols again and rejoins through lane training and credit
start. The transmit edge clocks keep running. A loss of lock of the transmit
PLL has the same effect for as long as it lasts.

4 Host Interface
================

4.1 SPI Frame
-------------

The SPI slave works in mode 0, most significant bit first, with SCK at
12.5 MHz or less. A frame starts with ``spi_cs_n`` falling and ends with it
rising. Its fields are given below.

=======  ===============================  ===========================================
Bits     Write frame (72 bits)            Read frame (80 bits)
=======  ===============================  ===========================================
0-7      Command 0x02                     Command 0x0B
8-39     Address [31:0]                   Address [31:0]
40-47    Data [31:24]                     Eight dummy bits
48-79    Data [23:0] (to bit 71)          Read data [31:0] on ``spi_miso``
=======  ===============================  ===========================================

A write is performed when ``spi_cs_n`` rises after exactly 72 bits. A write
frame of any other length is ignored. A read is issued on the register bus as
soon as the 40th bit is in, whatever length the frame then has. ``spi_miso``
changes only after falling SCK edges. The first data bit is driven after the
falling edge that ends the last dummy bit, and ``spi_miso`` is low outside the
data bits.

4.2 SPI Timing
--------------

SCK, ``spi_cs_n`` and ``spi_mosi`` pass through a two-stage synchronizer in
``core_clk``. An edge of SCK is seen 10 to 20 ns after it occurs, and MOSI is
sampled on the same cycle, so MOSI must be stable from 20 ns before to 20 ns
after each rising SCK edge. The next MISO bit bypasses the output register on
the cycle that sees the falling edge, so MISO changes 10 to 20 ns after the
falling edge, plus the pad and routing delays. At 12.5 MHz the host samples
40 ns after the falling edge. With the routed register-to-pad delay of up to
8.99 ns and the assumed buffer, board and host setup figures, 1.5 ns of margin
remains (pin and bank plan, section 5).

The eight dummy bits cover the slowest read. After the last address bit has
been sampled, the access takes at most 2 cycles to be seen, 1 to be decoded,
1 to issue the request, 32 until the timeout answers it and 2 to load the
shift register, 38 cycles or 380 ns in all. The first data bit leaves after the
falling edge that ends the last dummy bit, 680 ns after the last address bit
was sampled at 12.5 MHz, so 300 ns are spare.

4.3 Register Bus
----------------

The register bus master decodes the unit from address bits [31:16] and drives
the signals below.

================  ======  ===========================================================
Signal            Dir     Description
================  ======  ===========================================================
``reg_req[7:1]``  out     One-cycle request to unit 1 to 7
``reg_we``        out     Write when high
``reg_index``     out     Address [19:16], the port number of an uplink or downlink
``reg_addr``      out     Address [15:0], byte offset
``reg_wdata``     out     Write data
``reg_ack[7:1]``  in      One-cycle answer of each unit
``reg_rdata``     in      Read data of each unit, valid with its ``reg_ack``
================  ======  ===========================================================

The unit numbers are uplink 1 (0x0010 to 0x0013), downlink 2 (0x0020 to
0x0023), ingress 3, lookup 4, policer 5, queue manager 6 and SRAM controller 7.
Each unit sits behind its own two register stages toward it and two back
(``reg_slice``), so an access takes four cycles more than the unit's own
answer. The stages are there because the first routed transit image was
limited by the host's address register driving every unit's decode across
the die (2.54 ns of logic, 23.32 ns of routing). A unit answers within 16
cycles, so 32 cycles cover the round trip.
Unit 0 is the shell itself and answers on the same cycle. Any other value of
address [31:16] reads 0xDEAD_BEEF and ignores writes without a request. A unit
that gives no ``reg_ack`` within 32 cycles reads 0xDEAD_BEEF, and a write to it
is lost.

5 Shell Registers
=================

The shell registers sit at address 0x0000_0000 and are listed below. Unused
offsets read 0xDEAD_BEEF.

======  ================  ======  ===========  ================================================
Offset  Name              Access  Reset        Description
======  ================  ======  ===========  ================================================
0x00    ID                RO      0x5052_0001  Router identifier
0x04    VARIANT           RO      0 or 1       0 access, 1 transit
0x08    CONTROL           W, RO   0            [0] CORE_RESET, [1] SRAM_RESET, [2] TX_RESET.
                                               Writing 1 starts a 64-cycle reset of that
                                               domain. Reads show the resets in progress.
0x0C    IRQ_STATUS        RO/W1C  0            [0] punt pending (level), [4:1] uplink state
                                               changed, [8:5] downlink state changed
0x10    IRQ_MASK          RW      0            Enables per IRQ_STATUS bit
0x14    SCRUB_PERIOD      RW      1,024        Cycles per scrub tick, 0 stops the tick. A
                                               write restarts the count.
0x18    PORT_STATUS       RO      --           [3:0] uplink up, [7:4] downlink up, [8] PLL UL
                                               locked
0x1C    CORE_TIME         RO      0            ``core_time``
0x20    SCRATCH           RW      0            Free for the host
======  ================  ======  ===========  ================================================

``irq_n`` is low while any IRQ_STATUS bit with its mask bit set is 1. Bit 0
follows the ingress punt FIFO and cannot be cleared by a write.

6 Floorplan
===========

The shell regions, the block RAM sites of both variants and the register
spacing are given in the floorplan document. The pre-place script
``flow/floorplan.py`` applies them with ``make pnr FLOORPLAN=1``. No run
with the regions has yet got through placement (Payload Router Known
Issues).

7 Implementation Flow
=====================

7.1 Targets
-----------

The flow targets are listed below. Each stage hashes the content of its inputs
and runs again only when that hash changes.

========================================  ==========================================================
Target                                    Action
========================================  ==========================================================
``make lint``                             Verilator ``-Wall`` on the whole design, both variants
``make flow-synth VARIANT=v``             Yosys ``read_slang`` and ``synth_ecp5 -nowidelut``
``make flow-pack VARIANT=v``              nextpnr ``--pack-only`` with the LPF, fails over the device
``make pnr VARIANT=v SEED=n``             Full synthesis, pack, place and route, report, run record
``make bit VARIANT=v SEED=n``             ecppack of the routed design
``make release``                          Both variants, four seeds each, report, bitstreams,
                                          figures against release 1.0
``make flow-record-synth VARIANT=v``      Run record of the last full synthesis and pack
``make ooc UNIT=u VARIANT=v``             One unit out of context, clocks at four thirds
``make pins`` / ``pins-check``            Regenerate or check the LPF and pin tables, and check the
                                          termination of every differential input
``make flow-io-check VARIANT=v``          Clock shift and data delay of every forwarded-clock receiver
``make signoff VARIANT=v SEED=n``          Hold and clock-crossing checks of a routed run
``make flow-region-check VARIANT=v``       Nets that cross a region boundary through logic
``make flow-selftest``                    Show that the checkers reject bad input
``python3 flow/region_test.py``           Placer legalisation with and without regions
========================================  ==========================================================

The CI targets are ``flow-synth``, ``flow-pack`` and ``flow-io-check``. The plain ``synth`` and
``pack`` targets also run the unit syntheses of the other makefiles.

7.2 Settings
------------

The variables of the flow are given below with their defaults.

==================  ========  =================================================================
Variable            Default   Meaning
==================  ========  =================================================================
``VARIANT``         access    ``access`` or ``transit``
``SYNTH_PROFILE``   fast      ABC9 script of ``flow-synth``, ``fast`` or ``full``
``SEED``            1         nextpnr seed, the committed seed of the release is 1
``PLACER``          static    ``static`` or ``heap``
``FLOORPLAN``       0         1 applies the regions and block RAM sites of the floorplan
``PNR_LIMIT``       5400      Wall-clock limit of nextpnr in seconds
``PNR_THREADS``     3         nextpnr threads, 1 for each of the four release runs
``RTL_PATCH``       (none)    Replacement design files for a trial run, named in its record
``RUN_NOTE``        (none)    Paragraph added to the run record
==================  ========  =================================================================

Carry chains. nextpnr starts every carry chain whose CIN has a net, a
constant among them, with a feed-in CCU2C, and ends every chain whose last
COUT has a net with a feed-out CCU2C, even where nothing reads that net.
Each costs two logic cells. The synthesis script therefore maps every adder
and comparator of more than four bits with a constant carry-in through
``flow/carry_map.v`` before the standard map: the first half of its chain
generates the carry-in, and a chain of even width ends with a half that puts
the carry-out on a LUT output. ``flow/carry_ends.py`` then marks unconnected
the COUT ports that nothing reads and the constant CIN that ABC9 ties to the
first cell of such a chain. ``flow/carry_map_check.py`` proves the map equal
to Yosys's ``$alu`` on 192 cases with SAT, in ``make flow-selftest``.

Place and route, the release and every run record use the full ABC9 script.
A run that reaches the limit is stopped, its log is kept and its run record
says so. No run uses ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.
``flow/report.py`` reads the nextpnr report and log, prints the Fmax of every
clock against its target and the LUT4, FF, EBR, MULT18 and I/O use, and fails
on a missed clock, an unrouted design, a hold violation or any missing section.
nextpnr reports hold violations when it finds them, but it takes the skew of
ECP5 global clock nets as zero, so a run without them does not prove hold.
The release passes when the committed seed and at least one of the other three
seeds meet every clock in both variants. It also fails when any figure is worse
than in the run records of release 1.0 on the same seeds. The best Fmax of each
clock in each variant must reach the lower of the target and the best Fmax at
release 1.0, and the seeds routed, the uplink clocks met on one seed and over
all seeds, and the TRELLIS_COMB count must be no worse. A seed without a
completed route counts as not routed. A named record that is missing or does
not parse, or a routed result without one of its clocks, stops the comparison
with an error. The rule and the comparison are reported as two verdicts.

7.3 Synthesis for CI
--------------------

CI synthesizes with the ``fast`` profile, which drops the choice computation
(``&dch``) from the ABC9 script. The access variant of the tree was measured
with both profiles, three syntheses side by side on a loaded machine.

========  =======  ============  =====  ======  =====  ===========
Variant   Profile  Wall clock    ABC9   LUT4    CCU2C  Peak memory
========  =======  ============  =====  ======  =====  ===========
access    full     12 min 54 s   192 s  56,453  6,270  2.48 GB
access    fast     12 min 10 s   140 s  56,766  6,272  2.43 GB
transit   full     9 min 23 s    98 s   42,724  4,682  1.89 GB
========  =======  ============  =====  ======  =====  ===========

The fast script saves about a quarter of the ABC9 time and 44 s of the whole,
and maps 0.6 % more LUT4. The check is not weakened, because the cells, pins
and edge clocks that the packer checks are the same, and the larger LUT count
can only make the fit check fail earlier. The rest of the time goes to the
generic passes (``opt_expr`` and ``opt_clean`` 205 s, ``memory_libmap`` 62 s,
``techmap`` 60 s), which no option of ``synth_ecp5`` removes. The option
``-noabc9`` no longer exists in this Yosys: ``synth_ecp5`` accepts it and still
runs ABC9, which was shown on a small design. A synthesis of either variant
and its pack take well under 20 minutes.

7.4 I/O Cell Check
------------------

``flow/io_check.py`` reads the synthesized netlist and judges every receive path
whose ECLKSYNCB takes its clock from an input pad. It accepts only the two
pairings below, which are the aligned and centred X2 receive interfaces of the
vendor (ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX2_RX.ECLK.Aligned and
GDDRX2_RX.ECLK.Centered). Every other pairing fails, and so does a netlist
without any such path, a capture cell on an edge clock that comes from no pad
and a receive clock through an ECLKBRIDGECS.

=========================================  ===============================
Forwarded clock on its way to ECLKSYNCB    Data delay (DELAYG or DELAYF)
=========================================  ===============================
DLLDELD with DDRDEL from a DDRDLLA         ``DEL_MODE = ECLK_ALIGNED``
No clock shift (centre-aligned link)       ``DEL_MODE = ECLK_CENTERED``
=========================================  ===============================

CI runs this part on the netlist of each variant after synthesis
(``make flow-io-check``). With ``--lpf`` the same script reads the pin file and
the port list of ``router_top``, and ``make pins-check`` runs it that way. Every
input of a differential standard must carry ``DIFFRESISTOR=100``, and no output
may carry it. A missing file, or a statement, port or port declaration that the
script cannot read, fails the check. ``make flow-io-selftest`` (part of
``make flow-selftest``) synthesizes the small designs ``tests/cases/flow/io_rx_*.v``
and reads the pin files ``tests/cases/flow/io_pins_*.lpf``, each good or bad in
one way, and fails unless every good case passes and every bad case fails with
its own message.

8 Verification Status
=====================

The results below were obtained on the access variant unless a row names
transit. Where a run needed a change to a file outside the shell, the change is
named, and the unchanged file fails as stated.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Edge clock test design: PLL-driven ODDRX2F on bank 6 and 7 A sites, four IDDRX2F receivers with CLKDIVF on PCLK pins of banks 2, 6 and 7
     - Routes and packs to a bitstream with the bridge. Without it, packing fails with "failed to route bank 7 ECLK1 to CLKDIV1".
   * - Host unit out of context, ``core_clk`` at 133.33 MHz
     - 152.7 MHz (seed 1), 753 LUT4, 447 FF.
   * - SPI frames, timeout, unknown units, IRQ and scrub tick in a unit simulation (not committed)
     - Passed. MISO changes 15 ns after the falling SCK edge.
   * - Domain resets and an SPI read through ``router_top`` with the PLL model (not committed)
     - Passed. A requested SRAM or core reset holds only its own domain, for 660 and 670 ns.
   * - Whole-design lint, both variants
     - Clean (``make flow-lint``, Verilator 5.046).
   * - Synthesis of the whole design, full ABC9 script
     - Access 56,072 LUT4, 5,967 CCU2C, 40,130 FF, 185 DP16KD, 4 MULT18X18D in 943 s. Transit 41,901 LUT4, 4,562 CCU2C, 30,783 FF, 151 DP16KD, 4 MULT18X18D in 603 s.
   * - Pack with the LPF
     - Both variants pack with 162 of 365 TRELLIS_IO, with a trial copy of ``sram_ctrl.sv`` that drives the SRAM controls straight from their ODDRX1F cells. TRELLIS_COMB is 77,030 (92.1 %) in access and 58,239 (69.6 %) in transit. The committed controller now drives them the same way, and no pack of it has been recorded yet. The earlier file, which inverted them after the cell, failed to pack.
   * - Full-chip place and route, transit, seed 1, static placer, router2, regions off
     - Placed and routed in 1,557 s on one thread. Timing fails on every clock: ``core_clk`` 38.67 MHz, ``sram_clk`` 106.22 MHz, ``tx_sclk`` 67.76 MHz, ``rx_sclk`` 74.28 to 77.48 MHz. The worst ``core_clk`` path ran from the register-bus address in the host to the downlink register decode, 2.54 ns of logic and 23.32 ns of routing, before the register stages of section 4.3 were added. No full-chip run has been routed since. An earlier run with router1 cleared about 100 arcs per 1,000 iterations and was stopped, so router2 is the default.
   * - Full-chip place and route, access
     - The first run stopped at its 2,400 s limit in the simulated-annealing refinement at 92.1 % TRELLIS_COMB. At commit 48fd5a5 (80.9 %) seeds 14 and 18 route on one thread with router2's search box widened by six tiles, and sixteen other seeds diverge. Every clock fails (``runs/2026-12-22-0511-access-s14.md``). ecppack accepts the routed configuration.
   * - Wall-clock limit
     - A run with ``PNR_LIMIT=40`` was stopped by the limit, kept its log, wrote a record saying so and failed the target.
   * - Floorplan regions
     - No full-chip run with the regions got through placement (``runs/2026-12-22-1615-floorplan.md``).
   * - Pin rule check against seven bad assignments
     - All rejected.
   * - Report parser, input hash and release rule self-tests
     - All bad inputs rejected (``make flow-selftest``).
   * - Hold timing
     - ``flow/hold_check.py`` on the routed SDF: 228 ps worst margin at zero skew, failing by 72 ps at an assumed 300 ps skew on block RAM data inputs (``runs/2026-12-22-1520-signoff-base.md``).
