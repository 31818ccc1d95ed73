# Full-Chip Run at 8f271a0

Written by hand. `make release` was run once on commit 8f271a0 from a fresh
clone with an empty build folder. Beside it ran the CI set on another fresh
clone, the netlist smoke case on both synthesized netlists and the last of
the trials of `2026-12-25-1900-access-routing-56e9ef4.md`. Against the run
at 56e9ef4 (`2026-12-25-1505-release-56e9ef4.md`) the RTL is the same, and
both synthesized netlists are identical to that run's. The access image's
EBR table now also locks the 80 block RAMs outside the lookup to the sites
of the seed-4 placement of 56e9ef4. The transit table is unchanged, so the
transit runs repeat those of 56e9ef4 exactly. Access seed 3 diverged and was
stopped by hand at iteration 155.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | `2026-12-25-1954-access-s1.md` | routed, 2,727 s | 59.52 | 117.10 | 129.42 | 164.99, 161.84, 165.32, 125.20 | fail | pass |
| access 2 | `2026-12-25-1947-access-s2.md` | routed, 2,311 s | 63.60 | 111.79 | 121.42 | 164.37, 159.34, 115.51, 138.93 | fail | pass |
| access 3 | `2026-12-25-1950-access-s3.md` | stopped at iteration 155 (fewest 29 overused wires at 96, 1,987 at 155) | | | | | | |
| access 4 | `2026-12-25-1952-access-s4.md` | routed, 2,565 s | 64.78 | 110.73 | 140.10 | 171.23, 162.13, 153.75, 134.17 | fail | pass |
| transit 1 | `2026-12-25-1933-transit-s1.md` | routed, 1,438 s | 58.24 | 152.63 | 165.89 | 149.84, 171.00, 172.68, 169.64 | pass | pass |
| transit 2 | `2026-12-25-1939-transit-s2.md` | routed, 1,822 s | 63.06 | 130.50 | 147.86 | 157.90, 163.61, 149.28, 175.10 | pass | pass |
| transit 3 | `2026-12-25-1937-transit-s3.md` | routed, 1,699 s | 61.28 | 151.93 | 157.51 | 167.48, 128.32, 133.83, 165.92 | pass | pass |
| transit 4 | `2026-12-25-1936-transit-s4.md` | routed, 1,650 s | 64.48 | 142.01 | 157.31 | 168.89, 165.89, 174.40, 171.91 | fail | pass |

The access image packs into 66,448 logic cells (79.4 %) and 190 block RAMs,
the transit image into 54,683 (65.4 %) and 151. Access seed 4 meets
`tx_sclk` and three of its four uplink clocks. Every access seed misses
`sram_clk` and uplink port 3. Hold fails by 72 ps on every routed access
seed, on one to three `core_clk` block RAM data inputs and, on seeds 1
and 4, on the receive buffers of one or two uplinks. It also fails on
transit seed 4, as before. Both seed-1
bitstreams packed (2,368,145 bytes access, 2,277,743 bytes transit).

## 2 Against Release 1.0

`flow/release_compare.py` in the release target:

```
access core_clk                                   52.02            64.78  pass
access sram_clk                              135.70 met           117.10  FAIL
access tx_sclk                                   126.02       140.10 met  pass
access rx_sclk[0]                            156.94 met       171.23 met  pass
access rx_sclk[1]                            164.47 met       162.13 met  pass
access rx_sclk[2]                            156.35 met       165.32 met  pass
access rx_sclk[3]                            168.80 met           138.93  FAIL
access seeds routed                              4 of 4           3 of 4  FAIL
access uplink clocks met on one seed             4 of 4           3 of 4  FAIL
access TRELLIS_COMB                              68,939           66,448  pass
transit core_clk                                  63.44            64.48  pass
...
both uplink clocks met                         14 of 32         22 of 28  pass
comparison with release 1.0: FAILED, 4 of 21 figures worse
```

The transit lines are those of the run at 56e9ef4, every one a pass. Ten
figures were worse at 56e9ef4, all of them access figures, because no
access seed routed.

## 3 Limiting Paths

Every failing access `sram_clk` endpoint (3, 15 and 4 on seeds 1, 2 and 4,
worst −1.04 to −1.53 ns) lies on the SRAM command FIFO's read side: its read
pointer into the distributed RAM's read port and on to the read data
register, 2 levels with 7.1 to 8.2 ns of route. The placer puts the RAM near
the queue manager, which writes it, and the pointer near the reader. Uplink
port 3 fails from its data input cells into the lanes' training and symbol
registers (2 to 3 levels, 6.1 to 6.9 ns of route), by −0.06 to −0.85 ns.
Access `tx_sclk` fails on seeds 1 and 2 on reset fan-out, `tx_rst` into a
framer's gearbox reset copy and a port's `tx_clear` into its record FIFO's
read pointer (0 levels, 6.9 to 7.4 ns of route). The access `core_clk`
groups run from the downlink ports and schedulers and the head store into
the engine, the packer and the SRAM command (8 to 11 levels, −5.4 to
−6.8 ns), and on seed 1 also inside the IPv6 mid-node store (3 levels,
−5.82 ns).

## 4 Not Checked

Access seed 3 has a record of its placement only, and no clock figure.
Hold rests on the assumed skew, and the I/O cells carry nextpnr's fixed
timing figures.
