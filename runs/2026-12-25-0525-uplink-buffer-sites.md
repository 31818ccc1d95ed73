# Uplink Buffer Sites, Full-Chip Runs at aea5efd

Written by hand. In the run at 4933aa2 the `rx_sclk` of uplink ports 2
and 3 failed on access seed 1 (115.77 and 125.85 MHz) with shallow paths
and long routes, while the same uplink netlist meets 186.7 MHz on most
ports out of context (Out-of-Context Unit Timing, section 18). The
paths of that run are given below (`report.json` of the run, tile
coordinates of each cell on the path). The pins of ports 2 and 3 are at
X126, Y17 to Y44.

| Port | Levels | Route ns of data ns | Cells on the path |
|---|---:|---|---|
| 2 | 2 | 7.76 of 8.79 | X106 Y8, X106 Y8, X86 Y15, X114 Y3 (clock enable) |
| 3 | 4 | 6.65 of 8.10 | X81 Y8, X58 Y8, X58 Y8, X43 Y16, X41 Y17, X41 Y16 (clock enable) |

The worst `rx_sclk` path of every port on the four transit seeds of that
run also runs through cells at Y 3 to 21, at the top of the die, wherever
its pins are. The logic depth is
the one that passes out of context, so the cause is where the placer puts
the receive side.

## 1 Cause

A nextpnr pre-route script that only prints cell locations (kept in the
build folder, not in the repository, and named in the `PNR_FLAGS` of each
record below) gave the placement of every port. With the frame buffers
free, the static placer takes them anywhere in the EBR rows. In a trial
that held only the buffers of ports 2 and 3 (access seed 1,
`2026-12-25-0441-access-s1.md`), the buffers of ports 0 and 1 went to
X102 to X114 of row 22, across the die from their pins at X0, and the
median receive cell of those ports lay at X62 to X65, Y4 to Y5. The
placer's estimate for ports 0 and 1 was 108.24 and 105.20 MHz, and the
run was stopped in its fourth routing iteration.

## 2 Change

The blocks of every uplink frame buffer are locked to the sites that
`constraints/ebr_table.txt` gives them for the floorplan (port 0 row 46
X4 to X6, port 1 row 46 X8 to X10, port 2 row 46 X114 to X116, port 3
row 22 X118 to X120), in both images. The access lines follow the leaf
lines, so the leaves keep their sites (`ebr_rows` prints the same runs
as before). The transit image had no table and now has
`constraints/ebr_transit.txt` with the four buffer lines alone. No RTL
and no pin changed. With the change the lanes and the buffer write
registers of ports 1 to 3 sit at their pins (access seed 2, lanes of
port 2 at a median of X123 Y41, its write data at X116 Y45).

## 3 Results

Fmax in MHz against 140.02 for every port and 100, 133.33 and 140.02
for `core_clk`, `sram_clk` and `tx_sclk`. The rows of 4933aa2 are those
of the release run.

| Image, seed | Run | Routed | `rx_sclk` ports 0 to 3 | Met | `core_clk` | `sram_clk` | `tx_sclk` |
|---|---|---|---|---:|---:|---:|---:|
| access 1 | 4933aa2 | yes | 155.52, 171.38, 115.77, 125.85 | 2 | 55.86 | 123.67 | 108.24 |
| access 1 | `2026-12-25-0411-access-s1.md` | no, stopped at iteration 51 | - | - | - | - | - |
| access 2 | `2026-12-25-0520-access-s2.md` | no, stopped at iteration 76 | - | - | - | - | - |
| access 4 | `2026-12-25-0523-access-s4.md` | no, stopped at iteration 65 | - | - | - | - | - |
| transit 1 | 4933aa2 | yes | 129.63, 145.52, 111.10, 148.57 | 2 | 58.84 | 112.06 | 131.58 |
| transit 1 | `2026-12-25-0352-transit-s1.md` | yes | 150.24, 172.50, 170.44, 158.28 | 4 | 58.76 | 129.27 | 110.14 |
| transit 2 | 4933aa2 | yes | 145.03, 159.01, 140.00, 154.68 | 3 | 61.43 | 111.73 | 129.80 |
| transit 2 | `2026-12-25-0428-transit-s2.md` | yes | 154.85, 154.92, 174.64, 167.56 | 4 | 55.80 | 106.62 | 156.72 |
| transit 3 | 4933aa2 | yes | 139.49, 126.31, 163.88, 156.64 | 2 | 50.64 | 94.34 | 154.82 |
| transit 3 | `2026-12-25-0546-transit-s3.md` | yes | 148.79, 150.51, 159.67, 167.56 | 4 | 63.01 | 97.95 | 134.61 |
| transit 4 | 4933aa2 | yes | 102.76, 130.74, 131.79, 146.80 | 1 | 59.05 | 119.40 | 127.65 |
| transit 4 | `2026-12-25-0547-transit-s4.md` | yes | 150.53, 152.44, 142.25, 149.50 | 4 | 57.66 | 99.66 | 157.55 |

Every uplink clock meets on the four transit seeds routed with the
change, 16 of 16 against 8 of 16 at 4933aa2. The worst `rx_sclk` paths
are now the lane search from the data pin (6 levels, +0.49 ns, port 0 of transit seed 1) and, on
port 3 of transit seed 1, the counter reset at 5.50 ns of routing:

```
0.486    6.806      6    4.908  up_data1[0]$tr_io$IOL -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[1].u_lane.hit_train_now_TRELLIS_FF_DI/DI
0.824    6.112      0    5.502  u_core.u_uplink.g_port[3].u_port.u_rx.rx_clear_TRELLIS_FF_Q -> u_core.u_uplink.g_port[3].u_port.u_rx.counts_TRELLIS_FF_Q_40/LSR
```

The other clocks move as placement moves them. Transit `tx_sclk` fell to
110.14 MHz on seed 1 (downlink port 0 reset into its packet FIFO read
pointer, 8.20 ns of routing in 2 levels) and met on seeds 2 and 4. The downlink
FIFOs are not held, and on seed 2 their blocks sat at X40 to X62, Y70 to
Y82. Transit `sram_clk` rose on seeds 1 and 3 (129.27 and 97.95 against
112.06 and 94.34 MHz) and fell on seeds 2 and 4 (106.62 and 99.66 against
111.73 and 119.40 MHz), and `core_clk` stays within 55.80 to 63.01 MHz,
so these clocks move with the placement as before.

## 4 Access Routing

No access seed routed with the change. Seed 1, which routed at 4933aa2,
reached its fewest overused wires (1,280) at iteration 33 and 4,820 at
iteration 51, when it was stopped. Seed 2 reached 337 at iteration 51 and
1,949 at iteration 76, and seed 4 reached 505 at iteration 48 and 1,255
at iteration 65. Each was stopped by hand while its overuse rose. At
4933aa2 seeds 2 to 4 diverged in the same way and seed 1 routed. Whether
the held buffers add to the congestion or only move the placement was not
separated, because the location of the overused wires was not looked at.
Until an access seed routes, the change has no access figure.

## 5 Still Open

The counters and snapshot registers of every port stay beside the
uplink register read multiplexer (`reg_rdata` at a median of X83 to X88,
Y14 on access seeds 2 and 4), at X79 to X91 and Y5 to Y11, about 80 tiles
from the pins of ports 0 and 1. They run in `rx_sclk`, so their reset and
count enables cross the die, and the lanes of port 0 sit between
them and the pins at Y38 to Y41 (Y8 and Y9 on seeds 4 and 2). The placer's estimate for port 1 was
109.69 to 112.31 MHz on all three access placements with the change, and
these were not routed. A per-port read multiplexer or a core_clk
snapshot next to the port would shorten that pull. It was not tried.

## 6 Not Checked

No RTL changed, so the testbench cases, the unit tests and the
out-of-context runs were not repeated (section 24 of the out-of-context
record). `make lint`, `make pins-check` and `make flow-selftest` passed on
this tree. Hold fails by 72 ps at the assumed 300 ps skew on one uplink
buffer data input on transit seeds 1 and 2 (ports 0 and 3) and on one
`core_clk` and one port 2 input on seed 3, the known
block RAM data input miss of the run at 4933aa2. The release comparison was not run, because no
access seed routed.
