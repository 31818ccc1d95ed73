.. ============================================================================
.. known_issues.rst — missed targets, failing tests and unbuilt parts
.. ============================================================================

=============================
Payload Router Known Issues
=============================

1 State of the Design
=====================

Both variants are complete as RTL and pass the top-level CI set. The transit
image has been placed and routed once and misses every clock. The access
image fits the device but has not yet routed. Several units still miss their
out-of-context clock targets, and the queue manager does not reach the
100 MHz operating clock even alone. Each item below names the run that shows
it, and an item is removed or its figure replaced when a later run of the same
kind supersedes it.

The runs that the items refer to are listed in the following table.

===============================  ==============================================================
Run                              Commands and conditions
===============================  ==============================================================
Out-of-context run               ``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k
                                 --package CABGA554 --speed 7 --out-of-context --placer
                                 static`` of one unit on seeds 1 and 2, one thread each,
                                 every clock at four thirds of its frequency (``core_clk``
                                 133.33 MHz, ``sram_clk`` 177.78 MHz, port SCLK
                                 186.67 MHz), link I/O cells replaced by registers
Transit full-chip run            ``make pnr VARIANT=transit SEED=1 PLACER=static
                                 PNR_ROUTER=router2 FLOORPLAN=0``, full ABC9 script,
                                 trial copy of ``sram_ctrl.sv``, routed in 1,557 s
Access full-chip run             ``make pnr VARIANT=access SEED=1 PLACER=static
                                 PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=2400``, full ABC9
                                 script, trial copy of ``sram_ctrl.sv``, stopped in placement
CI case run                      ``make test``, the 37 cases of ``tests/cases/ci.list``
Four-state run                   ``make tb-fourstate TB_VARIANTS=access``
Floorplan region test            ``python3 flow/region_test.py``, 64 generated blocks, 16 of
                                 them held in a strip at the left edge
===============================  ==============================================================

The checks that passed in their last runs are listed in the following table.

===========================  ==================================================================
Check                        Result
===========================  ==================================================================
``make test``                37 passed, 0 failed, 0 known misses (the known-miss list is empty)
``make model-test``          29 passed
``make unit-test``           5 passed
``make model``               Both Murphi models pass and every broken variant fails
``make tb-fourstate``        Access, 1,200 samples of 80 control outputs, none unknown
===========================  ==================================================================

2 Issues
========

The issues are listed below. Each starts with its kind, which is a missed
target, a failing test or a part not yet built.

#. **Target: full-chip timing.** The transit image routed on seed 1 three
   times, with every clock below its target, as the following table shows
   (records ``runs/2026-12-21-1318-transit-s1.md``, ``…-1417-…`` and
   ``…-1452-…``). The first run was limited by the host's register-bus
   address register driving every unit's decode (2.54 ns of logic, 23.32 ns
   of routing), which two register stages per unit removed; the second by
   the queue manager's WRED product path, which commit 2625ef6 registered.
   The third run is of commit 76394ed as committed. The access image fits at
   77,409 TRELLIS_COMB (92.6 %) and 185 of 208 EBR, but in an hour the router
   still had about 29,500 overused wires (``runs/2026-12-21-1455-access-s1.md``),
   so it has not routed. No seed other than 1 has been run, no bitstream has
   been packed, the clock-crossing delays have not been bounded after routing
   and the I/O cells have not been timed.

   =============================  ==========  =======  =======  =======
   Clock                          Target MHz  Run 1    Run 2    Run 3
   =============================  ==========  =======  =======  =======
   ``core_clk``                   100.00      38.67    41.95    45.84
   ``sram_clk``                   133.33      106.22   74.25    84.36
   ``tx_sclk``                    140.02      67.76    71.96    88.44
   ``rx_sclk``, worst uplink      140.02      74.28    93.47    85.79
   =============================  ==========  =======  =======  =======

#. **Target: hold timing.** nextpnr reported no hold violation on the routed
   transit image, but it takes the skew of ECP5 global clock nets as zero,
   so hold is not proven on any run. Hold was not analysed out of context.
   Transit full-chip run.

#. **Target: queue manager** ``core_clk``. 52.76 MHz (access, seed 1) and
   52.53 MHz (transit, seed 2) against 133.33 MHz, about half of the 100 MHz
   operating clock. The worst paths are a reader's fetch plan (7.29 ns of
   logic, 11.67 ns of routing), the state RAM read through its SECDED
   decoder and forward multiplexer, and the control paths into the write
   ports of the head RAM and the link table, which are mostly routing.
   Out-of-context run.

#. **Target: queue manager size.** 18,758 LUT4 (access) and 19,055 LUT4
   (transit) against estimates of 7,000 and 9,000. Each of the four readers
   keeps its own sequencer, planning logic and wide registers. A single
   reader engine serving the four ports in turn is the change that the size
   needs, and it has not been made. Out-of-context run.

#. **Target: lookup** ``core_clk``, **access**. 83.4 MHz on seed 2 against
   133.33 MHz. Seed 1 did not route in 40 minutes. The limiting path runs
   from the table-window command decode to the data load enables. The
   unit takes 17,222 LUT4 and 105 EBR against estimates of 12,000 and 64.
   The transit lookup meets its target (149.0 MHz). Out-of-context run.

#. **Target: downlink** ``core_clk``. 118.1 / 113.4 MHz (access) and
   113.2 / 121.1 MHz (transit) on seeds 1 / 2 against 133.33 MHz. The
   limiting path is the scheduler's slot choice with its RAM read.
   Out-of-context run.

#. **Target: downlink** ``tx_sclk``. 104.7 / 117.7 MHz (access) and
   125.2 / 110.0 MHz (transit) on seeds 1 / 2 against 186.67 MHz. The
   limiting path is the framer's word take. Out-of-context run.

#. **Target: uplink** ``rx_sclk``. 134.1 / 145.1 MHz on seeds 1 / 2 for the
   worst port against 186.67 MHz. The deframer decode feeds the CRC clock
   enables. The uplink ``core_clk`` side meets its target. Out-of-context run.

#. **Target: SRAM controller** ``sram_clk``. 159.26 / 164.23 MHz on seeds
   1 / 2 against 177.78 MHz. One path runs from the command queue head
   through the choice of the issued word to the current-command registers,
   and the other is the 5.05 ns clock-to-out of the write-data FIFO's block
   RAM. The ``core_clk`` side meets its target. Out-of-context run.

#. **Target: SRAM load without a turnaround cycle.** The controller keeps
   one idle cycle on each write-to-read turn, and a record of *L* bytes can
   cause 1 + ceil(ceil(*L* / 9) / 16) such turns. The access load at
   48 bytes rises from 72.2 % to 84.7 %. At 26 bytes it rises from 76.9 % to
   100 % (8.67 cycles in each 8.67-cycle packet period), and the transit
   load from 71.8 % to 94.9 %, so the access buffer has no margin at
   26 bytes. The idle cycle is kept because no edge of ``sram_clk`` releases
   the data pads inside the 0.5 ns turnaround window. Arithmetic of the
   queue manager chapter, section 5, and SRAM controller chapter, section 5.4.

#. **Target: SRAM I/O budget, write setup.** The first write word after a
   read or an idle cycle misses setup by 0.25 ns with the assumed output
   enable delay of 5.0 ns, because the output-enable register sits in the
   fabric. An enable register in the I/O cell would give 1.25 ns of margin,
   but the flow declares no preset SDR I/O flop (OFS1P3BX), so that cell does
   not elaborate. The 0.25 ns driver overlap on a read followed by a write
   also stays open. Budget of the SRAM controller chapter, section 5, on
   assumed figures.

#. **Target: SECDED counters of the queue manager.** A read of LINK_ECC,
   STATE_ECC, HEAD_ECC, TAIL_ECC, COUNT_ECC or DESC_ECC clears the counter in
   the cycle of the read without counting an error found in that cycle, so
   the error appears neither in the value read nor afterwards. The
   specification requires it to appear in one of them. Register decode of
   the queue manager.

#. **Target: access buffer holding time.** The access buffer holds
   21.44 ms of 48-byte traffic against the 22 ms of the requirements,
   because each record carries a 4-byte descriptor. It reaches 22 ms from
   72-byte packets. Arithmetic of specification section 8.5.

#. **Target: access image size.** The access image synthesizes to 56,072
   LUT4 with the full ABC9 script against the requirements' figure of
   about 50,000 LUTs. The queue manager and the access lookup account for the
   excess. The transit image takes 41,901 LUT4. Access full-chip run.

#. **Not built: floorplan regions.** Regions were off in every full-chip
   run. Cells are assigned to a region by name, and because a LUT is named
   after one of its nets the regions are over-filled. In the generated test
   a quarter of the blocks put 51 % of the logic cells into their strip.
   Assigning cells by source
   hierarchy is the open fix. The floorplan has not been shown to hold
   either variant. Floorplan region test.

#. **Not built: full-rate runs.** ``make test-full`` has not been run, so
   the stated rates are not shown. ``tests/cases/full.list`` holds 48-byte
   runs of both variants and a 49-byte access run. The worst size is
   26 bytes (specification section 8.5), and no 26-byte run is listed.

#. **Not built: line coverage.** The line coverage of the RTL has not been
   measured, against the 90 % of the release.

#. **Not built: netlist smoke test.** A simulation model of the
   unregistered MULT18X18D has been added, which was the reason the
   testbench did not build around the netlist. ``make tb-netlist`` has not
   been run since, so the smoke test has no result.

#. **Not built: four-state run of the transit variant.** The access run
   passed. The transit variant has not been run.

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

#. **Not built: transit image in CI.** ``make ci`` synthesizes and packs the
   access variant only.

#. **Not built: CI synthesis with the release script.** CI synthesizes with
   the ABC9 script without ``&dch``, which maps 0.6 % more LUT4 than the full
   script of place and route and the release. The fit check of CI therefore
   runs on a netlist that differs from the one the release places. Shell
   chapter, section 7.3.

#. **Not built: fifth access class.** The fifth class per beam that follows
   the first release has not been started.
