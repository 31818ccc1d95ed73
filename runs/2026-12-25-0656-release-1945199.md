# Full-Chip Run at 1945199

Written by hand. `make release` was run once on commit 1945199 from a fresh
clone with an empty build folder, with the netlist smoke cases, the
four-state run and the full-rate lines running beside it for part of the
time. Against 4933aa2 the tree holds the SRAM core part without the
read-data FIFO's write stage, the framer's reset copies and load-only
prefetch words, the unpacker's count flags and the packer's placement from
its count register, the queue manager's head word a cycle early with one
word register per port, and the uplink frame buffers held beside their
pins in both images. Access seeds 1 to 3 were stopped by hand after 40
minutes, when their overuse had risen for 27 to 53 iterations after its
minimum.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | none | stopped at iteration 58 | | | | | | |
| access 2 | none | stopped at iteration 103 | | | | | | |
| access 3 | none | stopped at iteration 110 | | | | | | |
| access 4 | `2026-12-25-0655-access-s4.md` | routed, iteration 120 | 51.67 | 122.35 | 128.68 | 131.58, 136.69, 160.64, 158.65 | fail | pass |
| transit 1 | `2026-12-25-0643-transit-s1.md` | routed, 1,468 s | 58.18 | 137.25 | 143.33 | 146.43, 159.69, 152.07, 161.86 | fail | pass |
| transit 2 | `2026-12-25-0642-transit-s2.md` | routed, 1,424 s | 61.73 | 122.44 | 154.80 | 141.76, 139.06, 156.96, 156.74 | fail | pass |
| transit 3 | `2026-12-25-0644-transit-s3.md` | routed, 1,544 s | 62.67 | 125.20 | 130.70 | 130.40, 160.85, 167.36, 156.25 | fail | pass |
| transit 4 | `2026-12-25-0643-transit-s4.md` | routed, 1,495 s | 59.41 | 133.89 | 157.83 | 143.80, 163.80, 155.93, 167.31 | fail | pass |

The access image uses 66,928 logic cells (80.0 %) and 190 block RAMs, the
transit image 55,376 (66.2 %) and 151. Hold fails by 72 ps on one to four
block RAM data inputs of each result. The transit seed-1 bitstream packed;
access seed 1 has no routed result, so its bitstream was not written.

## 2 Against Release 1.0

`flow/release_compare.py` in the release target:

```
access core_clk                                   52.02            51.67  FAIL
access sram_clk                              135.70 met           122.35  FAIL
access tx_sclk                                   126.02           128.68  pass
access rx_sclk[0]                            156.94 met           131.58  FAIL
access rx_sclk[1]                            164.47 met           136.69  FAIL
access rx_sclk[2]                            156.35 met       160.64 met  pass
access rx_sclk[3]                            168.80 met       158.65 met  pass
access seeds routed                              4 of 4           1 of 4  FAIL
access uplink clocks met on one seed             4 of 4           2 of 4  FAIL
access TRELLIS_COMB                              68,939           66,928  pass
transit core_clk                                  63.44            62.67  FAIL
transit sram_clk                                 129.68       137.25 met  pass
transit tx_sclk                              143.33 met       157.83 met  pass
transit seeds routed                             4 of 4           4 of 4  pass
transit uplink clocks met on one seed            3 of 4           4 of 4  pass
transit TRELLIS_COMB                             56,472           55,376  pass
both uplink clocks met                         14 of 32         16 of 20  pass
comparison with release 1.0: FAILED, 7 of 21 figures worse
```

Transit is back at or above release 1.0 in every figure but `core_clk`
(62.67 against 63.44 MHz). Seed 1 meets every clock but `core_clk`.

## 3 Access Routing

| Seed | Fewest overused wires (iteration) | At the stop (iteration) |
|---|---:|---:|
| 1 | 1,021 (31) | 2,517 (58) |
| 2 | 101 (60) | 3,996 (103) |
| 3 | 140 (57) | 1,801 (110) |
| 4 | 0 (120), routed | |

Access runs of aea5efd with small changes and without the uplink buffer
sites routed seeds 1 and 2 (`2026-12-25-0459-access-s1.md`,
`…-0516-access-s2.md`) and seed 3 (`2026-12-25-0515-access-s3.md`), while
every access run with the sites diverged (seeds 1, 2 and 4,
`2026-12-25-0525-uplink-buffer-sites.md`, and seeds 1 to 3 here). The
access sites lie in EBR rows 22 and 46, the rows of the IPv6 leaf, and the
band between them is the image's main hot spot
(`2026-12-25-0530-access-ebr-groups.md`). The access table therefore goes
back to the leaf sites alone in c6879e7, and the transit table keeps the
uplink sites.

## 4 Limiting Paths

| Clock | Worst groups |
|---|---|
| `core_clk` | transit: inside the queue manager's engine (11 LUT levels, −5.96 ns on seed 3) and the link store; access: the queue manager's state store into the packer, the SRAM controller and the head and tail stores (9 to 10 levels, −9.36 ns) |
| `sram_clk` | transit seed 3: one pad-slice address stage to the next (0 levels, −0.49 ns) |
| `tx_sclk` | transit seed 3: the downlink port into its framer (0 levels, −0.51 ns) |

## 5 Not Checked

The stopped access runs have no record of their own. Hold rests on the
assumed skew, and the I/O cells carry nextpnr's fixed timing figures.
