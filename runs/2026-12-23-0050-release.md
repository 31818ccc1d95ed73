# Release Run at 442f53d

Written by hand. `make release` was run once on commit 442f53d from a fresh
clone with an empty build folder, on one machine with the other work of the
day still running beside it for part of the time. It synthesized both images
side by side, placed and routed both on seeds 1 to 4 with eight nextpnr
processes at once (one thread each, static placer, router2 with its search
box widened by six tiles, regions off), packed the committed seed's
bitstream where one was routed and ran `flow/release_check.py`. The whole
target took 30 minutes. Each run has its own record, named below.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| transit 1 | `2026-12-23-0032-transit-s1.md` | routed, 679 s | 48.52 | 126.04 | 96.39 | 156.69, 146.76, 112.66, 132.63 | fail | pass |
| transit 2 | `2026-12-23-0033-transit-s2.md` | routed, 704 s | 51.60 | 111.12 | 97.19 | 113.64, 125.64, 127.24, 157.63 | pass | pass |
| transit 3 | `2026-12-23-0033-transit-s3.md` | routed, 726 s | 51.58 | 105.41 | 97.69 | 145.03, 142.49, 156.64, 134.12 | fail | pass |
| transit 4 | `2026-12-23-0033-transit-s4.md` | routed, 728 s | 49.74 | 132.26 | 93.48 | 130.86, 103.80, 110.35, 116.35 | fail | pass |
| access 1 | `2026-12-23-0045-access-s1.md` | stopped, diverging | | | | | | |
| access 2 | `2026-12-23-0039-access-s2.md` | routed, 1,079 s | 49.10 | 130.14 | 95.95 | 149.52, 159.06, 114.30, 126.26 | fail | pass |
| access 3 | `2026-12-23-0045-access-s3.md` | stopped, diverging | | | | | | |
| access 4 | `2026-12-23-0045-access-s4.md` | stopped, diverging | | | | | | |

The release check reported the release rule not met for either image:
no seed meets `core_clk`, `sram_clk` or `tx_sclk`. Eight of the twenty
uplink clocks routed meet 140.02 MHz (one of twenty at 3e7745d). Every crossing is found and within its
bound on all five routed seeds. Hold fails on four of five seeds at the
assumed skew, on the same block RAM data inputs as before (−72 ps), and
passes on transit seed 2.

Access seeds 1, 3 and 4 diverged in router2 and their nextpnr processes
were stopped by hand after 1,488 s: their fewest overused wires were 551
(iteration 31), 193 (iteration 36) and 47 (iteration 49), and they stood at
8,398, 6,901 and 5,228 when stopped. The access image uses 80.4 % of the
logic cells (67,222 TRELLIS_COMB, 190 DP16KD) and the transit image 64.8 %
(54,159, 151 DP16KD).

## 2 Bitstreams

The release target packed transit seed 1 (2,277,743 bytes). Access seed 1
has no routed configuration, so access seed 2 was packed by hand with
`ecppack` from its configuration (2,368,145 bytes). Neither bitstream is
committed.

## 3 Compared with 3e7745d

| Figure | Transit best, 3e7745d | Transit best, 442f53d | Access, 3e7745d seed 14 | Access, 442f53d seed 2 |
|---|---:|---:|---:|---:|
| core_clk | 53.10 | 51.60 | 43.45 | 49.10 |
| sram_clk | 131.06 | 132.26 | 130.80 | 130.14 |
| tx_sclk | 99.54 | 97.69 | 93.48 | 95.95 |
| worst rx_sclk | 109.04 | 134.12 | 86.13 | 114.30 |
| uplink clocks at 140.02 MHz, all seeds | 0 of 16 | 6 of 16 | 1 of 4 | 2 of 4 |

`core_clk` is still limited by the queue manager, which reaches only 58 to
64 MHz out of context. The port clocks gained from the uplink rework, and
`tx_sclk` is limited by the framer and the shared FIFO's read side, as out
of context.

## 4 Not Checked

No run used the floorplan regions. The hold figures rest on the assumed
skew, and the I/O cells carry nextpnr's fixed timing figures.
