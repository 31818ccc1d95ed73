# Full-Chip Run at 56e9ef4

Written by hand. `make release` was run once on commit 56e9ef4 from a fresh
clone with an empty build folder. Beside it ran the CI set on another fresh
clone for the first 45 minutes, then a full-rate run, `make synth-qm` and a
trial on the access netlist. Against the run at 0a45e44
(`2026-12-25-0749-release-0a45e44.md`) the design carries the uplink
counters in `core_clk`, the SRAM pin-group resets, the framer's shorter
paths, the queue manager's size cut and the engine's one-hot port. The
block RAM tables are unchanged. All four access seeds diverged and were
stopped by hand.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | none | stopped at iteration 71 (fewest 844 overused wires at 36, 8,085 at 71) | | | | | | |
| access 2 | none | stopped at iteration 34 (fewest 4,687 at 24) | | | | | | |
| access 3 | none | stopped at iteration 32 (fewest 5,130 at 26) | | | | | | |
| access 4 | none | stopped at iteration 378 (fewest 5 at 205, 1,270 at 378) | | | | | | |
| transit 1 | `2026-12-25-1426-transit-s1.md` | routed, 1,607 s | 58.24 | 152.63 | 165.89 | 149.84, 171.00, 172.68, 169.64 | pass | pass |
| transit 2 | `2026-12-25-1431-transit-s2.md` | routed, 1,902 s | 63.06 | 130.50 | 147.86 | 157.90, 163.61, 149.28, 175.10 | pass | pass |
| transit 3 | `2026-12-25-1428-transit-s3.md` | routed, 1,752 s | 61.28 | 151.93 | 157.51 | 167.48, 128.32, 133.83, 165.92 | pass | pass |
| transit 4 | `2026-12-25-1429-transit-s4.md` | routed, 1,777 s | 64.48 | 142.01 | 157.31 | 168.89, 165.89, 174.40, 171.91 | fail | pass |

The access image packs into 66,448 logic cells (79.4 %) and 190 block RAMs,
the transit image into 54,683 (65.4 %) and 151. Transit meets every clock
but `core_clk` on seeds 1 and 4, `tx_sclk` on all four seeds and
`sram_clk` on three. Hold passes on transit seeds 1 to 3 and fails by
72 ps on two `core_clk` block RAM data inputs of seed 4. The transit seed-1
bitstream packed (2,277,743 bytes). The access bitstream was not packed,
because no access seed routed.

## 2 Against Release 1.0

`flow/release_compare.py` in the release target:

```
access core_clk                                   52.02             none  FAIL
access sram_clk                              135.70 met             none  FAIL
access tx_sclk                                   126.02             none  FAIL
access rx_sclk[0]                            156.94 met             none  FAIL
access rx_sclk[1]                            164.47 met             none  FAIL
access rx_sclk[2]                            156.35 met             none  FAIL
access rx_sclk[3]                            168.80 met             none  FAIL
access seeds routed                              4 of 4           0 of 4  FAIL
access uplink clocks met on one seed             4 of 4             none  FAIL
access TRELLIS_COMB                              68,939             none  FAIL
transit core_clk                                  63.44            64.48  pass
transit sram_clk                                 129.68       152.63 met  pass
transit tx_sclk                              143.33 met       165.89 met  pass
transit rx_sclk[0]                           169.03 met       168.89 met  pass
transit rx_sclk[1]                           152.09 met       171.00 met  pass
transit rx_sclk[2]                               134.34       174.40 met  pass
transit rx_sclk[3]                           150.31 met       175.10 met  pass
transit seeds routed                             4 of 4           4 of 4  pass
transit uplink clocks met on one seed            3 of 4           4 of 4  pass
transit TRELLIS_COMB                             56,472           54,683  pass
both uplink clocks met                         14 of 32         14 of 16  pass
comparison with release 1.0: FAILED, 10 of 21 figures worse
```

Every transit figure is at or above release 1.0. Every access figure fails
because no access seed routed. The fill line reads "none" because the
comparison takes the fill from routed results; the pack gives 66,448.

## 3 Limiting Paths

The transit `core_clk` groups no longer start at the engine's E3 port. On
seeds 2 and 4 they start at a downlink scheduler's class register and end
in the engine's SRAM command and the SRAM core part (10 levels, −5.51 to
−5.86 ns), then the register bus stage into the queue manager (9 levels,
−5.16 ns) and the packer into the link store (9 to 10 levels, −4.6 to
−4.8 ns). Transit `sram_clk` fails on seed 2 on one path, `sram_rst` into
a write buffer lane's tail register (0 levels, 6.85 ns of route,
−0.163 ns). The uplink misses of transit seed 3 lie on ports 1 and 2.

## 4 Access Routing

The access placements of seeds 2 and 3 carry 512,280 and 528,650 units of
wirelength, against 457,885 to 471,364 for the four seeds of 0a45e44 and
467,738 and 471,240 for seeds 1 and 4 here. Seed 4 came within 5 overused
wires at iteration 205 and then rose, as the half-row trial's seed 4 did
at aea5efd (`2026-12-25-0530-access-ebr-groups.md`). Where the overuse lay
was not mapped in this run.

## 5 Not Checked

The access seeds have no records of their own, and no access clock figure
exists for this commit. Hold rests on the assumed skew, and the I/O cells
carry nextpnr's fixed timing figures.
