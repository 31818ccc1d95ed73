# Run Records

This folder keeps a short record of every full-chip run that decided
something, failed ones included, with the fix that followed. Records named
`<date>-<variant>-s<seed>.md` and `<date>-<variant>-synth.md` are written by
`flow/run_record.py` at the end of `make pnr`, or of a synthesis and pack that
stopped the run. Each holds the commit and the modified files it ran on, the
command, the utilization, every clock against its target, a few lines of the
nextpnr log and a comparison with the previous record of the same variant. The
placement picture of a run that placed is kept beside its record as a PNG of
at most 300 kB. Logs, netlists and bitstreams stay in `build/`.

Other records in this folder are written by hand and say so.

| Record | Content |
|---|---|
| `murphi.md` | Murphi model runs |
| `synthesis-options.md` | Synthesis options measured for CI |
| `floorplan-regions.md` | Floorplan regions with the static and HeAP placers |
| `router-choice.md` | Router1 against router2 on the full chip |
| `ooc-units.md` | Out-of-context timing and size of every unit |
| `full-rate.md` | Full-rate testbench runs, throughput, drops and latency per port |
| `coverage.md` | Line coverage of the CI set |
| `fourstate.md` | Four-state runs after reset |
| `netlist-smoke.md` | Smoke case on the synthesized netlist |
| `2026-12-21-1845-access-s1.md` | Router2 congestion maps of the access image, with `flow/heatmap_png.py` |
| `2026-12-21-2330-access-routing.md` | Lookup congestion proxy, regions and EBR rows for the access image |
| `2026-12-22-0018-access-s1.md` | Access image of 1df7f78 with the leaves in three EBR rows (stopped, diverging) |
| `2026-12-22-1449-transit-s1.md` | Transit at aeb39b8 on a new build machine, the input of the first hold and crossing checks |
| `2026-12-22-1457-access-s14.md` | Access seed 14 at aeb39b8 on a new build machine: the same clocks as the record of 0511, to the digit |
| `2026-12-22-1520-signoff-base.md` | First hold and clock-crossing checks of both images (written by hand) |
| `2026-12-22-1615-floorplan.md` | Floorplan regions and block RAM table on both images (written by hand) |
| `2026-12-22-1729-transit-s1.md` | Transit with the SRAM pad slices (83172c8): `sram_clk` 85.0 to 132.9 MHz |
| `2026-12-22-1741-transit-s1.md`, `…-1758-transit-s2.md` | Transit with the block RAM table alone, at aeb39b8 |
| `2026-12-22-1753-transit-s1.md` | Transit with the port clock rework (8cdcba2) |
| `2026-12-22-1841-transit-s*.md`, `…-1857-access-s1.md`, `…-1910-access-s14.md`, `…-1916-access-s2.md`, `…-1916-access-s3.md` | Both images at 930998c on four seeds (access seeds 2 and 3 stopped, diverging) |
| `2026-12-22-1902-transit-s1.md`, `…-193[4-6]-transit-s*.md`, `…-1943-access-s14.md`, `…-1951-access-s1.md` | Both images at 3e7745d, with the crossing check passing (access seed 1 stopped, diverging) |
| `2026-12-22-1950-closure-runs.md` | Summary of the runs after the closure changes, with causes (written by hand) |
| `2026-12-22-2057-transit-s1.md` to `…-2136-transit-s1.md`, `…-2157-transit-s1.md`, `…-2306-transit-s2.md`, `…-2311-transit-s2.md`, `…-2330-transit-s*.md`, `…-22[2-5]*-access-s*.md` | Floorplan regions with a core region for the free cells, and the same netlist without regions (transit seed 1 routes with the regions) |
| `2026-12-22-2330-floorplan-regions-3.md` | Summary of the floorplan region runs (written by hand) |
| `2026-12-22-2151-transit-s1.md` | Transit with the SRAM clock pins on `sram_pin_clk` and the transmit reset request register: crossings 23 and 24 found and within bound |
| `2026-12-22-2341-transit-s1.md` | Transit with the uplink and downlink reworks: three of four `rx_sclk` meet 140.02 MHz, hold and crossings pass |
| `2026-12-23-0032-transit-s1.md` to `…-0033-transit-s4.md`, `…-0039-access-s2.md`, `…-0045-access-s*.md` | Release run at 442f53d, both images on seeds 1 to 4 (access seeds 1, 3 and 4 stopped, diverging) |
| `2026-12-23-0050-release.md` | Summary of the release run at 442f53d (written by hand) |
| `2026-12-23-0108-transit-s1.md` | Transit at 442f53d with the floorplan regions on: `sram_clk` and three of four `rx_sclk` meet, hold passes (crossing check passes with the crossing 19 rule of the next commit) |
| `2026-12-23-0142-transit-s2.md` | Transit at 442f53d with the floorplan regions on, seed 2: routes, three of four `rx_sclk` meet, hold passes (crossings pass with the crossing 19 rule of 3578c44) |
| `2026-12-23-0329-access-s*.md`, `…-0355-access-s*.md` | Access at 37bc8da with the floorplan regions and the SRAM B region as one rectangle, HeAP and static placer: refinement completes, routing diverges (stopped) |
| `2026-12-23-0423-access-s2.md`, `…-0424-access-s2.md` | Access at 37bc8da with the block RAM table and no regions, and with the regions and no block RAM locked (stopped, diverging) |
| `2026-12-23-0442-transit-s2.md`, `…-0444-transit-s1.md` | Transit at 37bc8da with the floorplan regions and the SRAM B region as one rectangle: both seeds route, `sram_clk` meets on both and all four `rx_sclk` on seed 1, hold and crossings pass |
| `2026-12-23-0509-access-s2.md`, `…-0511-access-s2.md` | Access at 37bc8da with the left and upper right regions alone, and with the SRAM regions alone (stopped, diverging) |
| `2026-12-23-0515-floorplan-regions-4.md` | Cause of the stalled access refinement with the regions, its fix, and the access routing with the regions (written by hand) |
| `2026-12-23-0354-access-s2.md` | Access at 1e0eadd with the per-unit reset copies (stopped, diverging) |
| `2026-12-23-0415-transit-s2.md` | Transit at 1e0eadd with the per-unit reset copies: no failing `core_clk` endpoint starts at `clear` or `core_rst` (313 and 92 did on access seed 2 of 442f53d) |
| `2026-12-23-0550-transit-s1-far-stage.md`, `…-s2-far-stage.md` | Transit at b494762 with a registered far-down test in the SRAM read-data FIFO (trial, not committed) |
| `2026-12-23-0552-sram-far-stage-trial.md` | Summary of that trial against the release run of the same commit (written by hand) |
| `2026-12-23-0550-transit-s4.md`, `…-0551-transit-s*.md`, `…-0559-access-s*.md`, `…-0600-access-s3.md`, `…-0602-access-s1.md` | Release run at b494762, both images on seeds 1 to 4, every seed routed, crossing 9 missed on access seed 2 |
| `2026-12-23-0603-release-b494762.md` | Summary of the release run at b494762 and of the crossing 9 fault (written by hand) |
| `2026-12-23-0632-transit-s*.md`, `…-0633-transit-s*.md`, `…-0639-access-s*.md`, `…-0641-access-s*.md` | Release run at 0c3769b, release 1.0, both images on seeds 1 to 4 |
| `2026-12-23-0645-release.md` | Summary of the release run at 0c3769b (written by hand) |
| `2026-12-23-0728-transit-s2-hold-spread.md`, `…-0729-transit-s1-hold-spread.md` | Transit at 0c3769b with the first version of `flow/hold_spread.py` (router failed on a moved flip-flop fed on DI) |
| `2026-12-23-0747-transit-s1-hold-spread.md`, `…-s2-hold-spread.md` | Transit at 0c3769b with `flow/hold_spread.py`: `core_clk` hold at −5 ps |
| `2026-12-23-0750-hold-spread-trial.md` | Summary of the hold trial (written by hand) |
| `2026-12-24-0808-transit-s*.md`, `…-0811-transit-s*.md` | Transit at d069c2c on seeds 1 to 4 |
| `2026-12-24-0745-release-d069c2c.md` | Summary of the run at d069c2c, access diverging on all four seeds (written by hand) |
| `2026-12-24-0920-class-rate-trial.md` | Trial of early decisions within a beam, with `trials/2026-12-24-class-rate.patch` (written by hand) |
| `2026-12-24-1100-access-routing-d069c2c.md` | Pin file termination, hot spot and router2 step on the access netlist of d069c2c (written by hand) |
| `2026-12-24-1230-class-rate.md` | Within-beam early decisions: rates, area and out-of-context timing (written by hand) |
| `2026-12-24-1506-transit-s*.md`, `…-1508-transit-s*.md`, `…-1517-access-s1.md` | Both images at 3d8b58f (access seeds 2 to 4 stopped, diverging) |
| `2026-12-24-1441-release-3d8b58f.md` | Summary of the run at 3d8b58f (written by hand) |
| `2026-12-24-2012-flow-area.md` | Carry-chain feed cells and the ABC9 script: logic cells per step, access seeds 2 to 4 at c2a8666 still diverging (written by hand) |
| `2026-12-24-2052-transit-s2.md` | Transit at c2a8666, seed 2 |
| `2026-12-24-2237-transit-s3.md`, `…-2238-transit-s1.md` | Transit at 8703d5b, seeds 1 and 3 |
| `2026-12-24-2327-transit-s2.md`, `…-2328-transit-s*.md`, `…-2330-transit-s4.md`, `…-2341-access-s1.md` | Both images at 4933aa2 (access seeds 2 to 4 stopped, diverging) |
| `2026-12-24-2247-release-4933aa2.md` | Summary of the run at 4933aa2 and its comparison with release 1.0 (written by hand) |
| `2026-12-25-0024-transit-s*.md`, `…-0025-transit-s2.md`, `…-0026-transit-s1.md` | Transit at d572dcf with the SRAM core part as at 8703d5b (trial) |
| `2026-12-25-0000-sram-core-trial.md` | Summary of that trial (written by hand) |
| `2026-12-25-0443-transit-s1.md`, `…-0514-transit-s2.md`, `…-0508-access-s1.md` | Both images with the framer reset copies and load-only prefetch words (access seed 1 stopped, diverging) |
| `2026-12-25-0520-framer-resets.md` | Summary of those runs (written by hand) |
| `2026-12-25-0515-access-s3.md`, `…-0517-access-s2.md`, `…-0522-access-s4.md` | Access at aea5efd with each IPv6 leaf check group in its own half row (trial, not adopted): seed 3 routes, seeds 2 and 4 stopped (seed 1 stopped without a record) |
| `2026-12-25-0530-access-ebr-groups.md` | Router2 overuse of the access image by unit and area, and the half-row layout of the IPv6 leaf (written by hand) |
| `2026-12-25-0444-transit-s1.md`, `…-0444-transit-s2.md`, `…-0510-transit-s3.md`, `…-0509-transit-s4.md` | Transit with the unpacker's count flags, the packer's placement from the count register and the downlink's registered read selects |
| `2026-12-25-0520-core-clk-trial.md` | Summary of those runs (written by hand) |
| `2026-12-25-0400-transit-s1.md` | Transit at aea5efd with the SRAM core's new registers and WRITE_STAGE kept on the read-data FIFO (first build) |
| `2026-12-25-0438-transit-s1.md`, `…-0446-transit-s2.md`, `…-0513-transit-s3.md`, `…-0523-transit-s4.md`, `…-0459-access-s1.md`, `…-0516-access-s2.md` | Both images at aea5efd with the SRAM core's new registers and no WRITE_STAGE on the read-data FIFO |
| `2026-12-25-0515-sram-write-side.md` | Summary of those runs, with causes (written by hand) |
| `2026-12-25-0352-transit-s1.md`, `…-0428-transit-s2.md`, `…-0546-transit-s3.md`, `…-0547-transit-s4.md`, `…-0411-access-s1.md`, `…-0520-access-s2.md`, `…-0523-access-s4.md` | Both images at aea5efd with every uplink frame buffer held at its pins (access seeds stopped, diverging) |
| `2026-12-25-0441-access-s1.md` | Access at aea5efd with the buffers of uplink ports 2 and 3 held alone (trial, stopped) |
| `2026-12-25-0525-uplink-buffer-sites.md` | Cause of the uplink `rx_sclk` misses and the held buffers (written by hand) |
| `2026-12-25-0330-qm-word-paths.md` | Queue manager size trials at aea5efd, head and SRAM word registers loaded a cycle ahead (written by hand) |
| `2026-12-25-0642-transit-s2.md`, `…-0643-transit-s1.md`, `…-0643-transit-s4.md`, `…-0644-transit-s3.md`, `…-0655-access-s4.md` | Both images at 1945199 (access seeds 1 to 3 stopped, diverging) |
| `2026-12-25-0656-release-1945199.md` | Summary of the run at 1945199 and its comparison with release 1.0 (written by hand) |
| `2026-12-25-0734-transit-s2.md`, `…-0735-transit-s1.md`, `…-0736-transit-s*.md`, `…-0745-access-s*.md`, `…-0746-access-s2.md` | Both images at 0a45e44 (access seed 4 stopped, diverging) |
| `2026-12-25-0749-release-0a45e44.md` | Summary of the run at 0a45e44 and its comparison with release 1.0 (written by hand) |
| `2026-12-25-1225-access-port-buffer-sites.md` | Access netlist of 0a45e44 with the downlink FIFOs, and then the uplink buffers too, held at their pins (trial, not taken; every seed stopped) (written by hand) |
| `2026-12-25-1426-transit-s1.md`, `…-1428-transit-s3.md`, `…-1429-transit-s4.md`, `…-1431-transit-s2.md` | Both images at 56e9ef4 (access seeds 1 to 4 stopped, diverging, without records) |
| `2026-12-25-1505-release-56e9ef4.md` | Summary of the run at 56e9ef4 and its comparison with release 1.0 (written by hand) |
| `2026-12-25-1535-access-half-rows-56e9ef4.md` | Access netlist of 56e9ef4 with the IPv6 leaf groups in half rows (trial, not taken; every seed stopped) (written by hand) |
| `2026-12-25-1900-access-routing-56e9ef4.md` | Access netlist of 56e9ef4: router2 overuse in the queue manager, routing alone and without timing weight, and block RAM sites locked (trials E and F, F taken) (written by hand) |
| `2026-12-25-1933-transit-s1.md`, `…-1936-transit-s4.md`, `…-1937-transit-s3.md`, `…-1939-transit-s2.md`, `…-1947-access-s2.md`, `…-1950-access-s3.md`, `…-1952-access-s4.md`, `…-1954-access-s1.md` | Both images at 8f271a0 (access seed 3 stopped, diverging) |
| `2026-12-25-1955-release-8f271a0.md` | Summary of the run at 8f271a0 and its comparison with release 1.0 (written by hand) |
| `2026-12-25-2143-transit-s4.md`, `…-2144-transit-s*.md`, `…-2145-transit-s3.md`, `…-2153-access-s3.md`, `…-2154-access-s4.md`, `…-2156-access-s1.md`, `…-2157-access-s2.md` | Both images at 6e4b671 |
| `2026-12-25-2200-release-6e4b671.md` | Summary of the run at 6e4b671 and its comparison with release 1.0 (written by hand) |
