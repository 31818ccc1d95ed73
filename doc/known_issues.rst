.. ============================================================================
.. known_issues.rst — missed targets, failing tests and unbuilt parts
.. ============================================================================

=============================
Payload Router Known Issues
=============================

1 State of the Design
=====================

Both variants are complete as RTL and pass the top-level CI set. Both
images place and route on the device and miss every clock. The access image
fits at 81 % of its logic cells and routes on some placements only. Several
units still miss their out-of-context clock targets, and the queue manager
does not reach the 100 MHz operating clock even alone. Each item below names
the run that shows it, and an item is removed or its figure replaced when a
later run of the same kind supersedes it.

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
Transit full-chip run            ``make pnr VARIANT=transit SEED=1``, static placer,
                                 router2, regions off, full ABC9 script
                                 (``runs/2026-12-22-0417-transit-s1.md``)
Access full-chip runs            ``make pnr VARIANT=access SEED=n``, the same settings,
                                 one thread, router2 search box widened by six tiles
                                 (``runs/2026-12-22-0511-access-s14.md``,
                                 ``…-0513-access-s18.md``), and the trials of
                                 ``runs/2026-12-21-2330-access-routing.md``
CI case run                      ``make test``, the 53 cases of ``tests/cases/ci.list``
Full-rate runs                   ``make test-full``, ``tests/cases/full.list``
                                 (``runs/full-rate.md``)
Coverage run                     ``make coverage`` (``runs/coverage.md``)
Floorplan region test            ``python3 flow/region_test.py``, 64 generated blocks, 16 of
                                 them held in a strip at the left edge
===============================  ==============================================================

The checks that passed in their last runs are listed in the following table.

===========================  ==================================================================
Check                        Result
===========================  ==================================================================
``make test``                53 passed, 0 failed, 0 known misses (the known-miss list is empty)
``make model-test``          29 passed
``make unit-test``           5 passed
``make model``               Both Murphi models pass and every broken variant fails
``make tb-fourstate``        Both variants, 1,200 samples of 80 control outputs, none unknown
``make coverage``            93.86 % of RTL lines on 48fd5a5
``make tb-netlist``          Smoke case passes on the synthesized access netlist
``make test-full``           Both variants at 48 bytes and access at 49 bytes, every packet
                             delivered at 800 Mb/s
===========================  ==================================================================

2 Issues
========

The issues are listed below. Each starts with its kind, which is a missed
target, a failing test, a part not yet built or a listed weakness.

#. **Weakness: access routing margin.** The access image routes on seeds 14
   and 18 of the netlist of 48fd5a5, and sixteen other seeds of it diverge,
   with router2's search box widened by six tiles. With the default three
   tiles no placement of the earlier netlists routed (best 34 overused
   wires). The lookup's IPv6 leaf, whose 1,128-bit word buffer, decoders
   and encoder inputs sit beside its block RAMs in row 46, is where the last
   overused wires gather on every seed
   (``runs/2026-12-21-2330-access-routing.md``). A change anywhere in the
   netlist moves the placement, so a routed seed is not kept across
   changes, and every change to the access netlist needs several seeds.
   Access full-chip runs.

#. **Target: full-chip timing.** Both images route with every clock below
   its target. The access image (seed 14 at 48fd5a5) is limited in
   ``core_clk`` by a queue-manager path from the pending dequeue flag
   through the tail RAM's client choice to the head RAM's output register
   (18.91 ns, 16.17 ns of it routing), in ``sram_clk`` by the write-buffer
   valid flag driving the tristate input of an SRAM A data pad across the
   die (10.08 ns of routing), in ``tx_sclk`` by downlink 0's framer load
   enable and in the worst ``rx_sclk`` by uplink 3's deframer. Earlier
   transit runs were limited by the SRAM pad reset net (split into one
   synchronizer per SRAM edge in b428cd9), the SRAM A address and a
   downlink port spread across half the die, because the floorplan regions
   are off (see below). Both images were run on other seeds only to find a
   routed access placement, the clock-crossing delays have not been bounded
   after routing and the I/O cells have not been timed. A bitstream was
   packed from the routed access image and not kept. The figures of the
   recorded runs are given in the following table (transit runs 1 to 6 at
   ``runs/2026-12-21-1318-transit-s1.md``, ``…-1417-…``, ``…-1452-…``,
   ``…-1816-…``, ``…-1939-…`` and ``…-2308-…``, run 7 at
   ``runs/2026-12-22-0417-transit-s1.md`` with the wider router search box).

   =============================  ==========  =======  =======  =======  =======  =======  =======  =======  =======
   Clock                          Target MHz  T1       T2       T3       T4       T5       T6       T7       Access
   =============================  ==========  =======  =======  =======  =======  =======  =======  =======  =======
   ``core_clk``                   100.00      38.67    41.95    45.84    46.35    46.89    56.62    50.01    52.87
   ``sram_clk``                   133.33      106.22   74.25    84.36    65.81    91.92    80.79    92.60    92.17
   ``tx_sclk``                    140.02      67.76    71.96    88.44    71.40    84.40    87.78    93.89    80.42
   ``rx_sclk``, worst uplink      140.02      74.28    93.47    85.79    97.59    85.84    77.56    78.48    90.77
   =============================  ==========  =======  =======  =======  =======  =======  =======  =======  =======

#. **Target: hold timing.** nextpnr reported no hold violation on either
   routed image, but it takes the skew of ECP5 global clock nets as zero,
   so hold is not proven on any run. Hold was not analysed out of context.
   Transit and access full-chip runs.

#. **Target: queue manager** ``core_clk``. 62.32 / 60.74 MHz (access) and
   61.57 / 63.22 MHz (transit) on seeds 1 / 2 against 133.33 MHz, below the
   100 MHz operating clock. The counter RAM's block output through its
   SECDED decoder (7.5 to 7.75 ns of logic) limits three of the four runs;
   an output register with one more forward stage is the next step. The
   other paths are control paths into the RAM arbiters, mostly routing.
   Out-of-context run.

#. **Target: queue manager size.** 15,286 LUT4 (access) and 15,380 LUT4
   (transit) against the requirements' 7,000 and 9,000. The four readers
   take about 1,535 LUT4 each, 36 % of the unit, and the SECDED encoders and
   decoders 15 %. Chaining records of one queue added 130 to 160 LUT4 per
   reader. One reader engine serving the four ports in
   turn is the change the size needs; it must fold the reader's states,
   since one engine at 100 MHz has 11.6 cycles per record at 8.6 M records/s,
   and it has not been made. Out-of-context run.

#. **Weakness: start-word view of the reference model.** The model charges
   a decision at once and takes the charge back when the start word carries
   ``desc_err``, or when the port goes down before the start word. It reads
   the start word from ``sop_seen`` and ``sop_charge`` inside the downlink,
   which are not observation signals of the interface specification. A
   start word left over from before a port went down and came up again,
   arriving after a new decision, would close that decision's charge. No
   case reaches this. The deficit part of the take-back is checked by the
   model unit test ``scheduler_descriptor_error_uncharged`` only, because no
   CI case serves a ``desc_err`` record whose deficit lies between 0 and its
   length and then finds its class eligible again.

#. **Target: lookup** ``core_clk``, **access**. 107.75 / 106.13 MHz on
   seeds 1 / 2 against 133.33 MHz (seed 2 at commit 60495d7). The
   limiting path runs from the IPv4 node store's word through its decoder
   and the shared compare of levels 8 to 10 into the node register
   (9.28 ns, 6.18 ns of it routing); before that change both seeds were
   limited by a leaf's block output into its group-0 syndrome register.
   The unit takes 10,734 LUT4 and 110 EBR against estimates of 12,000 and 64 (the EBR
   figure is recorded in specification section 16). The transit lookup meets
   its target (139.6 / 151.8 MHz). Out-of-context run.

#. **Target: downlink** ``core_clk``. 123.4 / 114.7 MHz (access) and
   107.5 / 113.0 MHz (transit) on seeds 1 / 2 against 133.33 MHz. The
   limiting paths are the scheduler's count-RAM read through the flush flag,
   the packet FIFO level decode inside the shared FIFO cell, and the
   rewrite's take into the FIFO write enable. Out-of-context run.

#. **Target: downlink** ``tx_sclk``. 128.6 / 116.9 MHz (access) and
   129.5 / 99.7 MHz (transit) against 186.67 MHz. The framer's word take
   now has six logic levels, and routing its load enable to the 64-bit word
   register takes 4 to 5.7 ns. Out-of-context run.

#. **Target: uplink** ``rx_sclk``. 134.1 / 145.1 MHz on seeds 1 / 2 for the
   worst port against 186.67 MHz. The deframer decode feeds the CRC clock
   enables. The uplink ``core_clk`` side meets its target. Out-of-context run.

#. **Target: SRAM load without a turnaround cycle.** The controller keeps
   one idle cycle on each write-to-read turn, because no edge of
   ``sram_clk`` releases the data pads inside the 0.5 ns window of the
   turnaround. Every such turn ends a run of writes, so the access load rises
   to 79.0 % at 48 bytes and 89.1 % at 26 bytes, and the transit MPLS load to
   76.2 % and 83.9 %. The rule that each load be carried without a
   turnaround cycle is not met. SRAM controller chapter, section 5.4.

#. **Target: SRAM I/O budget, read followed by write.** The SRAMs and the
   pads can overlap by 0.25 ns on a read followed by a write when the clock
   pin and the data pins sit at opposite ends of the tCO range. A second idle
   cycle on this turn would remove it and raise the 26-byte access load to
   101.2 %. The write-setup item is closed by the tristate register in the
   I/O cell (1.75 ns margin, on assumed figures). SRAM controller chapter,
   section 5.4.

#. **Weakness: SRAM read-data FIFO depth.** The read-data FIFO holds 128
   words and no longer checks its room, which relies on the queue manager's
   readers keeping at most 64 words outstanding (four readers, 16 each). A
   simulation assertion stops the run if read data meets a full FIFO (it
   fired with an 8-word FIFO and is silent in the CI set), but no proof
   covers the bound. A write burst longer than 28 words can also
   stall for up to 12 cycles at 100 MHz, which takes the worst 1,600-byte
   load to 73.4 %. SRAM controller chapter, section 5.5.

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

#. **Failing test: access full rate at 26 bytes.** The access downlink
   cannot carry 26-byte packets at 800 Mb/s. A 30-byte frame is 36 symbols,
   so a downlink carries 62.22 / 18.125 = 3.433 Mpps against the 3.846 Mpps
   offered, 10.7 % short. With the chained reader the run delivers
   3.34 Mpps per port, near that limit.
   The specification's downlink section gives 46 bytes as the shortest
   access packet carried at full rate, while its SRAM load section takes
   26 bytes as the worst size carried, which contradict each other. The
   external figure, 800 Mb/s per port, is kept. Full-rate runs.

#. **Not built: transit full-rate run at 26 bytes.** A 26-byte MPLS packet
   keeps 2 payload bytes, which cannot hold the testbench's tag, so no such
   run is listed. Full-rate runs.

#. **Not built: floorplan regions.** Regions were off in every committed
   full-chip run. Cells can now be assigned by hierarchy (``SYNTH_KEEP``
   keeps a unit's module through synthesis, so every cell of it carries the
   instance path), and the assignment no longer joins cells through the
   packer's constant drivers, which had put every LUT RAM into one group and
   over-filled the regions. A region for the access lookup gave more
   routing overuse than none, and HeAP found no legal site in the rest of
   the die at 83 %. Without regions the logic of one downlink port spreads
   across half the die in the transit run. Floorplan region test and
   ``runs/2026-12-21-2330-access-routing.md``.

#. **Not built: transit netlist smoke test.** The smoke case has run on the
   synthesized access netlist only. Coverage run and ``runs/netlist-smoke.md``.

#. **Weakness: line coverage.** The SECDED mask functions are counted as
   uncovered lines because they run only at elaboration, so the figure is a
   lower bound. The uncovered lines are mostly host access paths that no case
   uses and scrub write-backs. Toggle coverage has not been measured.
   Coverage run.

#. **Weakness: TABLE_ERROR and first-cycle coverage.** The table window adds
   check bits on every write, so ``table_error`` upsets stored words through
   the simulator, and only in the label tables; policer ECC errors are not
   covered. No access is placed in the first cycle after a ``tx_port_rst``
   release, because that reset comes from the port's own state machine.
   Testbench chapter, section 6.

#. **Not built: CI synthesis with the release script.** CI synthesizes with
   the ABC9 script without ``&dch``, which maps 0.6 % more LUT4 than the full
   script of place and route and the release. The fit check of CI therefore
   runs on a netlist that differs from the one the release places. Shell
   chapter, section 7.3.

#. **Weakness: repeated logic.** The host and scrub maintenance sequencer
   stands twice, in ``lookup_leaf.sv`` and ``lookup_table.sv``, differing
   in the write-back state and the corrected flag, and the request phase
   logic of ``lookup.sv`` and ``policer.sv`` is the same four-phase launch.
   Each could be one parameterized cell.

#. **Not built: fifth access class.** The fifth class per beam that follows
   the first release has not been started.
