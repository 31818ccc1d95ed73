.. ============================================================================
.. known_issues.rst — missed targets, failing tests and unbuilt parts
.. ============================================================================

=============================
Payload Router Known Issues
=============================

1 State of the Design
=====================

Both variants are complete as RTL and pass the top-level CI set. Release
1.0 is commit 0c3769b. Its release run placed and routed both images on
all four seeds, and every clock crossing is within its bound on every seed,
but no seed meets ``core_clk``, and ``sram_clk``, ``tx_sclk``, the uplink
clocks and hold each fail on most seeds. The full-chip run of 6e4b671,
which holds the later design mends, locks the access image's block RAMs
outside the lookup to fixed sites and reads the SRAM core FIFOs through a
copy of the read pointer, routed both images on all four seeds. Every
crossing is in bound, and hold fails by 72 ps on every seed. Two of the 21
figures that ``flow/release_compare.py`` compares are worse than at release
1.0, both of them uplink port 3 of the access image. The queue manager does not reach the 100 MHz
operating clock even alone. Each item below names the run that shows it, and an item
is removed or its figure replaced when a later run of the same kind
supersedes it.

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
                                 its search box widened by six tiles (and from 3d8b58f its
                                 step on shared-wire cost at 1), one thread, regions off,
                                 full ABC9 script, with the hold and crossing checks
                                 (``runs/2026-12-23-0645-release.md``, the release run of
                                 0c3769b, ``runs/2026-12-24-0745-release-d069c2c.md``, the
                                 run of d069c2c, ``runs/2026-12-24-1441-release-3d8b58f.md``,
                                 the run of 3d8b58f,
                                 ``runs/2026-12-24-2247-release-4933aa2.md``, the run of
                                 4933aa2, ``runs/2026-12-25-0656-release-1945199.md``, the
                                 run of 1945199,
                                 ``runs/2026-12-25-0749-release-0a45e44.md``, the run of
                                 0a45e44, ``runs/2026-12-25-1505-release-56e9ef4.md``, the
                                 run of 56e9ef4,
                                 ``runs/2026-12-25-1955-release-8f271a0.md``, the run of
                                 8f271a0, ``runs/2026-12-25-2200-release-6e4b671.md``,
                                 the run of 6e4b671, and the records they name)
CI case run                      ``make test``, the 90 cases of ``tests/cases/ci.list``
Full-rate runs                   ``make test-full``, ``tests/cases/full.list``
                                 (``runs/full-rate.md``)
Coverage run                     ``make coverage`` (``runs/coverage.md``)
===============================  ==============================================================

The checks that passed in their last runs are listed in the following table.

===========================  ==================================================================
Check                        Result
===========================  ==================================================================
``make test``                88 passed, 0 failed, 2 known misses (``engine_down_twice``),
                             at 56e9ef4
``make model-test``          34 passed
``make unit-test``           8 passed, and the FIFO options test in four settings; the
                             uplink counter test fails on an unknown count
``make model``               Four Murphi models pass and every broken variant fails, at d069c2c
``make flow-selftest``       Every checker rejects its bad inputs
``make pins-check``          Pin file matches its generator, 10 bad plans rejected, every
                             LVDS input terminated
``make tb-fourstate``        Both variants, 1,200 samples of 80 control outputs, none unknown,
                             at 56e9ef4
``make coverage``            95.71 % of 6,084 RTL lines at d069c2c
``make tb-netlist``          Smoke case passes on both synthesized netlists of 6e4b671
``make test-full``           Both variants at 48 bytes, access at 49 bytes,
                             ``engine_rate_chain`` and all six ``engine_rate_spread`` lines,
                             every packet delivered at 800 Mb/s, at 56e9ef4
``make mutants``             7 of 7 live planted faults caught (M006 retired with its line)
===========================  ==================================================================

1.1 Targets Under the Three-Attempts Rule
-----------------------------------------

The requirements let the release go on when a target has been missed by
three different, well-founded attempts, with the target listed with its
best figure and cause and the README saying that it is not met. The
targets that the release run of 0c3769b misses are given in the following
table, with the attempts made on each. Section 2 gives the detail.

.. list-table:: Missed targets of release 1.0
   :header-rows: 1
   :widths: 14 20 30 36

   * - Target
     - Best in the release run
     - Cause
     - Attempts
   * - ``core_clk``, 100 MHz
     - 63.44 MHz (transit seed 2), 52.02 MHz (access seed 3)
     - The queue manager, 70.8 to 81.9 MHz alone against 133.33 MHz: the
       engine, its unpackers, the packer's loop with the tail RAM and the
       unit's SRAM command, with three quarters of each path in routing
     - Registered fetch plan and RAM outputs in the four readers; fixed slot
       frame of the head and tail RAMs; one dequeue engine; a fourth turn
       stage (not committed); the registered engine and state pipeline with
       per-unit reset copies (c2a02cb, 1e0eadd)
   * - ``sram_clk``, 133.33 MHz
     - Met on access seed 4 (135.70 MHz) only; 129.68 MHz on transit
     - The read-data FIFO's write side, placed by its block RAMs near the
       queue manager and reached from the SRAM core part over long routes
     - Controller split into a core part and pad slices (3b104a0);
       floorplan regions (met on transit, access does not route with them);
       a registered far-down test (trial, one seed better and one worse);
       reset and release copies per pin group, a registered settle flag
       and tail pointer copies per write buffer lane (not yet placed on
       the full chip)
   * - ``tx_sclk``, 140.02 MHz
     - Met on transit seed 2 (143.33 MHz) only; 126.02 MHz on access
     - A framer into its packet FIFO's block RAM output register and read
       side, where the block RAM is placed far from the framer
     - Pipelined framer and byte queue (8cdcba2); downlink rework at
       aad0c54; registered FIFO read step, read gap, framer choices and
       per-port ``tx_rst`` copies (b22475b)
   * - ``rx_sclk``, 140.02 MHz
     - All four met on access seed 4 only; 14 of 32 uplink clocks met
     - Placement of the receive side's pointer and lane logic (up to 4
       LUT levels), which moves from seed to seed
     - Port rework at aeb39b8; uplink receive rework at aad0c54 (met out of
       context); floorplan regions (all four met on transit seed 1 at
       37bc8da)
   * - Hold at an assumed 300 ps skew
     - Fails on every seed by 72 ps on one to nine block RAM data inputs;
       228 ps of margin at zero skew
     - A flip-flop placed in the slice beside the block RAM, with 77 ps of
       routing; the skew figure is assumed, not the data sheet's
     - One, after the release run: a pre-route move of such flip-flops
       (trial, ``core_clk`` to −5 ps on two transit seeds, not in the
       default flow)
   * - Release rule on two seeds
     - Not met on any seed
     - ``core_clk`` on every seed
     - As for ``core_clk``

2 Issues
========

The issues are listed below. Each starts with its kind, which is a missed
target, a failing test, a part not yet built or a listed weakness.

2.1 Timing and Fit
------------------

#. **Weakness: access routing on four seeds.** At 6e4b671 the access image
   routes on all four seeds at 79.5 % of the logic cells (66,513,
   ``runs/2026-12-25-2200-release-6e4b671.md``). At 8f271a0, one change
   earlier, seed 3 diverged (fewest 29 overused wires at iteration 96, 1,987
   at 155, ``runs/2026-12-25-1955-release-8f271a0.md``), so the margin
   rests on the seed. Its EBR table locks the 80
   block RAMs outside the lookup to the sites of the seed-4 placement of
   56e9ef4. Left to the placer, those blocks gave two groups of placements,
   458k to 471k and 497k to 529k units of wirelength, and at 56e9ef4 router2
   diverged on all four seeds. At the minimum of seed 1 of 56e9ef4, 79 % of
   the overuse lay in the queue manager's corner (X 96 to 127, Y 56 to 95),
   and seed 4 stalled between 5 and 40 overused wires in the queue manager's
   state and link logic for 200 iterations. Routing without timing weight
   did not clear it, and locking the queue manager's blocks alone gave
   longer placements (``runs/2026-12-25-1900-access-routing-56e9ef4.md``).
   At 0a45e44 the image routed on seeds 1 to 3 at 80.0 % (66,928), and seed
   4 diverged.
   Release 1.0 routed all four seeds at 82.4 % (68,939 cells), so the
   divergence is not a matter of total fill. The overuse lies in two areas
   on general routing, the IPv6 path between EBR rows 22 and 46 (the leaf,
   whose two halves take the same columns, the node stores and the table
   window) and the queue manager in the lower right corner
   (``runs/2026-12-25-0530-access-ebr-groups.md``). With the uplink frame
   buffers held in rows 22 and 46 beside their pins, the run at 1945199
   routed seed 4 only (``runs/2026-12-25-0656-release-1945199.md``), so
   the access table holds the leaf blocks alone. A trial layout with each
   IPv6 check group in its own half row routed seed 3 of aea5efd and lost
   seed 1, so it was not adopted. Holding the downlink FIFOs and the
   uplink buffers at their pins made every seed of the 0a45e44 netlist
   diverge (``runs/2026-12-25-1225-access-port-buffer-sites.md``), and the
   half-row layout did not route the netlist of 56e9ef4 on any seed either
   (``runs/2026-12-25-1535-access-half-rows-56e9ef4.md``). The queue
   manager's routing demand itself is not reduced. Full-chip runs.

#. **Target: full-chip timing.** Both images route on all four seeds of the
   release run at 0c3769b, and no seed meets every clock. The best figure of
   each clock over those runs is given in the following table, with its
   seed, from ``runs/2026-12-23-0645-release.md``.

   =============================  ==========  ===================  ===================
   Clock                          Target MHz  Transit, best        Access, best
   =============================  ==========  ===================  ===================
   ``core_clk``                   100.00      63.44 (seed 2)       52.02 (seed 3)
   ``sram_clk``                   133.33      129.68 (seed 2)      135.70 (seed 4)
   ``tx_sclk``                    140.02      143.33 (seed 2)      126.02 (seed 4)
   ``rx_sclk``, worst uplink      140.02      129.38 (seed 1)      144.13 (seed 4)
   =============================  ==========  ===================  ===================

   Fourteen of the 32 uplink clocks routed meet 140.02 MHz, and access
   seed 4 meets every clock but ``core_clk`` and ``tx_sclk``. ``core_clk``
   is limited by the queue manager on every seed, with 4,996 to 8,078
   failing endpoints, as the unit alone reaches only 70.8 to 81.9 MHz.
   ``sram_clk`` fails on 0 to 30 endpoints, on the read-data FIFO's write
   side, ``tx_sclk`` on 0 to 433, from a framer into its packet FIFO's block
   RAM output register, and each uplink clock on 0 to 187 inside its
   receive side. One commit earlier (b494762) transit seed 1 met
   ``sram_clk`` (141.42 MHz) and ``tx_sclk`` (150.58 MHz), and the same
   seed missed both at 0c3769b, so the figures of these clocks rest on
   placement. The attempts on each clock are listed in section 1.1.

   In the run at 56e9ef4 the transit image reaches ``core_clk`` 58.24 to
   64.48 MHz, limited by a downlink scheduler's class register into the
   engine's SRAM command and the SRAM core part (10 LUT levels), the
   register bus stage into the queue manager and the packer into the link
   store. It meets ``sram_clk`` on seeds 1, 3 and 4 (best 152.63 MHz),
   ``tx_sclk`` on all four seeds (best 165.89 MHz) and 14 of its 16 uplink
   clocks, and seeds 1 and 4 meet every clock but ``core_clk``
   (``runs/2026-12-25-1505-release-56e9ef4.md``). In the run at 8f271a0
   every failing access ``sram_clk`` endpoint lay on the SRAM command FIFO's
   read pointer into its distributed RAM (2 levels, 7.1 to 8.2 ns of route),
   because the RAM is placed near the queue manager that writes it
   (``runs/2026-12-25-1955-release-8f271a0.md``), and 6e4b671 reads the RAM
   through a copy of the pointer. In the run at 6e4b671 the transit image
   reaches ``core_clk`` 58.33 to 65.73 MHz and meets ``tx_sclk`` and all four
   uplink clocks on every seed and ``sram_clk`` on seeds 1, 3 and 4. The
   access image reaches ``core_clk`` 59.28 to 65.13 MHz, meets ``sram_clk`` on
   seeds 2 and 4 (best 145.39 MHz), ``tx_sclk`` on seed 2 (144.59 MHz) and
   uplink ports 0 to 2 on seed 2, and misses port 3 on every seed (best
   137.08 MHz). At 8f271a0 the port-3 paths ran from the port's data input
   cells into the lanes' training and symbol registers
   (``runs/2026-12-25-2200-release-6e4b671.md``). The limiting paths of the
   run at 6e4b671 were not read.

#. **Weakness: access routing margin.** All four seeds routed in the release
   runs at b494762 and 0c3769b. Before them, two of eighteen placements of
   the access netlist of 48fd5a5 routed, with router2's search box widened
   by six tiles, at 3e7745d seed 14 routed and seed 1 diverged, and in the
   release run at 442f53d seed 2 routed and seeds 1, 3 and 4 diverged
   (fewest overused wires 551, 193 and 47). Access seed 2 at 1e0eadd, the
   commit between, diverged (fewest 632 overused wires,
   ``runs/2026-12-23-0354-access-s2.md``). The image grew by 1,717 logic
   cells over 442f53d, so the gain is not from a smaller netlist, and the
   reset copies, which took the two largest reset nets off the general
   routing, are the likely cause, which no run has separated. Every change
   to the access netlist needs several seeds. Access full-chip runs.

#. **Target: image fill.** The access image packs into 79.5 % of the logic
   cells at 6e4b671 (66,513 TRELLIS_COMB), above the 75 % that the plan sets
   before the fifth class's growth is reserved (floorplan document, section
   2.1). The transit image uses 65.3 % (54,636). Full-chip runs.

#. **Target: hold timing.** The hold check (``flow/hold_check.py``) fails
   on every seed of the release run at 0c3769b at an assumed global clock
   skew of 300 ps, on one to nine endpoints per seed, each at −72 ps: block
   RAM data inputs of ``core_clk`` on seven seeds and of an uplink's receive
   buffer on three. Each is fed from a flip-flop in the neighbouring slice
   over 77 ps of routing, against a hold requirement of 228 ps. At zero
   skew the worst margin is 228 ps, and flip-flop and distributed RAM inputs
   keep at least 394 ps. The skew figure is assumed, because nextpnr sets
   global clock nets to zero and the device data sheet's figure was not
   available here (``runs/2026-12-22-1520-signoff-base.md``). One attempt
   was made after the release run: ``flow/hold_spread.py``, a pre-route
   script that moves such flip-flops at least three tiles from the block,
   raised the worst ``core_clk`` hold slack from −72 to −5 ps on transit
   seeds 1 and 2, where distributed RAM address inputs in the downlink
   schedulers then limit. It leaves a flip-flop fed on DI from a LUT of its
   own slice in place, so the uplink receive buffers still fail by 72 ps,
   and it is not part of the default flow
   (``runs/2026-12-23-0750-hold-spread-trial.md``). In the run at 3d8b58f
   hold fails the same way on all five routed results, by 72 ps on one or
   two block RAM data inputs each, in ``core_clk`` on access seed 1 and
   transit seeds 1 and 2 and in uplink receive buffers on transit seeds 3
   and 4. At 56e9ef4 it fails by 72 ps on transit seed 4, on two
   ``core_clk`` block RAM data inputs, and passes on transit seeds 1 to 3.
   At 8f271a0 it fails the same way on access seeds 1, 2 and 4, on one to
   three ``core_clk`` block RAM data inputs each and on one or two uplink
   receive buffers of seeds 1 and 4. At 6e4b671 it fails by 72 ps on all
   eight seeds, on one to four ``core_clk`` block RAM data inputs or one
   uplink receive buffer each. Full-chip runs.

#. **Weakness: clock crossings with the regions on.** The crossing check
   (``flow/cdc_check.py``) passes on all eight seeds of the release run at
   0c3769b. In the run one commit earlier (b494762) crossing 9 missed on
   access seed 2 (7.37 ns against 7.14 ns), because the uplink port's
   ``core_clk`` registers had been moved onto the clear copy of its receive
   synchronizers, which the placer then pulled away from them; 0c3769b
   gives those registers a copy of their own
   (``runs/2026-12-23-0603-release-b494762.md``). Crossings 9 and 23 came to
   6.69 and 6.11 ns against 7.14 ns on access seeds of that run, so their
   margin is small. With the regions on the check still fails, as the item
   on the kept hierarchy below says. Full-chip runs.

#. **Target: queue manager** ``core_clk``. The unit reaches 71.15 / 70.83
   MHz (access) and 73.42 / 81.94 MHz (transit) on seeds 1 / 2 against
   133.33 MHz, from 62.31 / 63.06 and 60.56 / 63.30 MHz at 37bc8da. Two
   reworks were merged for it. The dequeue engine registers the SRAM word
   return, its commands to the unpackers, its read commands, state
   operations and descriptor check, and its turn stages read copies of the
   port state made a stage earlier (out-of-context record, section 11). The
   rest of the unit takes every forward select of the queue-state pipeline
   from a register, checks the interlock in each client, registers the FIFO
   heads and flags and splits the idle decay over a new stage S2c, which
   raises the interlock to five cycles (section 12). The worst paths of the
   merged unit run from the decision FIFO's head and the SRAM command
   handshake of ``qm.sv`` into the SRAM write data and the engine, with
   about three quarters of each path in routing, and 4,991 and 5,076
   endpoints still fail on seed 1. Five attempts are recorded: a registered
   fetch plan and RAM outputs in the four readers (60 to 63 MHz), the fixed
   slot frame of the head and tail RAMs, the single engine (58 to 64 MHz), a
   fourth turn stage (69 to 70 MHz, which lost 2 to 8 % of the 26-byte
   records and was not committed) and the registered engine with the
   reworked state pipeline. The packer's loop with the tail RAM and link
   table, the 137-bit state decoder (a syndrome register is needed) and the
   grants that reach the engine from ``qm.sv`` are the next steps. At
   4933aa2, with the engine's prefetch and within-beam decisions and its
   turn fields in distributed RAM, the unit reaches 74.11 / 72.17 / 75.96
   MHz (access) and 68.51 / 70.84 / 74.67 MHz (transit) on seeds 1 / 2 / 3,
   the transit worst paths lying in the SRAM write data of ``qm.sv`` and
   the unpacker's window update. With each port's head and SRAM word
   registers loaded a cycle ahead it reaches 75.01 / 73.94 / 73.15 MHz
   (access) and 72.96 / 75.53 / 77.41 MHz (transit) on the same seeds
   (Out-of-Context Unit Timing, section 25). With the size cuts outside the
   engine the unit reaches 77.21 to 84.10 MHz (access) and 78.60 to
   84.89 MHz (transit) on seeds 1 to 4 (section 29), and with the engine's
   one-hot E3 port alone 77.86 / 82.73 MHz (access, seeds 1 / 2) and 76.14
   to 81.80 MHz (transit, seeds 1 to 4), the worst paths no longer led by
   the E3 port register (section 30). The two changes together were not
   placed out of context. The engine change was not proved equal to the
   earlier engine: Yosys left 78 of 14,923 transit equivalence cells
   undecided, so its cycle behaviour rests on simulation checks and the
   identical full-rate report. Out-of-context run.

#. **Target: queue manager size.** 15,512 LUT4 (access) and 15,583 LUT4
   (transit) at 56e9ef4 (``make synth-qm``) against the requirements' 7,000
   and 9,000. Release 1.0 took 15,535 and 15,733. The engine's prefetch of
   the next record and the within-beam decisions added about 1,200 LUT4
   after release 1.0, and the later cuts are cycle exact: the turn fields
   in distributed RAM, the head and SRAM word registers loaded a cycle
   ahead, and outside the engine the packer's tail word loaded a cycle early
   with one shared rotation, the counter RAM update without a select after
   its adders, and the error counters' reset and saturation in the
   flip-flops (Out-of-Context Unit Timing, sections 25 and 29). Single edits
   move the total by about 100 LUT4 through mapping alone. Per-port state
   in distributed RAM, one shared unpacking window, and forward
   multiplexers and decoders over fewer state bits are the next steps, and
   none is made. Out-of-context run.

#. **Target: chain bound of the dequeue engine.** With the engine the
   queue manager's part of one chain link is 170 to 200 ns instead of the
   150 ns of specification section 8.8. With six pad-slice cycles this
   allows a write burst of at most 4 words ahead of a read (none in the
   worst turn alignment), so the 6-word cap exceeds the bound by 10.5 to
   40.5 ns. The bound also assumes at most one write burst ahead of any
   read, which nothing enforces. Arithmetic of specification section 8.8.

#. **Weakness: lookup timing margin** ``core_clk``, **access**. With the
   leaf word buffer in row halves (4933aa2) the unit reaches 132.43 /
   124.29 MHz on seeds 1 / 2 against 133.33 MHz, limited by the IPv4 node
   store's decode and compare and by the walk into the IPv6 lower store
   address (Out-of-Context Unit Timing, section 19). Before it the unit
   met 133.33 MHz out of context on seed 1 only, 133.78 / 121.52 MHz on
   seeds 1 / 2, with LK_LATENCY unchanged at 57. Seed 2 is limited by the
   table window, from the decoded target through the command into the
   TBL_DATA select (8.23 ns, 6.73 ns of it routing). The netlist before
   the last step, the same logic with 27 more LUT4, met the target on seed
   2 (134.16 MHz) and not on seed 1 (126.33 MHz), so the margin rests on
   placement. The IPv4
   walk reads nodes 1 to 3 from register copies, and the decoder and
   encoder trees are LUT cells that simulation replaces by plain XORs
   (Lookup unit document, sections 3, 5 and 10). The unit grew by 267 LUT4
   and 244 CCU2C against commit aad0c54. The transit lookup
   (150.5 / 153.0 MHz) and both policers meet their target. Out-of-context
   run. Neither image was placed with this version.

#. **Target: downlink** ``tx_sclk``. 187.06 / 167.48 MHz (access) and
   162.18 / 186.36 MHz (transit) on seeds 1 / 2 against 186.67 MHz. Access
   seed 1 meets both clocks. Transit seed 2 misses by one endpoint, from
   the byte pop into the framer's head byte register, with 10 ps of
   negative slack, and meets ``core_clk`` (137.89 MHz). The other misses
   lie in the framer's symbol choice and start decision and, on transit
   seed 1, in the packet FIFO's read pointer behind the read enable, with
   four to six LUT levels and about 3.9 ns of routing. The figures move by
   up to 15 % between seeds. The downlink's ``core_clk`` meets 133.33 MHz
   on access seed 1 (135.34 MHz) and transit seed 2, and misses on the
   other two seeds (121.40 and 128.95 MHz) in the scheduler, whose logic
   did not change. Out-of-context run (Out-of-Context Unit Timing, section 13).
   On the full chip (transit, seed 2, one run of the final source) the
   downlink reaches 139.65 MHz against 140.02 MHz, and all nine failing
   endpoints are reset inputs of gearbox and status registers reached
   from the shell's single ``tx_rst`` register over 6.35 ns of routing.
   Every ``tx_sclk`` path through logic meets the clock there, the worst
   with 0.435 ns of slack. Each port now takes its own copy of ``tx_rst``.
   In the release run at 0c3769b ``tx_sclk`` meets on transit seed 2
   (143.33 MHz) and reaches 89.83 to 137.23 MHz on the other seven, with 1
   to 433 failing endpoints from a framer into its packet FIFO's block RAM
   output register and read side, with 0 to 2 LUT levels and up to 6 ns of
   routing where that block RAM is placed far from the framer. At 4933aa2,
   with the framer's landing register and the FIFOs' registered write side
   and two-ahead read step, no seed meets ``tx_sclk`` out of context
   (access 164.39 to 183.28 MHz, transit 176.09 to 183.55 MHz over seeds
   1 to 4), every worst path now inside the framer, and the downlink meets
   ``core_clk`` on every access seed and transit seeds 1 and 4
   (Out-of-Context Unit Timing, section 20). With each block of a port on
   its own reset copy and load-only prefetch words, access reaches 185.32
   to 194.51 MHz and transit 170.91 to 187.93 MHz out of context, 3 of the
   8 runs meeting the target (section 22). With the framer's shorter paths
   access reaches 177.53 to 202.84 MHz out of context, meeting on 3 of 4
   seeds, and transit 175.50 to 190.91 MHz (section 28). In the full chip
   at 56e9ef4 ``tx_sclk`` meets on all four transit seeds, and the access
   image did not route.

#. **Weakness: uplink** ``rx_sclk`` **margin.** Seed 2 meets every clock
   (worst port 187.09 MHz against 186.67 MHz, ``core_clk`` 150.85 MHz), so the
   unit passes out of context, with 0.2 % of margin. Seed 1 reaches
   183.99 MHz, limited by the lane search with three quarters of the path in
   routing, and a netlist that differed only in how one Gray decode was
   written reached 170.42 / 187.44 MHz. The credit count still runs in
   ``rx_sclk``. In the release run at 0c3769b all four uplink clocks
   meet on access seed 4 and 14 of the 32 meet over the eight seeds, with
   up to 187 failing endpoints of one port inside its receive side.
   In the full chip a port's frame buffer, placed freely, pulls its receive
   logic away from its pins. The transit table holds each buffer at its
   floorplan site, and every transit uplink clock meets on seeds 1 and 4 of
   0a45e44. The access table does not, because its sites lie in the IPv6
   leaf's EBR rows and cost routing seeds, and access ports 2 and 3 miss on
   every seed (117.40 to 139.04 MHz). Each port's counters and snapshot
   registers sat by the uplink register read, far from the pins (Uplink
   Buffer Sites, Full-Chip Runs at aea5efd, section 5). The counters now run in
   ``core_clk`` and only a 3-bit Gray count per counter leaves ``rx_sclk``.
   Out of context the worst port then reaches 185.67 to 192.86 MHz on seeds
   1 to 4 against 177.02 to 182.72 MHz, and 13 of the 16 port clocks meet
   against 9 (Out-of-Context Unit Timing, section 26). In the full chip at
   56e9ef4 transit meets 14 of its 16 uplink clocks, and the access image,
   where the change is aimed, did not route. Out-of-context runs, sections 7 and 26
   of the out-of-context record, and the release runs.

#. **Weakness: ingress** ``core_clk`` **in the full chip.** Out of context
   the ingress now meets 133.33 MHz on seeds 1 to 3 of both variants
   (153.52, 152.63 and 155.74 MHz access, 147.04, 150.94 and 149.95 MHz
   transit), with at least 0.69 ns of slack on every endpoint, after the
   room check, token bucket, candidate, queue flag, merge and block RAM
   changes of section 14 of the out-of-context record. In the release run
   at 0c3769b 108 to 360 failing ``core_clk`` endpoints end in the ingress
   (transit seed 2, access seeds 1 and 4), most of them from the queue
   manager's enqueue handshake (``u_meta_a``) into the ingress output stage,
   the worst at −6.17 ns over 8 LUT levels and 14.05 ns of routing on access
   seed 4, and the rest from an uplink port's frame interface into the
   merge and, 48 on access seed 4, from the header capture into the header
   bytes inside the ingress. Out-of-context run, three seeds, and the
   release run.

#. **Weakness: kept nets in the uplink writer and pairing.** The pointer
   and pairing paths meet only because their step decisions, stepped pointers
   and flush terms are ``keep`` nets that synthesis must not merge. A flow
   that drops the attribute brings back the seven-level paths.

#. **Target: floorplan regions routed on the access image.** With the free
   cells held in a core region outside the port and SRAM core regions, the
   transit image places and routes with the regions on seeds 1 and 2 of
   37bc8da, with every held cell inside its region. Seed 1 meets
   ``sram_clk`` (143.33 MHz) and all four ``rx_sclk`` (worst 146.24 MHz),
   seed 2 meets ``sram_clk`` (136.95 MHz) and three ``rx_sclk`` (port 1 at
   122.79 MHz), ``tx_sclk`` reaches 95.24 and 96.04 MHz and ``core_clk``
   48.20 and 44.50 MHz, and hold and crossings pass on both
   (``runs/2026-12-23-0444-transit-s1.md``,
   ``runs/2026-12-23-0442-transit-s2.md``). The access image places with
   the regions and refines on HeAP and on the static placer, but no access
   run with the regions has routed. Its core region holds 84.2 % of its LUT
   sites, and router2's overused wires fell to 11,339 at best on seeds 1
   and 2 and then rose, against 2,275 at iteration 10 for the release run's
   routed seed 2 without regions. On seed 2 with the block RAM table the
   best was 5,017 without regions, 1,597 with the SRAM regions alone and
   8,438 with the left and upper right regions alone, so the port regions
   cost the most (``runs/2026-12-23-0515-floorplan-regions-4.md``).
   The release flow therefore still runs without the regions. Floorplan
   document, section 6.

#. **Weakness: held cells pushed out of the open pad regions.** nextpnr's
   refinement moves a held cell out of an open region when a core cell
   takes its site, up to 31 SRAM pad registers per access run. The
   floorplan script moves each one back before routing. The refinement
   then looks for the cell's region only within the region's bounding box,
   so an open region that is not one rectangle can stall it, which stalled
   every access run with the regions until the SRAM B region was made one
   rectangle. The region table reader refuses such a region. Floorplan
   document, section 2.

#. **Weakness: crossing 19 on a netlist with kept hierarchy.** On the runs
   with the regions on, whose netlist keeps the shell modules, the held
   credit beam and value of ``downlink_tx`` carry their own names
   (``credit_beam``, ``credit_value``) rather than those of the credit
   receiver, and the crossing check reported 256 register inputs outside
   every listed crossing. The rule of crossing 19 now names them, and the
   check passes on the regions run of 442f53d. The rule accepts any
   ``core_clk`` endpoint of the held bus, and one of them is the request
   register of a register-bus stage; that path was not traced. On an
   earlier regions run crossing 23 missed because a downlink's
   ``core_rst_copy`` was placed far from its port, and a region row can only
   hold whole instances.

#. **Target: register spacing and region boundaries.** Routed delays give
   a register spacing of 56 tiles in ``core_clk``, 40 in ``sram_clk`` and 38
   in the port clocks, shorter than the plan's 70 and 45. The transit label
   table's two rows are 57 tiles from their midpoint, one tile over the
   spacing, and three IPv6 hops have no spare cycle (floorplan document,
   section 3.1). The lookup has not been run out of context with the
   floorplan's row assignment. The boundary check (``make flow-region-check``)
   finds 74 (access) and 75 (transit) nets that cross a region boundary
   through logic (89 and 90 before the pad slices' last stage got its own
   rows), in the uplink reset logic, the downlink meta FIFO, credit and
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
   The external figure, 800 Mb/s per port, is kept. With every uplink
   offering 3.846 Mpps of 26-byte packets, each downlink carries at least
   2.75 Mpps in both variants. The figure comes from runs in which every
   uplink spreads its packets evenly over four beams of the four downlinks,
   one queue each (class 1), with the modulators freeing every frame at
   once, so every queue stays backlogged. Downlink 1 is the slowest port
   under that load. On the RTL of 0a45e44, over 24 runs of 335 µs, it
   carries 2.792 to 2.877 Mpps (access) and 2.806 to 2.905 Mpps (transit),
   downlink 0 carries 2.907 to 2.969 and 2.965 to 3.036 Mpps, and
   downlinks 2 and 3 carry 2.993 to 3.050 and 3.027 to 3.062 Mpps. When each
   uplink feeds only its own downlink (``full_rate`` at 26 bytes and
   ``engine_rate_26``, 1 ms), the ports carry 3.031 to 3.038 Mpps (access)
   and 2.994 to 2.995 Mpps (transit) at 1945199, against 3.037 to 3.038
   and 2.994 to 2.995 Mpps at 3d8b58f.
   Shorter windows of backlog inside such a run were not measured, and the
   time per record at this size was not measured after the engine's
   prefetch was added. Full-rate runs.

#. **Weakness: out-of-context timing after the within-beam decisions.**
   The spread-queue load with random classes (``engine_rate_spread``, seed 1,
   500 µs) is carried at 2.078 to 2.085 Mpps in every line of both variants,
   with a backlog that grows by at most 3 packets in 480 µs. The change that
   carries it (early decisions on the pending beam, the tail word pushed
   behind the owed reads and the second descriptor word read with the accept)
   costs clock rate out of context, although the worst paths of the new runs
   lie mostly in logic that it leaves alone (the window of ``qm_unpack``, the state
   pipeline's flush, the eligible counts of ``downlink_sched``, the framer's
   data RAM). The queue manager runs at 72.53 / 74.52 MHz (access, seeds 1
   and 2) and 78.02 / 73.07 MHz (transit) against 80.10 / 77.99 and
   79.78 / 76.14 MHz at 7f7f2cb, and the downlink's ``core_clk`` at
   139.61 / 136.00 MHz (access) and 134.07 / 130.06 MHz (transit) against
   144.95 / 144.05 and 137.12 / 135.65 MHz, so transit seed 2 misses
   133.33 MHz. On seed 3 the queue manager is faster with the change (70.90
   against 66.97 MHz access, 74.04 against 72.10 MHz transit), but the access
   downlink is 5 to 8 MHz slower on all three seeds
   (``runs/2026-12-24-1230-class-rate.md``). Out-of-context runs.
   The scheduler has since been reworked for area and timing with the same
   decisions (Out-of-Context Unit Timing, section 17). The downlink then
   meets ``core_clk`` on access seeds 1 to 4 (133.51 to 149.63 MHz) and
   transit seeds 1, 3 and 4 (136.43 to 138.48 MHz). Transit seed 2 misses at
   121.82 MHz in the packet FIFO's write side, from its far-down flag into
   its write pointer, which is also the worst path of every access seed.
   ``make ports-synth`` gives 9,787 LUT4 and 1,238 CCU2C (access) against
   9,712 and 1,342 at 0c3769b.

#. **Weakness: access full rate at 49 bytes.** The line passes at 0c3769b
   with a largest latency of 13.54 to 13.80 µs, where the case stops the
   drain after 11 µs with packets still queued. It failed at 3e7745d,
   aad0c54 and 442f53d. Run alone on 930998c and 3e7745d, it passed on the
   first with 13.51 to 13.87 µs and failed on the second with 14.02 to
   14.56 µs, one packet on ports 0 and 3 still queued. The engine carries
   each port at barely more than the offered 2.041 Mpps, so the queues and
   the latency grow through the 1 ms run (the four readers kept it at
   4.13 µs), and the clear release of 3e7745d added about 0.5 µs. The margin
   is small (``runs/full-rate.md``, section 10). Full-rate runs.

#. **Target: SRAM load without a turnaround cycle.** The controller keeps
   one idle cycle on each write-to-read turn. The pads would have to release
   inside a 0.5 ns window, narrower than the ±0.5 ns delay spread at any
   clock phase. Every such turn ends a run of writes, so the access load
   rises to 79.0 % at 48 bytes and 89.1 % at 26 bytes, and the transit MPLS
   load to 76.2 % and 83.9 %. SRAM controller chapter, section 5.4.

#. **Weakness: SRAM read hold margin.** The SRAM clock pins now run from
   ``sram_pin_clk``, 3.28 ns after ``sram_clk``, which turns the overlap of
   0.25 ns on a read followed by a write into a margin of 0.22 ns over the
   whole tCO range. The read hold margin falls from 0.75 ns to 0.28 ns as a
   result, and every figure of the budget rests on assumed SRAM, board and
   I/O-cell delays. Phase and margins are worked out by hand, because
   nextpnr does not time the SRAM pins. SRAM controller chapter, sections 5.3
   and 5.4.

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

#. **Weakness: transmitter reset at a new bit phase.** After a ``tx_sclk``
   reset alone the router's lanes can restart at any of nine bit phases
   against the symbol boundary that a modulator is locked to, and at four of
   them K_TRAIN reads as data. The ``reset_tx`` case passed only at the
   phase that the power-up sequence happened to give, and failed once a
   ``core_clk`` register moved the power-up release by one cycle. The
   downlink now sends 32 pairs of 0x1FF first (specification, section
   3.2), and ``reset_tx_phases`` passes at all nine phases. The same rule
   binds the demodulators, but the testbench's demodulator model never
   resets its transmitter without stopping its clock, so the uplink side of
   the rule is not exercised.

#. **Failing test: two downs of one port within a round trip.**
   ``engine_down_twice`` fails in both variants and is a listed known miss.
   It forces downlink 1's ``port_up`` low twice within one SRAM round trip,
   and in both variants 12 expected packets never leave a downlink. The
   force reaches only the core side of the downlink, and a single forced
   down of two cycles already fails at aad0c54, so the case does not show
   that the engine is at fault. A port cannot come back this fast through
   its link (specification, section 3.6), and the port epoch cannot tell
   such downs apart. The engine's assertion that every word pushed to a
   port is owed to it now stops the case when a word reaches downlink 1 that
   it is not owed (204.59 µs in access, 272.54 µs in transit). Before the
   merge the transit case passed on seed 1 with the state pipeline rework
   alone and failed on seeds 2 to 5, so the outcome rests on the seed.
   Testbench chapter.

#. **Weakness: dequeue engine corners.** The probes of
   ``head_after_read_ahead`` were moved to the engine's signals and not
   shown to fail on a planted fault.
   No case covers the SECDED counter read in the cycle of an error.
   ``engine_credit_stalled_port`` passes by a small margin (2.038 Mpps
   against 2.029). A request of a port whose down flushes had not all run
   was served from a stale head and dequeued a record twice; the engine now
   holds such a request until the flushes end (``reset_tx_mid_record``).

#. **Weakness: planted faults in the engine.** Five faults planted once in
   copies of the engine were run against the CI set. A read burst one word
   too long, a fetch word written back to the wrong port, a credit of 17
   words and a head offset one byte high were each caught by 26 to 71
   cases. A removed epoch check was caught by none, because no stimulus
   brings a port back before its reads return. Rows M004 to M007 of the
   fault table plant faults in the engine and are all caught, M006 only by
   the engine's check that a stale mark belongs to a waiting request, in
   ``engine_sram_loss_held``. The three faults of
   the old readers that the dequeue cases missed were not planted again.
   ``scripts/mutants.py`` counts any failure of the check as a catch, so an
   intermittent Verilator internal error seen while building the access
   testbench of a planted copy (``V3Param``) counted once as a catch.

#. **Weakness: start-word view of the reference model.** The model charges
   a decision at once and takes the charge back when the start word carries
   ``desc_err``, or when the port goes down before the start word. It keeps
   up to two open decisions per port and closes them in order. It reads
   the start word from ``sop_seen`` and ``sop_charge`` inside the downlink,
   which are not observation signals of the interface specification. A
   start word left over from before a port went down and came up again,
   arriving after a new decision, would close that decision's charge. No
   case reaches this. The deficit part of the take-back is checked by the
   model unit tests ``scheduler_descriptor_error_uncharged`` and
   ``scheduler_same_beam_open_decisions`` only, because no CI case serves a
   ``desc_err`` record whose deficit lies between 0 and its length and then
   finds its class eligible again.

#. **Weakness: lookup walk at the top level.** ``lookup_walk_ipv4`` and
   ``lookup_walk_ipv6`` write sparse tables whose separators send 26
   addresses a side through every node level, at and beside each
   separator, and pass. The tables are not compiled by the table compiler,
   and only the two leaf words on the walked paths hold routes. The folded
   maintenance sequencer was checked against the two old forms by a
   bounded proof of 26 cycles from reset only, and the launch cell by
   induction.

#. **Weakness: four-state run and the lookup's LUT cells.** Under
   ``SYNTHESIS`` the lookup builds its parity trees of LUT4 cells
   (``lookup_xor``), and read_slang defines ``SYNTHESIS`` by itself, so the
   four-state run elaborates these cells and takes the LUT4 model of the
   Yosys cell library with its flip-flop models.

#. **Weakness: record search of the backdoor.** ``find_record`` finds a
   record only when its 24-byte pattern lies in consecutive words, in
   practice within one page, so a descriptor byte just before a page start
   would be changed in the wrong word. The descriptor cases check the word
   they read before they write it.

#. **Weakness: port interfaces.** The uplink frame interface can take
   register stages (``frm_shown``, ``frm_next``, ``frm_valid``,
   ``frm_ready``), but no build with a stage has been simulated. A stage
   would also delay the grant behind ``obs_visible``, which the model's
   merge check reads at the uplink. The FIFO unit test runs
   ``LEVEL_STAGE``, ``EMPTY_STAGE``, ``STEP_STAGE``, ``READ_GAP``,
   ``WRITE_STAGE``, ``SETTLE_STAGE`` and ``READ_COPY``, but ``BLOCK_OUTREG`` is exercised
   only by the top-level testbench, and ``SETTLE_STAGE`` on a write side
   without ``WRITE_STAGE`` (the read-data FIFO of the SRAM controller) only
   by the top-level testbench and an equivalence proof.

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

#. **Weakness: block RAM model in the 36-bit mode.** Until b22475b the
   simulation model of the block RAM took both halves of a 36-bit read from
   port B's output register and ignored REGMODE_A, and the downlink's
   packet FIFO ran with port A unregistered, which nextpnr times as a
   separate register for the low half (DOA). On the device that would have
   delivered the low half a clock early, and no simulation could show it.
   Both ports are now registered and the model routes the low half through
   REGMODE_A. The device behaviour is taken from nextpnr's timing model
   only, and the model change was not shown to fail on a planted
   mismatch. Simulation model, ``sim/primitives/DP16KD.v``.

#. **Weakness: window reads and admissions of a bad word.** An admission
   to a counter or queue-state word with an uncorrectable error, and a
   QLIMIT write, rewrite the word with fresh check bits and do not count the
   error. Host reads and the scrub leave such a word as stored. Queue
   Manager chapter, section 11.

#. **Weakness: probes of the page-change case.** ``engine_page_change_down``
   times its port resets from the engine's ``next_wait`` and ``phase``
   signals, so a rename in the engine breaks the case rather than the
   design.

#. **Weakness: checks of the port and queue manager timing changes.** The
   packer's placement from its count register was shown equal to the
   earlier packer by a Yosys equivalence run that is not kept in the
   repository, and the unpacker's count flags rest on a simulation check
   only. No test covers the clock in which a framer is held while its FIFO
   read sides are not. The later cuts in the SRAM controller, the framer
   and the queue manager were shown cycle exact by Yosys equivalence runs
   (SRAM core, pad slices, downlink), a trace of every port pin over 99
   testbench runs (framer) and a lock-step testbench of the old and new
   queue manager on random traffic, none of which is kept in the
   repository. The lock-step testbench's SRAM bit errors were mostly
   multi-bit, because Verilator evaluated its randomly indexed flip more
   than once.

#. **Weakness: kept port copies merged.** Synthesized alone, the dequeue
   engine's kept copies ``head_port`` and ``view_port`` take the place of
   the unkept ``e3_port`` and ``e2_port`` that load the same values, so one
   flip-flop pair drives both names and the head-word and E2 view selects
   still load the turn's port registers. Only ``d0_port`` stays a copy of
   its own. Behaviour is unchanged. The placed netlists were not checked.

#. **Weakness: receive counters at the top level.** The top-level
   testbench reads only the OVERFLOW counter of an uplink, as a
   before-and-after difference, and never the good-frame or error counts,
   so the counter values and their register map rest on the uplink counter
   unit test. That test never reaches the step of seven events per sample,
   clears the counters only with the event flags idle, and drives only
   counter 1 to its stop.

#. **Weakness: SRAM pad reset synchronizers.** ``sram_pad_rst`` enters the
   SRAM controller unused, so its two synchronizers in the shell feed
   nothing, and crossing 23 of ``constraints/crossings.tsv`` still names
   them.

#. **Weakness: uplink counter width.** The specification's counter table
   gives every uplink counter as 32 bits that wrap. The RTL and the port
   documents keep the good-frame count at 32 bits and stop the six error
   counts at 0xFFFF. The difference predates the counters' move into
   ``core_clk``, which kept it.

#. **Weakness: framer underrun.** If the byte queue ran dry inside a frame,
   the framer would send ``K_ABORT`` and return to idle without draining the
   rest of that record, whose bytes would then start the next frame. The
   packet FIFO releases whole packets only, so this is not expected, but it
   is not proven.

#. **Weakness: uplink centring rests on the demodulator.** The vendor's
   aligned receive interface (a ``DLLDELD`` shifting the forwarded clock by
   the code of a ``DDRDLLA``) cannot be placed, because nextpnr-ecp5 rejects
   the ``DLLDELD`` cell. The uplink is therefore centre aligned, and the
   quarter-period shift is made by the demodulator's transmit PLL. Every
   figure of the eye budget is assumed, and the 2.5 V VCCIO taken for the
   on-die termination is a reading of the data sheet still to be confirmed.
   Router Pin and Bank Plan, sections 3.2 and 5.1.

#. **Weakness: planted-fault baseline.** ``scripts/mutants.py`` does not
   run the checks on the unmutated tree first, so a check that already
   fails there counts as a catch for every row that it runs.

#. **Weakness: flow scripts.** ``flow/setup_paths.py --ooc-clock`` puts
   every undriven clock pin of an out-of-context run on one clock, so it
   reports a unit with two clocks (the downlink) wrongly. ``flow/run_record.py``
   names a record by the minute, so two runs of one variant and seed that
   end in the same minute write one record, and on a netlist with kept
   hierarchy its synthesis table counts one small module only.

#. **Not built: CI synthesis with the release script.** CI synthesizes with
   the ABC9 script without ``&dch``, which maps 0.6 % more LUT4 than the full
   script of place and route and the release. The fit check of CI therefore
   runs on a netlist that differs from the one the release places. Shell
   chapter, section 7.3.

#. **Not built: fifth access class.** The fifth class per beam that follows
   the first release has not been started.
