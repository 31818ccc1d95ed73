# Access Port Buffers at Their Pins, Full-Chip Trial on the Netlist of 0a45e44

Written by hand. In the run at 0a45e44 the access `tx_sclk` failed on paths
from the downlink port into its framer and record FIFO, and uplink ports 2
and 3 failed with their frame buffers placed freely. A pre-route dump of
that run's placements (seeds 1 and 4, `flow/place_dump.py`) showed where
the port block RAMs and logic lay:

| Item | Seed 1 | Seed 4 |
|---|---|---|
| Downlink data FIFO blocks | rows 70 and 82, X91 to X100 | rows 46 to 82, X82 to X102 |
| Uplink frame buffer blocks | row 22, X24 to X40 | row 22, X19 to X37 |
| Uplink port logic, median | X25 to X86, Y5 to Y9 | X17 to X77, Y5 to Y14 |
| Downlink port logic, median | X32 to X46, Y74 to Y90 | X23 to X41, Y67 to Y89 |

The downlink pins are on the left edge (X0, ports 0 to 3 at Y14 to Y20,
Y71 to Y80, Y83 to Y92 and Y50 to Y56), so every FIFO read side lay 80 to
100 tiles from its framer. The uplink logic of all four ports lay along the
top edge, above SRAM A's pins, whatever the side of its pins.

## 1 Trial

The access netlist of 0a45e44 (`make release` build, with the router2
settings of `make pnr`) was placed and routed outside `make pnr` on seeds 1
to 4, with one thread and the static placer, and two extra tables of block
RAM sites:

- L1: the table of the tree and the two blocks of each downlink data FIFO at
  the left end of the row nearest its pins (port 0 row 22, port 1 row 70,
  port 2 row 82, each X4 to X6; port 3 row 46, X13 to X15).
- L2: L1 and the uplink frame buffers on the sites that the transit image
  uses (`constraints/ebr_transit.txt`).

Eight runs shared the machine with out-of-context runs and test benches
(load average 17 to 33 on 15 cores).

## 2 Results

| Layout, seed | Placer wirelength | Fewest overused wires (iteration) | Outcome |
|---|---:|---|---|
| 0a45e44, seeds 1 to 4 | 457,885 to 471,364 | 0 on seeds 1 to 3 | routed on seeds 1 to 3 |
| L1, seed 1 | 538,354 | none below 34,740 (4) | stopped at iteration 4 |
| L1, seed 2 | 501,819 | none below 64,135 (2) | stopped at iteration 2 |
| L1, seed 3 | 529,298 | none below 19,972 (6) | stopped at iteration 6 |
| L1, seed 4 | 517,535 | - | stopped in placement |
| L2, seed 1 | 507,563 | 1,017 (37) | 1,173 at 45, stopped |
| L2, seed 2 | 461,998 | 580 (48) | 3,266 at 70, stopped |
| L2, seed 3 | 503,260 | 3,306 (26) | 3,607 at 30, stopped |
| L2, seed 4 | 461,474 | 421 (37) | 4,124 at 83, stopped |

Holding the downlink FIFOs at the left edge adds 10 to 17 % to the placer's
wirelength, and L1 was stopped once its wirelength was seen. With the
uplink buffers held as well, the wirelength is back within 8 % of the
run of 0a45e44, but router2's overuse is five to ten times that run's at
every iteration compared (seed 2: 613 against 53 at iteration 47), and all
four seeds diverged. Neither table is taken. Port buffers held at the pins
make the access image harder to route, so the access `tx_sclk` and uplink
misses must be mended in the RTL or in other placement.

## 3 Not Checked

No seed routed, so the trial gives no clock figure. The runs were stopped by
hand and have no records of their own. The location of the overuse was not
mapped.
