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
fits at 79.3 % of its logic cells and routes on some placements only. Several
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
                                 (``runs/ooc-units.md``)
Full-chip runs                   ``make pnr VARIANT=v SEED=n``, static placer, router2 with
                                 its search box widened by six tiles, one thread, regions
                                 off, full ABC9 script, with the hold and crossing checks
                                 (``runs/2026-12-22-1950-closure-runs.md`` and the records it
                                 names)
CI case run                      ``make test``, the 69 cases of ``tests/cases/ci.list``
Full-rate runs                   ``make test-full``, ``tests/cases/full.list``
                                 (``runs/full-rate.md``)
Coverage run                     ``make coverage`` (``runs/coverage.md``)
===============================  ==============================================================

The checks that passed in their last runs are listed in the following table.

===========================  ==================================================================
Check                        Result
===========================  ==================================================================
``make test``                69 passed, 0 failed, 0 known misses (the known-miss list is empty)
``make model-test``          30 passed
``make unit-test``           5 passed
``make model``               Four Murphi models pass and every broken variant fails
``make flow-selftest``       Every checker rejects its bad inputs
``make tb-fourstate``        Both variants, 1,200 samples of 80 control outputs, none unknown
``make coverage``            93.95 % of RTL lines at 930998c
``make tb-netlist``          Smoke case passes on the synthesized access netlist of 48fd5a5,
                             not rerun since
``make test-full``           Both variants at 48 bytes, access at 49 bytes and
                             ``engine_rate_chain`` in both variants, every packet delivered
                             at 800 Mb/s
===========================  ==================================================================

2 Issues
========

The issues are listed below. Each starts with its kind, which is a missed
target, a failing test, a part not yet built or a listed weakness.

2.1 Timing and Fit
------------------

#. **Target: full-chip timing.** Both images route with every clock below
   its target. At 3e7745d transit routed on four of four seeds and access on
   one of two (seed 14). The best figure of each clock over those runs is
   given in the following table, with its seed, from
   ``runs/2026-12-22-1950-closure-runs.md``.

   =============================  ==========  ===================  ===================
   Clock                          Target MHz  Transit, best        Access, seed 14
   =============================  ==========  ===================  ===================
   ``core_clk``                   100.00      53.10 (seed 3)       43.45
   ``sram_clk``                   133.33      131.06 (seed 4)      130.80
   ``tx_sclk``                    140.02      99.54 (seed 1)       93.48
   ``rx_sclk``, worst uplink      140.02      109.04 (seed 1)      86.13
   =============================  ==========  ===================  ===================

   ``core_clk`` is limited by the dequeue engine on every seed (from its E3
   port register through the fetch plan, 19 to 21 ns of which 16 to 17 ns
   is routing), as the unit alone reaches only 58 to 64 MHz. ``sram_clk``
   rose from 85.0 MHz to 116 to 131 MHz with the pad slices and is now
   limited inside the SRAM core part, which is not held in a region.
   ``tx_sclk`` is limited by a framer's ``word_pending`` loop (11.0 to
   11.3 ns, 8.0 to 8.4 ns of routing) and the port SCLKs by the logic of the
   out-of-context record, spread across the die without the port regions.
   Three attempts on ``core_clk`` are recorded: a registered fetch plan and
   RAM outputs in the readers (60 to 63 MHz alone), the fixed slot frame of
   the head and tail RAMs, and the single dequeue engine (58 to 64 MHz
   alone). Its cause is the engine's step logic, 6 ns of logic and 10 to
   13 ns of routing out of context, and the next step is per-port state in
   distributed RAM with the engine held in a region beside the SRAM core.

#. **Weakness: access routing margin.** Two of eighteen placements of the
   access netlist of 48fd5a5 routed, with router2's search box widened by
   six tiles, and sixteen diverged. At 930998c seeds 1 and 14 routed and
   seeds 2 and 3 diverged. At 3e7745d seed 14 routed and seed 1 diverged
   (fewest overused wires 1,876). Seed 14 diverged on the netlist of
   8cdcba2, and with the block RAM table of the floorplan document it
   diverged on aeb39b8. The
   lookup's IPv6 leaf in row 46 is where the last overused wires gathered on
   every earlier seed (``runs/2026-12-21-2330-access-routing.md``). Every
   change to the access netlist needs several seeds. Access full-chip runs.

#. **Target: image fill.** The access image uses 79.3 % of the logic cells
   at 3e7745d (66,308 TRELLIS_COMB), above the 75 % that the plan sets
   before the fifth class's growth is reserved (floorplan document, section
   2.1). The transit image uses 65.8 % at 3e7745d. The dequeue engine took only 738 LUT4 off the queue manager
   (see below). Full-chip runs.

#. **Target: hold timing.** The hold check (``flow/hold_check.py``) fails
   on three of the five routed seeds of 3e7745d at an assumed global clock
   skew of 300 ps, with a worst slack of −72 ps, and passes on transit seeds
   3 and 4. Every failing endpoint is a block RAM data
   input fed from a flip-flop in the neighbouring slice over 77 ps of
   routing, against a hold requirement of 228 ps. At zero skew the worst
   margin is 228 ps, and flip-flop and distributed RAM inputs keep at least
   394 ps. The skew figure is assumed, because nextpnr sets global clock
   nets to zero and the device data sheet's figure was not available here
   (``runs/2026-12-22-1520-signoff-base.md``). Full-chip runs.

#. **Target: clock crossings on every seed.** The crossing check
   (``flow/cdc_check.py``) passes on transit seed 1 at 3e7745d, after every
   far side of a crossing was made to leave ``clear`` on its own clock and
   the port hold and downlink core hold were given kept copies near their
   ports (``runs/2026-12-22-1902-transit-s1.md``).
   Every register that takes data from another domain now does so through
   a listed crossing on every routed seed of that commit. Crossing 23 still
   misses by one endpoint on transit seed 4 (``clear`` into the ``tx_sclk``
   reset synchronizer of ``router_top``, 7.70 ns against 7.14 ns), which has
   no kept copy near the left strip.
   Full-chip runs.

#. **Target: queue manager** ``core_clk``. The dequeue engine reaches
   58.32 / 62.52 MHz (access) and 63.47 / 62.88 MHz (transit) on seeds 1 /
   2 against 133.33 MHz, as the four readers did (62.95 / 61.25 and
   53.11 / 61.70). Its worst paths run from the ports' ready inputs and
   the engine's step decision into its stage registers and the credit
   arithmetic, and through each port's unpacking window, with 10 to 13 ns
   of routing. Out-of-context run.

#. **Target: queue manager size.** 14,342 LUT4 (access) and 14,499 LUT4
   (transit) against the requirements' 7,000 and 9,000. The engine with its
   parts takes 5,316 LUT4, of which each port's unpacking block takes 646
   and the engine itself 2,573. Each port keeps its own buffer, window,
   shifter and output register, and the per-port registers are read
   through multiplexers at two stages. Per-port state in distributed RAM
   and one shared unpacking window are the next steps. Out-of-context run.

#. **Target: chain bound of the dequeue engine.** With the engine the
   queue manager's part of one chain link is 170 to 200 ns instead of the
   150 ns of specification section 8.8. With six pad-slice cycles this
   allows a write burst of at most 4 words ahead of a read (none in the
   worst turn alignment), so the 6-word cap exceeds the bound by 10.5 to
   40.5 ns. The bound also assumes at most one write burst ahead of any
   read, which nothing enforces. Arithmetic of specification section 8.8.

#. **Target: lookup** ``core_clk``, **access**. 117.77 / 117.34 MHz on
   seeds 1 / 2 against 133.33 MHz (128.49 MHz on seed 1 with an earlier
   version of the same change). The walk's node and leaf paths and the table
   window no longer limit. Both seeds end in the IPv4 top store's syndrome
   trees behind its unregistered LUT RAM read (8.49 and 8.52 ns), which
   synthesis chains through one another. The lookup latency grew from 48 to
   57 cycles for this (specification section 3). The transit lookup
   (149.9 / 148.9 MHz) and both policers meet their targets. Out-of-context
   run.

#. **Target: downlink** ``core_clk``. 130.6 / 120.6 MHz (access) and
   128.7 / 121.8 MHz (transit) on seeds 1 / 2 against 133.33 MHz. The worst
   paths have 5 to 9 logic levels with two thirds of their delay in
   routing: the port state into ``tx_port_rst``, the credit receiver's
   message match and the scheduler's count-RAM read index into the flushed
   flags. Out-of-context run.

#. **Target: downlink** ``tx_sclk``. 151.3 / 157.0 MHz (access) and
   129.3 / 145.1 MHz (transit) against 186.67 MHz. The FIFO read state into
   the framer's read enable limits. Out-of-context run.

#. **Target: uplink** ``rx_sclk``. 159.3 / 146.3 MHz on seeds 1 / 2 for the
   worst port against 186.67 MHz, limited by the frame writer's next pointer
   and full flag and by the pairing decision. The uplink ``core_clk`` side
   meets its target (139.1 / 141.2 MHz). Out-of-context run.

#. **Not built: floorplan regions in a routed run.** The pre-place script
   holds the six shell regions by instance path (floorplan document), but no
   run with the regions on got through placement. The static placer was
   still in its final legalisation after 88 to 89 minutes on both images,
   because its global placement ignores regions and the legaliser widens
   its search around each held cell one tile at a time. The HeAP placer
   could not place some held flip-flops in the port regions, and without its
   attempt limit it took 293 s per iteration. The block RAM table alone
   routed transit on seeds 1 and 2 (``sram_clk`` 100.3 and 100.8 MHz,
   ``tx_sclk`` 116.6 and 117.7 MHz, ``core_clk`` 47.3 and 46.5 MHz) and did
   not route access seed 14 (``runs/2026-12-22-1615-floorplan.md``).

#. **Target: register spacing and region boundaries.** Routed delays give
   a register spacing of 56 tiles in ``core_clk``, 40 in ``sram_clk`` and 38
   in the port clocks, shorter than the plan's 70 and 45. The transit label
   table's two rows are 57 tiles from their midpoint, one tile over the
   spacing, and three IPv6 hops have no spare cycle (floorplan document,
   section 3.1). The lookup has not been run out of context with the
   floorplan's row assignment. The boundary check (``make flow-region-check``) finds 89
   (access) and 90 (transit) nets that cross a region boundary through
   logic, in the uplink reset logic, the downlink meta FIFO, credit and
   status nets, the queue manager's command to the SRAM FIFO, the SRAM
   controller's address and enable logic into the pad registers, and
   ``clear`` and ``core_rst`` used as logic inputs. The transmit reset goes
   through logic on purpose, because a lost transmit PLL lock must assert
   it with no clock running. Floorplan document, section 5.

#. **Weakness: host SPI margin.** The routed MISO path is up to 8.99 ns,
   more than the 8 ns that the shell datasheet's SPI budget allows for pad
   and routing together, which leaves 1.5 ns of margin at 12.5 MHz (pin and
   bank plan, section 5). Full-chip runs.

2.2 Rates and Buffer
--------------------

#. **Failing test: full rate at 26 bytes.** The access downlink cannot carry
   26-byte packets at 800 Mb/s. A 30-byte frame is 36 symbols, so a downlink
   carries 62.22 / 18.125 = 3.433 Mpps against the 3.846 Mpps offered,
   10.7 % short. The specification's downlink section gives 46 bytes as the
   shortest access packet carried at full rate, while its SRAM load section
   takes 26 bytes as the worst size carried, which contradict each other.
   The external figure, 800 Mb/s per port, is kept. The transit run at 26
   bytes (``engine_rate_26``) fails too, because the dequeue path is too
   slow at this size. With the dequeue engine the runs deliver 2.71 to
   3.02 Mpps per port (access) and 2.67 to 2.89 Mpps (transit), below the
   3.34 and 3.42 to 3.46 Mpps of the four readers, because each step of a
   port waits for that port's turn of four cycles (``runs/full-rate.md``,
   section 8). Full-rate runs.

#. **Target: SRAM load without a turnaround cycle.** The controller keeps
   one idle cycle on each write-to-read turn. The pads would have to release
   inside a 0.5 ns window, narrower than the ±0.5 ns delay spread at any
   clock phase. Every such turn ends a run of writes, so the access load
   rises to 79.0 % at 48 bytes and 89.1 % at 26 bytes, and the transit MPLS
   load to 76.2 % and 83.9 %. SRAM controller chapter, section 5.4.

#. **Target: SRAM I/O budget, read followed by write.** The SRAMs and the
   pads can overlap by 0.25 ns on a read followed by a write when the clock
   pin and the data pins sit at opposite ends of the tCO range. An output
   enable half a cycle later fails the first write word's setup by 2.0 ns,
   because a pad's data and tristate registers share one output clock.
   Moving the SRAM clock pins to a 3.28 ns phase would clear the overlap
   with 0.22 ns to spare, but lower the read hold margin from 0.75 to
   0.28 ns and needs a third output of PLL UR. A second idle cycle on this
   turn would raise the 26-byte access load to 101.2 %. SRAM controller
   chapter, section 5.4.

#. **Target: access buffer holding time.** The access buffer holds
   21.44 ms of 48-byte traffic against the 22 ms of the requirements,
   because each record carries a 4-byte descriptor. It reaches 22 ms from
   72-byte packets. Arithmetic of specification section 8.5.

2.3 Verification
----------------

#. **Weakness: SRAM read-data FIFO bound.** The engine charges every read
   to its port's 16-word transmit buffer from the moment the command is
   registered, so at most 64 words are outstanding against the 128-word
   FIFO. A simulation assertion stops the run if read data meets a full
   FIFO, but no proof covers the bound.

#. **Weakness: dequeue engine corners.** A queued state operation of a port
   that goes down is still sent. A port that goes down between a page free
   and its head-page write leaves the head pointing at a freed page, as the
   readers did. The port epoch cannot tell apart two downs of one port
   within one SRAM round trip. The probes of ``head_after_read_ahead``
   were moved to the engine's signals and not shown to fail on a planted
   fault. No case covers the SECDED counter read in the cycle of an error.

#. **Weakness: planted faults that the dequeue cases missed.** Three of
   the faults planted in the readers to check the new cases were not
   caught: an arbiter restarting from reader 0 after every grant, the shared
   RAM's read-after-write wait removed, and reads blocked only while reader
   0's word is refused (Testbench chapter). The readers have since been
   replaced, and the cases were not rerun against planted faults in the
   engine.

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

#. **Weakness: lookup walk at the top level.** The top-level testbench's
   route tables leave every separator at zero, so every walk ends in the
   last leaf word and the node levels are exercised only by a unit
   testbench that is not part of the repository. The folded maintenance
   sequencer was checked against the two old forms by a bounded proof of 26
   cycles from reset only, and the launch cell by induction.

#. **Weakness: record search of the backdoor.** ``find_record`` finds a
   record only when its 24-byte pattern lies in consecutive words, in
   practice within one page, so a descriptor byte just before a page start
   would be changed in the wrong word. The descriptor cases check the word
   they read before they write it.

#. **Weakness: port interfaces.** The uplink's ``frm_avail`` cannot take a
   register stage, because the ingress merge infers a header on its way from
   its fall. The new options of the shared FIFO cell (``LEVEL_STAGE``,
   ``BLOCK_OUTREG``, ``EMPTY_STAGE``) are exercised only by the top-level
   testbench, not by the FIFO unit test.

#. **Not built: transit netlist smoke test.** The smoke case has run on the
   synthesized access netlist only. Coverage run and ``runs/netlist-smoke.md``.

#. **Weakness: line coverage.** The SECDED mask functions are counted as
   uncovered lines because they run only at elaboration, so the figure is a
   lower bound. The uncovered lines are mostly host access paths that no case
   uses and scrub write-backs. Toggle coverage has not been measured. The
   second testbench build of ``sram_stages=max`` collects no coverage.
   Coverage run.

#. **Weakness: TABLE_ERROR and first-cycle coverage.** The table window adds
   check bits on every write, so ``table_error`` upsets stored words through
   the simulator, and only in the label tables. Policer ECC errors are not
   covered. No access is placed in the first cycle after a ``tx_port_rst``
   release, because that reset comes from the port's own state machine.
   Testbench chapter, section 6.

#. **Not built: CI synthesis with the release script.** CI synthesizes with
   the ABC9 script without ``&dch``, which maps 0.6 % more LUT4 than the full
   script of place and route and the release. The fit check of CI therefore
   runs on a netlist that differs from the one the release places. Shell
   chapter, section 7.3.

#. **Not built: fifth access class.** The fifth class per beam that follows
   the first release has not been started.
