# Full-Chip Run at d069c2c

Written by hand. `make release` was run once on commit d069c2c from a fresh
clone with an empty build folder, with testbench and coverage runs beside it
for part of the time. It synthesized both images with the full ABC9 script
(now without `&mfs`), placed and routed both on seeds 1 to 4 with eight
nextpnr processes at once, packed the seed-1 bitstreams and ran
`flow/release_check.py`. The tree holds the window, engine, framer, uplink
receive and termination mends. The four access runs were stopped by hand
after 62 minutes, because the router's overuse had been rising for 20 to
60 iterations on each.

## 1 Results

Fmax in MHz against `core_clk` 100, `sram_clk` 133.33 and the port SCLKs
140.02. Hold is the check at an assumed global clock skew of 300 ps.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | rx_sclk, ports 0 to 3 | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|---|
| transit 1 | `2026-12-24-0808-transit-s1.md` | routed, 875 s | 55.08 | 119.50 | 149.03 | 126.01, 115.97, 136.11, 112.64 | fail | pass |
| transit 2 | `2026-12-24-0808-transit-s2.md` | routed, 881 s | 56.15 | 120.08 | 122.88 | 85.80, 129.62, 123.40, 114.90 | pass | pass |
| transit 3 | `2026-12-24-0811-transit-s3.md` | routed, 1,021 s | 61.50 | 122.25 | 145.10 | 171.03, 160.95, 111.73, 119.19 | fail | pass |
| transit 4 | `2026-12-24-0811-transit-s4.md` | routed, 1,051 s | 57.95 | 106.54 | 152.07 | 155.06, 169.55, 146.11, 123.38 | pass | pass |
| access 1 | none | stopped at router iteration 43 | | | | | | |
| access 2 | none | stopped at router iteration 83 | | | | | | |
| access 3 | none | stopped at router iteration 73 | | | | | | |
| access 4 | none | stopped at router iteration 83 | | | | | | |

The release check reports the release rule not met for both images. The
transit image routed on every seed, every crossing is within its bound on
all four (crossing 9 at 2.02 to 2.66 ns against 7.14), and hold passes on
seeds 2 and 4. Seeds 1 and 3 fail hold by 72 ps on one uplink buffer data
input each. `tx_sclk` meets on seeds 1, 3 and 4, and 6 of the 16 uplink
clocks meet. The transit image uses 57,461 logic cells (68.7 %) and 151
block RAMs; the access image 70,628 (84.4 %) and 190, against 56,472 and
68,939 at 0c3769b.

## 2 Access Routing

| Seed | Fewest overused wires (iteration) | At the stop (iteration) |
|---|---:|---:|
| 1 | 4,544 (16) | 25,627 (43) |
| 2 | 1,270 (21) | 19,158 (83) |
| 3 | 492 (34) | 27,150 (73) |
| 4 | 941 (23) | 20,810 (83) |

Access routed on all four seeds of 0c3769b at 82.4 % fill. At d069c2c it
holds 1,689 more logic cells, most of them the queue manager's window
registers and the engine's prefetch, and router2 diverges on every seed.
A seed-1 run of the terminated pin file on the netlist of a4a57f5 had
diverged the same way, stopped at its limit at iteration 55, so the pin
file and the fill were not separated by any run.

## 3 Bitstreams and Not Checked

`ecppack` packed transit seed 1 (2,277,743 bytes). Access has no routed
result, so no access bitstream was packed. The netlist smoke case was not
run on these netlists. The hold figures rest on the assumed skew, and the
I/O cells carry nextpnr's fixed timing figures.
