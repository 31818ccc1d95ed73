# Full-Chip Run at 0a45e44

Written by hand. `make release` was run once on commit 0a45e44 from a fresh
clone with an empty build folder, beside the CI set on another fresh clone
for the first 33 minutes. Its design is that of 1945199
(`2026-12-25-0656-release-1945199.md`) with the access table of block RAM
sites back to the leaves alone (c6879e7): the uplink frame buffers of the
access image are placed freely again, and the transit image keeps its
uplink sites. Both netlists are those of 1945199, and the transit runs
repeat that run's placement, routing and figures exactly. Access seed 4
was stopped by hand at router2 iteration 139, 56 iterations after its
minimum.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | `2026-12-25-0745-access-s1.md` | routed, iteration 123 | 55.40 | 127.18 | 100.55 | 137.21, 141.36, 121.77, 139.04 | fail | pass |
| access 2 | `2026-12-25-0746-access-s2.md` | routed, iteration 113 | 56.50 | 104.33 | 120.35 | 153.96, 144.20, 117.40, 137.12 | fail | pass |
| access 3 | `2026-12-25-0745-access-s3.md` | routed, iteration 104 | 55.97 | 114.23 | 93.19 | 153.05, 151.77, 122.28, 138.39 | fail | pass |
| access 4 | none | stopped at iteration 139 (fewest 73 overused wires at 83) | | | | | | |
| transit 1 | `2026-12-25-0735-transit-s1.md` | routed, 1,506 s | 58.18 | 137.25 | 143.33 | 146.43, 159.69, 152.07, 161.86 | fail | pass |
| transit 2 | `2026-12-25-0734-transit-s2.md` | routed, 1,404 s | 61.73 | 122.44 | 154.80 | 141.76, 139.06, 156.96, 156.74 | fail | pass |
| transit 3 | `2026-12-25-0736-transit-s3.md` | routed, 1,546 s | 62.67 | 125.20 | 130.70 | 130.40, 160.85, 167.36, 156.25 | fail | pass |
| transit 4 | `2026-12-25-0736-transit-s4.md` | routed, 1,544 s | 59.41 | 133.89 | 157.83 | 143.80, 163.80, 155.93, 167.31 | fail | pass |

The access image uses 66,928 logic cells (80.0 %) and 190 block RAMs, the
transit image 55,376 (66.2 %) and 151. Hold fails by 72 ps on one to five
block RAM data inputs of each result. Both seed-1 bitstreams packed
(access 2,368,145 bytes, transit 2,277,743 bytes).

## 2 Against Release 1.0

`flow/release_compare.py` in the release target:

```
access core_clk                                   52.02            56.50  pass
access sram_clk                              135.70 met           127.18  FAIL
access tx_sclk                                   126.02           120.35  FAIL
access rx_sclk[0]                            156.94 met       153.96 met  pass
access rx_sclk[1]                            164.47 met       151.77 met  pass
access rx_sclk[2]                            156.35 met           122.28  FAIL
access rx_sclk[3]                            168.80 met           139.04  FAIL
access seeds routed                              4 of 4           3 of 4  FAIL
access uplink clocks met on one seed             4 of 4           2 of 4  FAIL
access TRELLIS_COMB                              68,939           66,928  pass
transit core_clk                                  63.44            62.67  FAIL
transit sram_clk                                 129.68       137.25 met  pass
transit tx_sclk                              143.33 met       157.83 met  pass
transit seeds routed                             4 of 4           4 of 4  pass
transit uplink clocks met on one seed            3 of 4           4 of 4  pass
transit TRELLIS_COMB                             56,472           55,376  pass
both uplink clocks met                         14 of 32         19 of 28  pass
comparison with release 1.0: FAILED, 7 of 21 figures worse
```

With its uplink buffers free the access image routes on three seeds
instead of one, and its `core_clk` rises above release 1.0, while its
`tx_sclk`, `sram_clk` and uplink ports 2 and 3 fall below the figures of
the held buffers at 1945199 (seed 4: 128.68, 122.35, 160.64 and
158.65 MHz). Seven figures are worse in both runs, but not the same
seven.

## 3 Limiting Paths

| Clock | Worst groups |
|---|---|
| `core_clk` | access: the packer into the SRAM controller and the engine into the shell and the SRAM core part (10 to 11 LUT levels, −7.70 to −8.05 ns); transit: inside the engine (11 levels, −5.96 ns on seed 3) |
| `sram_clk` | access: the SRAM B pad slice's last reset and release stage into DQ output registers (0 levels, up to −2.09 ns) and the core part into the read-data FIFO (4 levels, −1.25 ns) |
| `tx_sclk` | access: a few paths inside the framer of port 2 or 3 (3 levels, −1.17 to −3.59 ns), and the downlink port into its framer and record FIFO (0 levels) |
| `rx_sclk` | access port 2: inside the receive side (5 levels, −1.38 ns on seed 2), the buffer free again |

## 4 Not Checked

Access seed 4 has no record of its own. Hold rests on the assumed skew, and
the I/O cells carry nextpnr's fixed timing figures. The netlist smoke case,
the four-state run and the full-rate lines were run on the tree of
1945199, whose RTL this run shares.
