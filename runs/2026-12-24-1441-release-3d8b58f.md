# Full-Chip Run at 3d8b58f

Written by hand. `make release` was run once on commit 3d8b58f from a fresh
clone with an empty build folder, with a CI run and full-rate simulations
beside it for part of the time. It synthesized both images with the full
ABC9 script, placed and routed both on seeds 1 to 4 with eight nextpnr
processes at once, with router2's step on shared-wire cost at 1 (the new
default of `make pnr`), packed the seed-1 bitstreams and ran
`flow/release_check.py`. The tree holds every mend since 0c3769b: the
window, the engine's overlap of records from different queues, the
within-beam early decisions, the framer drain, the uplink receive centring
and the LVDS termination. Access seeds 2 to 4 were stopped by hand after 34
minutes, when their overuse had risen for 9 to 17 iterations after its
minimum.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| access 1 | `2026-12-24-1517-access-s1.md` | routed, 1,560 s, iteration 136 | 56.41 | 134.66 | 111.98 | 152.70, 167.17, 120.66, 135.76 | fail | pass |
| access 2 | none | stopped at iteration 31 | | | | | | |
| access 3 | none | stopped at iteration 46 | | | | | | |
| access 4 | none | stopped at iteration 36 | | | | | | |
| transit 1 | `2026-12-24-1508-transit-s1.md` | routed, 1,048 s | 59.18 | 117.70 | 132.80 | 121.01, 104.95, 103.83, 111.73 | fail | pass |
| transit 2 | `2026-12-24-1506-transit-s2.md` | routed, 947 s | 52.19 | 124.66 | 127.16 | 131.49, 146.28, 137.29, 154.15 | fail | pass |
| transit 3 | `2026-12-24-1508-transit-s3.md` | routed, 1,041 s | 57.94 | 116.88 | 122.04 | 125.71, 158.13, 116.65, 129.35 | fail | pass |
| transit 4 | `2026-12-24-1506-transit-s4.md` | routed, 952 s | 55.73 | 110.44 | 135.30 | 133.89, 162.13, 140.04, 130.19 | fail | pass |

The release check reports the release rule not met for both images. The
access image routed on seed 1, the committed seed, at 85.7 % of the logic
cells (71,704) and 190 block RAMs, and meets `sram_clk` and two uplink
clocks there. The transit image (58,749 cells, 70.2 %, 151 block RAMs)
routed on all four seeds, with 5 of its 16 uplink clocks meeting their
target and `tx_sclk` on none. Every crossing is within its bound on the
five routed results (crossing 9 at 2.12 ns on access seed 1 against 7.14).
Hold fails on every routed result by 72 ps at one or two block RAM data
inputs, each fed from a flip-flop in the neighbouring slice: in `core_clk`
on access seed 1 (the IPv6 leaf's word buffer) and transit seeds 1 and 2
(the queue manager's head store), and in uplink receive buffers on transit
seeds 3 (ports 0 and 3) and 4 (port 2).

## 2 Access Routing

| Seed | Fewest overused wires (iteration) | At the stop (iteration) |
|---|---:|---:|
| 1 | 0 (136), routed | |
| 2 | 4,791 (22) | 6,774 (31) |
| 3 | 2,700 (28) | 7,084 (45) |
| 4 | 4,232 (24) | 6,865 (36) |

At d069c2c, with the default step and 1,076 fewer logic cells, the access
image diverged on all four seeds (`runs/2026-12-24-0745-release-d069c2c.md`),
and the smaller step routed one of four seeds of that netlist
(`runs/2026-12-24-1100-access-routing-d069c2c.md`). The overuse of the
diverging seeds lies around the IPv6 leaf, as there.

## 3 Against d069c2c

The transit seeds of d069c2c gave `core_clk` 55.08 to 61.50 MHz,
`sram_clk` 106.54 to 122.25 MHz and `tx_sclk` 122.88 to 152.07 MHz, meeting
`tx_sclk` on three seeds. Here `tx_sclk` reaches 122.04 to 135.30 MHz and
meets on none. Two transit seeds of the d069c2c netlist routed with the
smaller step gave `tx_sclk` 143.18 and 147.71 MHz, so the loss is not the
step's alone, and no run separated it from the scheduler change, which
also slowed the downlink out of context
(`runs/2026-12-24-1230-class-rate.md`).

## 4 Bitstreams and Not Checked

`ecppack` packed access seed 1 (2,368,145 bytes) and transit seed 1
(2,277,743 bytes). Neither is committed. The netlist smoke case passed on
both synthesized netlists after the run (`runs/netlist-smoke.md`, section
3c). The hold figures rest on the assumed skew, and the
I/O cells carry nextpnr's fixed timing figures. The three access runs that
were stopped have no record of their own.
