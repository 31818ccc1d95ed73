# Full-Chip Runs After the Closure Changes

This record is written by hand. It collects the full-chip runs of both
images made after the SRAM pad slices, the port clock rework, the lookup
rework, the dequeue engine, the floorplan tables and the crossing fixes
landed. Each run has its own record, written by `flow/run_record.py`, which
is named in the tables. Every run used `make pnr VARIANT=<v> SEED=<n>`
with the defaults of the flow (static placer, router2 with its search box
widened by six tiles, one thread, block RAM rows of `constraints/ebr_access.txt`
for access, floorplan regions off) and the full ABC9 script.

## 1 Runs at 930998c

Commit 930998c holds every change above except the crossing fixes. Both
images were placed on four seeds. The figures are Fmax in MHz against
core_clk 100, sram_clk 133.33 and the port SCLKs 140.02. "Hold" and
"Crossings" give the results of `flow/hold_check.py` (assumed global clock
skew 300 ps) and `flow/cdc_check.py`.

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | worst rx_sclk | Hold | Crossings |
|---|---|---|---:|---:|---:|---:|---|---|
| transit 1 | `2026-12-22-1841-transit-s1.md` | routed | 50.10 | 131.67 | 86.90 | 97.87 | fail | fail |
| transit 2 | `2026-12-22-1843-transit-s2.md` | routed | 51.48 | 132.93 | 93.41 | 109.29 | fail | fail |
| transit 3 | `2026-12-22-1842-transit-s3.md` | routed | 50.77 | 117.37 | 93.05 | 105.43 | pass | fail |
| transit 4 | `2026-12-22-1841-transit-s4.md` | routed | 51.70 | 125.25 | 100.20 | 112.49 | fail | fail |
| access 1 | `2026-12-22-1857-access-s1.md` | routed | 37.97 | 120.77 | 90.94 | 101.86 | fail | fail |
| access 14 | `2026-12-22-1910-access-s14.md` | routed | 47.86 | 112.28 | 88.44 | 109.81 | fail | fail |
| access 2 | `2026-12-22-1916-access-s2.md` | stopped | | | | | | |
| access 3 | `2026-12-22-1916-access-s3.md` | stopped | | | | | | |

Access seeds 2 and 3 were stopped by hand while router2 diverged: seed 2
reached its fewest overused wires (1,947) at iteration 20 and had 8,765 at
iteration 38, seed 3 reached 58 at iteration 70 and had 3,688 at iteration
166. The access image now takes 79.5 % of the logic cells (66,463
TRELLIS_COMB, was 67,648 at 48fd5a5) and the transit image 65.2 %
(54,509, was 56,538).

## 2 Causes

`core_clk` is limited by the queue manager on both images. On transit
seeds 1 and 2 the worst path runs from the dequeue engine's E3 port
register through the pending-first choice and the fetch plan into
`page_end_a`, 19.4 to 20.0 ns with 16.1 to 16.8 ns of routing. On access
seed 14 it runs from the read-tag queue's pointer into port 1's unpacking
block (20.9 ns, 17.3 ns routing), and on access seed 1 from downlink 3's
`port_down_held` across the die into the engine (26.3 ns, 23.2 ns
routing). The unit is 58 to 64 MHz out of context, so no placement brings
it to 100 MHz, and the distances are those of a netlist without regions.

`sram_clk` rose from 84.98 MHz (transit seed 1 at aeb39b8) to 117 to
133 MHz with the pad slices. What remains is inside the core part
(`rdf_far_down` into the read-data FIFO's Gray pointer, the command FIFO's
read fetch), 6.6 to 7.0 ns of routing on an 8.3 to 8.9 ns path, because
the core part is not held in its region.

`tx_sclk` is limited by the framer's `word_pending` loop in a downlink port
(11.0 to 11.3 ns, 8.0 to 8.4 ns routing), and the port SCLKs by the logic
listed in the out-of-context record, spread without the left strip.

The hold check fails on the same kind of endpoint on every seed where it
fails: a block RAM data input fed from a flip-flop in the next slice, at
−72 ps against the assumed 300 ps skew and 228 ps at zero skew.

The crossing check failed on every seed at 930998c for the reasons that
the next commit removed (section 3).

## 3 Runs at 3e7745d

Commit 3e7745d makes every far side of a crossing leave `clear` on its own
clock and gives the port hold and the downlink core hold kept copies near
their ports.

Transit seed 1 was run from the work tree that this commit holds, before it
was committed, so its record names 930998c with the changed files listed.
Access seed 1 did not converge on this netlist and was stopped (fewest overused wires 1,876 at iteration 21, 6,595 at iteration 38).

| Image, seed | Record | Result | core_clk | sram_clk | tx_sclk | worst rx_sclk | Hold | Crossings |
|---|---|---|---:|---:|---:|---:|---|---|
| transit 1 | `2026-12-22-1902-transit-s1.md` | routed | 51.40 | 125.79 | 99.54 | 109.04 | fail | pass |
| transit 2 | `2026-12-22-1934-transit-s2.md` | routed | 50.33 | 116.31 | 89.06 | 98.21 | fail | pass |
| transit 3 | `2026-12-22-1935-transit-s3.md` | routed | 53.10 | 128.14 | 97.19 | 97.30 | pass | pass |
| transit 4 | `2026-12-22-1936-transit-s4.md` | routed | 52.87 | 131.06 | 98.27 | 99.31 | pass | fail |
| access 14 | `2026-12-22-1943-access-s14.md` | routed | 43.45 | 130.80 | 93.48 | 86.13 | fail | pass |
| access 1 | `2026-12-22-1951-access-s1.md` | stopped | | | | | | |

Every register that takes data from another domain now does so through a
listed crossing on every routed seed. Transit seed 4 misses crossing 23 by
one endpoint, `clear` into the `tx_sclk` reset synchronizer of
`router_top` at 7.70 ns against 7.14 ns, which has no kept copy near the
left strip. On access seed 14 uplink 1 meets its `rx_sclk` target
(140.02 MHz), the first port clock to do so on the full chip; the other
ports reach 86.13 to 111.05 MHz. The hold check fails where it failed
before, on block RAM data inputs beside their source slice (−72 ps), and
on transit seed 2 also on four distributed RAM write addresses of a
downlink scheduler (−5 ps).

## 4 Before and After

The transit seed 1 figures below compare aeb39b8 (runs/2026-12-22-1449-transit-s1.md)
with the runs above.

| Figure | aeb39b8 | 930998c | 3e7745d |
|---|---:|---:|---:|
| core_clk | 50.04 | 50.10 | 51.40 |
| sram_clk | 84.98 | 131.67 | 125.79 |
| tx_sclk | 83.58 | 86.90 | 99.54 |
| worst rx_sclk | 89.70 | 97.87 | 109.04 |
| TRELLIS_COMB | 56,538 | 54,509 | 55,022 |
| Registers outside a listed crossing | 2,012 | 2,012 | 0 |

## 5 Not Checked

No run used the floorplan regions, which did not get through placement
(`2026-12-22-1615-floorplan.md`). No bitstream was packed from these runs.
The I/O cells carry nextpnr's fixed timing figures, and the assumed skew of
the hold check is one figure for the whole die.
