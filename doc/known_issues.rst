.. ============================================================================
.. known_issues.rst — missed targets, failing tests and unbuilt parts
.. ============================================================================

=============================
Payload Router Known Issues
=============================

1 State of the Design
=====================

Every unit of both variants exists as RTL, and the first round of unit runs
has been made. No unit yet meets all of its targets, the
access image does not fit the device, and most testbench cases fail. The
figures below come from the runs listed in the following table, and each
item names the run that shows it. The units are being reworked, so an item is
removed or its figure replaced when a later run of the same kind supersedes
it.

==============================  ===============================================================
Run                             Commands and conditions
==============================  ===============================================================
First-round out-of-context run  ``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k
                                --package CABGA554 --speed 7 --out-of-context --placer
                                static`` of one unit, on seed 1 unless stated, every clock
                                at four thirds of its frequency (``core_clk`` 133.33 MHz,
                                ``sram_clk`` 177.78 MHz, port SCLK 186.67 MHz), I/O cells
                                replaced by registers
First-round unit synthesis      ``synth_ecp5 -nowidelut`` of one unit, LUT4 count
Whole-design synthesis          ``make synth VARIANT=access``, first round, with the
                                ``async_fifo`` reset written as one signal
First-round case run            ``make test`` on the first-round RTL, the 35 cases of
                                ``tests/cases/ci.list``, 3 passed and 32 failed
==============================  ===============================================================

The checks that passed in their last runs are ``make model`` (both Murphi
models pass and every broken variant fails), ``make model-test`` (26
passed), ``make unit-test`` (5 passed), ``make lint`` on both variants (shell
chapter, section 8), and the cases ``link_selftest`` (clean and with a
planted CRC error) and ``spi_slowest``.

2 Issues
========

The issues are listed below. Each starts with its kind: a missed target, a
failing test, or a part not yet built.

#. **Target: uplink** ``core_clk``. 118.6 MHz against 133.33 MHz.
   The reader's skip and park decode feeds the buffer read enable in one
   cycle. First-round out-of-context run.

#. **Target: uplink** ``rx_sclk``. 109.8 MHz against 186.67 MHz. The
   pairing and writer state reach the word-assembly and pointer enables
   through the frame start and discard decode, with more than two thirds of
   the delay in routing. First-round out-of-context run.

#. **Target: downlink** ``core_clk``, **access**. 90.5 MHz against
   133.33 MHz. The scheduler decision runs from the queue flags through the
   beam and class choice to ``deq_queue`` in one cycle (11.1 ns).
   First-round out-of-context run.

#. **Target: downlink** ``tx_sclk``, **access**. 102.4 MHz against
   186.67 MHz. The record and word prefetch drives the symbol choice and the
   delayed CRC byte register in one cycle. First-round out-of-context run.

#. **Target: downlink** ``core_clk``, **transit**. 67.1 MHz against
   133.33 MHz. The same scheduler path as the access variant with eight
   classes (14.9 ns). First-round out-of-context run.

#. **Target: downlink** ``tx_sclk``, **transit**. 129.9 MHz against
   186.67 MHz. The same framer path as the access variant. First-round
   out-of-context run.

#. **Target: lookup** ``core_clk``, **access**. The run did not route. The
   placer estimated 43.6 MHz against 133.33 MHz. That version decoded each
   leaf word whole, gathered from every block of its row. The check groups
   of two IPv4 entries or one IPv6 entry beside their blocks, which the
   lookup chapter describes, replace it and have not yet been run.
   First-round out-of-context run. The transit lookup reached 145.0 MHz and
   meets its target.

#. **Target: policer** ``core_clk``, **access**. 127.1 MHz against
   133.33 MHz (124.8 MHz on seed 2). The one-cycle decode of the 80-bit
   state word and the forwarding choice of cycle 6 limit it. Splitting the
   decode moves PL_LATENCY to 17, above its limit of 16. First-round
   out-of-context run. The transit policer reached 133.8 MHz on
   seed 1 and 131.8 MHz on seed 2.

#. **Target: ingress** ``core_clk``. The access ingress reached 135.3,
   130.8 and 134.4 MHz on seeds 1 to 3, and the transit ingress 132.5, 135.2
   and 137.8 MHz, against 133.33 MHz. Each variant misses on one seed, the
   transit variant on seed 1. The failing paths run through the punt room
   check and the token bucket. First-round out-of-context run.

#. **Target: queue manager** ``core_clk``. 44.9 MHz (access) against
   133.33 MHz, and below the 100 MHz operating clock. The transit variant
   reached 41.8 MHz one revision earlier. The worst path runs from the head
   of the admission data FIFO through the packer's tail request and the
   tail-RAM arbiter to the block RAM address, 4.0 ns of logic and 18.3 ns of
   routing. First-round out-of-context run.

#. **Target: SRAM controller** ``sram_clk``. 142.7 MHz against 177.78 MHz.
   The path runs from the write-data FIFO empty flag through the issue
   decision to the control registers. First-round out-of-context run.

#. **Target: SRAM controller** ``core_clk``. 130.3 MHz against
   133.33 MHz. First-round out-of-context run.

#. **Target: logic fits the device.** The access image takes 67,910 LUT4,
   which pack into 92,514 TRELLIS_COMB, 110 % of the 83,640 of the device, so
   no full-chip place and route has been run. The requirements estimate
   about 50,000 LUTs. The units over their estimates are listed in the
   following table, access and transit figures separated by a slash
   (first-round unit synthesis, the four ports of a unit together).

   ==================  ===============  ===================
   Unit                LUT4             Estimate
   ==================  ===============  ===================
   Uplink              8,875            6,000
   Downlink            11,520 / 17,106  10,000 / 12,000
   Lookup, access      19,143           12,000
   Queue manager       23,568           7,000 / 9,000
   ==================  ===============  ===================

   The policer (2,091), the ingress (about 3,200), the SRAM controller (562)
   and the host unit (753) are below their estimates. The transit image has
   not been synthesized as a whole.

#. **Target: SRAM load without a turnaround cycle.** The controller leaves
   one idle cycle before a read that follows a write, and a record of *L*
   bytes can cause 1 + ceil(ceil(*L* / 9) / 16) such turns. At 48 bytes the
   access load rises from 72.2 % to 84.7 %. At 26 bytes it rises from
   76.9 % to 100.0 % (8.67 cycles in each 8.67-cycle packet period), and the
   transit load from 71.8 % to 94.9 %, so the access buffer has no margin at
   26 bytes. The specification requires each load of its section 8.5 to be
   sustained without a turnaround cycle. Arithmetic of the queue manager
   chapter, section 5.

#. **Target: SRAM I/O budget, write after read.** With the assumed output
   enable delay of 5.0 ns the first write word after a read or an idle cycle
   misses setup by 0.25 ns, and on a read followed by a write the SRAM and
   FPGA drivers can overlap by 0.25 ns. The enable flops are fabric flops.
   Budget of the SRAM controller chapter, section 5, on assumed figures.

#. **Target: SECDED counters of the queue manager.** A read of LINK_ECC,
   STATE_ECC, HEAD_ECC, TAIL_ECC, COUNT_ECC or DESC_ECC clears the counter in
   the cycle of the read without counting an error found in that cycle, so
   the error appears neither in the value read nor afterwards. The
   specification requires it to appear in one of them, as the lookup and the
   policer do. Register decode of the queue manager.

#. **Target: access buffer holding time.** The access buffer holds
   21.44 ms of 48-byte traffic against the 22 ms of the requirements, because
   each record carries a 4-byte descriptor. It reaches 22 ms from 72-byte
   packets. Arithmetic of specification section 8.5.

#. **Target: hold timing.** nextpnr-ecp5 does not analyse hold time, so
   hold is unchecked on every run, out of context and full chip, and the
   release check of hold cannot pass. Shell chapter, section 7.

#. **Test: merge order.** The cases ``ipv4_mix`` (both variants),
   ``mpls_mix`` (both), ``stall_credit`` (both), ``crc_cut`` (both),
   ``exceptions`` (both), ``b2b_queue`` (both), ``label_budget``,
   ``reset_core``, ``reset_sram``, ``reset_tx``, ``uplink_clock_stop`` (both),
   ``modulator_silent`` (both), ``wred_congestion``, ``wred_after_drain``
   (access) and ``desc_upset_double`` (transit) fail on their first grant.
   The grants do not follow round robin over the frames that
   ``obs_visible`` reported, for example "merge granted port 3 at cycle
   24960 after port 0, round robin gives 1", and some frames are never
   granted. Whether the uplink's ``frm_avail`` or the merge is at fault has
   not been isolated. First-round case run.

#. **Test: admission result DOWN.** The cases ``ipv6_mix``, ``b2b_policer``
   (both variants), ``desc_upset_single``, ``desc_upset_double`` (access),
   ``wred_after_drain`` (transit) and ``strict_weighted`` (both) fail because
   the queue manager drops a packet as DOWN where the model admits it, for
   example "port 2 packet 0 refused with result 1 on queue 0". The cause has
   not been isolated. First-round case run.

#. **Test:** ``read_before_write``. The 1,500-byte packet never leaves its
   downlink ("1 expected packets never left a downlink"). First-round case
   run.

#. **Not built: full-chip place and route.** No variant has been placed and
   routed as a whole, so no clock has a full-chip figure, no seed has been
   run, the I/O cells have not been timed, the clock-crossing delays have
   not been bounded after routing, the floorplan has not been shown to hold
   both variants and no bitstream has been packed. The logic does not fit
   (issue above), and on a 49,219-cell partial netlist the static placer did
   not finish strict legalisation within 25 minutes. Shell chapter,
   section 8.

#. **Not built: packing with the pin file.** ``make pack`` fails while the
   SRAM control outputs are inverted after their ODDRX1F cells. Shell
   chapter, section 8.

#. **Not built: full-rate runs at the worst size.** ``tests/cases/full.list``
   holds 48-byte runs of both variants and a 49-byte access run, and none of
   them has been run. The worst size is 26 bytes (specification section
   8.5), which also takes more core bus and uplink FIFO words per byte
   (5 in 26) than 49 bytes (8 in 49). No 26-byte run is listed.

#. **Not built: model counterexample cases.** The testbench cases
   ``uplink_restart_backlog`` (``BROKEN_RESTART``),
   ``downlink_retrain_holdoff`` (``NO_HOLDOFF``), ``qm_free_alloc_last_page``
   (``NO_LINK_BYPASS``) and ``modulator_loss_long_write`` (``FLUSH_NO_WAIT``)
   are specified in section 15 of the specification and not written.

#. **Not built: access in the first cycle after a reset.** ``reset_core``
   reads a register over SPI after the release, which completes several
   microseconds later, and ``reset_sram`` and ``reset_tx`` restart traffic
   with no transfer timed to the release. No case transfers on a port or
   register in the first cycle that the reset allows.

#. **Not built: TABLE_ERROR path.** The table window adds check bits on
   every write, so no case can reach an uncorrectable table word from the
   pins, and the TABLE_ERROR decision, its counter and the scrub correction
   of an injected error are not exercised. Testbench chapter, section 6.

#. **Not built: line coverage.** No target measures the line coverage of
   the testbench, against the 90 % of the release.

#. **Not built: four-state and netlist runs.** ``make tb-fourstate`` has not
   passed (its last run stopped in Yosys elaboration on the BB buffer of the
   SRAM data pads), and ``make tb-netlist`` has not run because no netlist
   of the whole design has been written.

#. **Not built: transit image in CI.** ``make ci`` synthesizes and packs the
   access variant only.
