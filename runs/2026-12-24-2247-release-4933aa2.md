# Full-Chip Run at 4933aa2

Written by hand. `make release` was run once on commit 4933aa2 from a fresh
clone with an empty build folder, with the CI set, the full-rate lines and
the netlist smoke case running beside it for part of the time. The tree
holds every mend since 0c3769b and the changes made to win back the
figures of release 1.0: Yosys's own ABC9 script, the carry map and the cut
carry ends, the downlink scheduler with fewer carry chains, the framer's
landing register, the FIFO write stage and step two ahead, the uplink's
registered tests, the leaf word buffer in row halves with two window
registers, and the engine's turn fields in distributed RAM. Access seeds 2
to 4 were stopped by hand after 44 minutes, when their overuse had risen
for 5 to 36 iterations after its minimum.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | `2026-12-24-2341-access-s1.md` | routed, iteration 129 | 55.86 | 123.67 | 108.24 | 155.52, 171.38, 115.77, 125.85 | fail | pass |
| access 2 | none | stopped at iteration 30 | | | | | | |
| access 3 | none | stopped at iteration 93 | | | | | | |
| access 4 | none | stopped at iteration 33 | | | | | | |
| transit 1 | `2026-12-24-2328-transit-s1.md` | routed, 1,588 s | 58.84 | 112.06 | 131.58 | 129.63, 145.52, 111.10, 148.57 | fail | pass |
| transit 2 | `2026-12-24-2327-transit-s2.md` | routed, 1,545 s | 61.43 | 111.73 | 129.80 | 145.03, 159.01, 140.00, 154.68 | fail | pass |
| transit 3 | `2026-12-24-2328-transit-s3.md` | routed, 1,592 s | 50.64 | 94.34 | 154.82 | 139.49, 126.31, 163.88, 156.64 | fail | pass |
| transit 4 | `2026-12-24-2330-transit-s4.md` | routed, 1,723 s | 59.05 | 119.40 | 127.65 | 102.76, 130.74, 131.79, 146.80 | pass | pass |

The access image uses 67,516 logic cells (80.7 %) and 190 block RAMs, the
transit image 55,915 (66.9 %) and 151. Hold fails by 72 ps on one or two
block RAM data inputs of each result but transit seed 4. Both seed-1
bitstreams packed (access 2,368,145 bytes, transit 2,277,743 bytes).

## 2 Against Release 1.0

`flow/release_compare.py` on the eight folders, after the fix of 4933aa2's
script described below:

```
access core_clk                                   52.02            55.86  pass
access sram_clk                              135.70 met           123.67  FAIL
access tx_sclk                                   126.02           108.24  FAIL
access rx_sclk[2]                            156.35 met           115.77  FAIL
access rx_sclk[3]                            168.80 met           125.85  FAIL
access seeds routed                              4 of 4           1 of 4  FAIL
access uplink clocks met on one seed             4 of 4           2 of 4  FAIL
access TRELLIS_COMB                              68,939           67,516  pass
transit core_clk                                  63.44            61.43  FAIL
transit sram_clk                                 129.68           119.40  FAIL
transit tx_sclk                              143.33 met       154.82 met  pass
transit seeds routed                             4 of 4           4 of 4  pass
transit uplink clocks met on one seed            3 of 4           3 of 4  pass
transit TRELLIS_COMB                             56,472           55,915  pass
both uplink clocks met                         14 of 32         10 of 20  FAIL
comparison with release 1.0: FAILED, 9 of 21 figures worse
```

At 3d8b58f the same check finds 13 of 21 figures worse. In the release
target itself the comparison stopped with a traceback, because the three
stopped access folders had no `pnr.status`, and the target printed
"figures worse" for its exit status; the script now counts such a seed as
not routed and reports any crash as "could not run".

## 3 Limiting Paths

| Clock | Worst groups |
|---|---|
| `core_clk` | transit: downlink rewrite and scheduler into the engine, packer and tail store (9 to 13 LUT levels, −6.28 to −9.75 ns); access: a core bus stage into the downlink (12 levels, −7.90 ns) and the ingress |
| `sram_clk` | the SRAM core part's command sequencing (6 to 7 levels, −0.59 to −3.10 ns), and pad-slice reset and release stages into DQ output registers with no logic |
| `tx_sclk` | access: framer into its data and record FIFOs (2 levels, −2.10 ns) and inside the framer (4 levels); transit: inside the framer (3 levels, −0.56 ns on seed 2) |

## 4 Access Routing

| Seed | Fewest overused wires (iteration) | At the stop (iteration) |
|---|---:|---:|
| 1 | 0 (129), routed | |
| 2 | 2,830 (25) | 3,266 (30) |
| 3 | 131 (57) | 6,894 (93) |
| 4 | 3,475 (24) | 5,423 (33) |

The image holds 4,188 logic cells fewer than at 3d8b58f and 1,423 fewer
than at release 1.0, where all four seeds routed, so the divergence is not
a matter of total fill. In an earlier run at c2a8666 (69,946 cells) access
seeds 2 to 4 diverged as well (`2026-12-24-2012-flow-area.md`).

## 5 Other Runs of the Day

At 8703d5b (flow changes and the scheduler, 68,488 / 55,638 cells) transit
seeds 1 and 3 gave `core_clk` 54.33 / 54.24, `sram_clk` 123.17 / 133.89,
`tx_sclk` 149.14 / 158.23 MHz and all four uplink clocks on seed 3
(`2026-12-24-2238-transit-s1.md`, `2026-12-24-2237-transit-s3.md`). The
later port changes lowered transit `sram_clk` from those figures to 94.34
to 119.40 MHz, where the command sequencing of the SRAM core part now
limits. A transit trial with the SRAM core part as at 8703d5b met
`sram_clk` on seed 1 (`2026-12-25-0000-sram-core-trial.md`).

## 6 Not Checked

The netlist smoke case on both synthesized netlists is given in
`netlist-smoke.md`. The stopped access runs have no record of their own.
Hold rests on the assumed skew, and the I/O cells carry nextpnr's fixed
timing figures.
