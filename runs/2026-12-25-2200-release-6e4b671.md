# Full-Chip Run at 6e4b671

Written by hand. `make release` was run once on commit 6e4b671 from a fresh
clone with an empty build folder, with the CI set on another fresh clone
beside it. Against the run at 8f271a0 (`2026-12-25-1955-release-8f271a0.md`)
the SRAM core's command and write-data FIFOs read their distributed RAM
through a register copy of the read pointer (READ_COPY). The EBR tables are
unchanged. The trial runs named in that commit's message came from a netlist
whose yosys-abc run had ended inside `&mfs` (47,411 LUT4 against 47,203 for
the same source here), so their figures are not those of this run; the
synthesis check of 8e6cd1c now rejects such a log.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | `2026-12-25-2156-access-s1.md` | routed, 2,314 s | 59.37 | 117.81 | 135.10 | 160.64, 150.88, 163.69, 128.25 | fail | pass |
| access 2 | `2026-12-25-2157-access-s2.md` | routed, 2,334 s | 63.31 | 134.03 | 144.59 | 156.54, 158.13, 170.91, 137.08 | fail | pass |
| access 3 | `2026-12-25-2153-access-s3.md` | routed, 2,100 s | 65.13 | 127.62 | 135.78 | 181.82, 142.33, 167.08, 125.58 | fail | pass |
| access 4 | `2026-12-25-2154-access-s4.md` | routed, 2,175 s | 59.28 | 145.39 | 137.27 | 158.63, 168.72, 168.69, 130.26 | fail | pass |
| transit 1 | `2026-12-25-2144-transit-s1.md` | routed, 1,560 s | 61.06 | 146.65 | 166.89 | 173.07, 162.52, 146.91, 148.54 | fail | pass |
| transit 2 | `2026-12-25-2144-transit-s2.md` | routed, 1,601 s | 65.73 | 131.06 | 154.20 | 168.92, 168.01, 171.61, 179.73 | fail | pass |
| transit 3 | `2026-12-25-2145-transit-s3.md` | routed, 1,623 s | 58.33 | 143.23 | 161.79 | 152.49, 178.60, 161.97, 173.43 | fail | pass |
| transit 4 | `2026-12-25-2143-transit-s4.md` | routed, 1,518 s | 62.87 | 138.29 | 167.20 | 150.26, 158.35, 159.24, 174.83 | fail | pass |

Both images route on all four seeds. The access image packs into 66,513
logic cells (79.5 %) and 190 block RAMs, the transit image into 54,636
(65.3 %) and 151. Access seed 2 meets every clock but `core_clk` and
uplink port 3, and access `sram_clk` is met on seeds 2 and 4. Every
transit seed meets all four uplink clocks and `tx_sclk`, and seeds 1, 3
and 4 also `sram_clk`. Uplink port 3 misses on every access seed. Hold
fails by 72 ps on every seed, on one to four `core_clk` block RAM data
inputs or one uplink receive buffer, and passes at zero skew. Both seed-1
bitstreams packed (2,368,145 and 2,277,743 bytes).

## 2 Against Release 1.0

`flow/release_compare.py` in the release target:

```
access core_clk                                   52.02            65.13  pass
access sram_clk                              135.70 met       145.39 met  pass
access tx_sclk                                   126.02       144.59 met  pass
access rx_sclk[0]                            156.94 met       181.82 met  pass
access rx_sclk[1]                            164.47 met       168.72 met  pass
access rx_sclk[2]                            156.35 met       170.91 met  pass
access rx_sclk[3]                            168.80 met           137.08  FAIL
access seeds routed                              4 of 4           4 of 4  pass
access uplink clocks met on one seed             4 of 4           3 of 4  FAIL
access TRELLIS_COMB                              68,939           66,513  pass
transit core_clk                                  63.44            65.73  pass
transit sram_clk                                 129.68       146.65 met  pass
transit tx_sclk                              143.33 met       167.20 met  pass
transit rx_sclk[0]                           169.03 met       173.07 met  pass
transit rx_sclk[1]                           152.09 met       178.60 met  pass
transit rx_sclk[2]                               134.34       171.61 met  pass
transit rx_sclk[3]                           150.31 met       179.73 met  pass
transit seeds routed                             4 of 4           4 of 4  pass
transit uplink clocks met on one seed            3 of 4           4 of 4  pass
transit TRELLIS_COMB                             56,472           54,636  pass
both uplink clocks met                         14 of 32         28 of 32  pass
comparison with release 1.0: FAILED, 2 of 21 figures worse
```

The two worse figures are both uplink port 3 of the access image.

## 3 Not Checked

The limiting paths of this run were not read, beyond the figures above.
The netlist smoke case passes on both synthesized netlists of this run (16
frames access, 10 transit).
Hold rests on the assumed skew, and the I/O cells carry nextpnr's fixed
timing figures.
