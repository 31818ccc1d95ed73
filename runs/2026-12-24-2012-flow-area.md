# Flow Area Recovery at c2a8666

Written by hand. The tree at c2a8666 holds the RTL of 3d8b58f with two flow
changes: the full synthesis profile back on Yosys's own ABC9 script (with
`&mfs`), and `flow/carry_ends.py`, which cuts unread carry-chain outputs
before packing. `make flow-pnr` placed and routed access seeds 2 to 4, the
three that diverged at 3d8b58f, and transit seed 2, side by side with other
runs on the machine.

## 1 Cause

The packed netlist of 3d8b58f holds 1,716 CCU2C cells that nextpnr adds,
3,432 of the 71,704 access logic cells. nextpnr starts every carry chain
whose CIN has a net with a feed-in cell, and ends every chain whose last COUT
has a net with a feed-out cell, even where nothing reads that net. In the
access netlist 848 of the 859 chains start from a constant carry-in, and 626
end on a COUT that nothing reads.

| Step | Access TRELLIS_COMB | Transit TRELLIS_COMB |
|---|---:|---:|
| 3d8b58f | 71,704 | 58,749 |
| ABC9 script with `&mfs` | 71,198 | not packed |
| and unread COUT cut (c2a8666) | 69,946 | 56,995 |
| and the carry map (b8298f8) | 69,218 | 56,428 |

The last row comes from pack-only runs of netlists synthesized with
b8298f8's script, which also starts each chain of a constant carry-in with
a half that generates it (`flow/carry_map.v`).

## 2 Routing

| Seed | Result | Fewest overused wires (iteration) | At the stop |
|---|---|---:|---:|
| access 2 | stopped | 361 (41) | 6,754 (80) |
| access 3 | stopped | 2,821 (23) | 4,901 (39) |
| access 4 | stopped | 2,150 (35) | 5,572 (48) |
| transit 2 | routed, 1,765 s | | |

The three access seeds diverged again at 83.6 % fill, so the 1,758 cells
saved by the flow do not give back the access routing, whose congestion
lies around the IPv6 leaf. The access runs were stopped by hand after about
60 minutes and have no record of their own.

## 3 Transit Seed 2

| Clock | 3d8b58f seed 2 | c2a8666 seed 2 |
|---|---:|---:|
| `core_clk` | 52.19 | 56.22 |
| `sram_clk` | 124.66 | 114.64 |
| `tx_sclk` | 127.16 | 140.17, met |
| uplink clocks met | 2 of 4 | 2 of 4 |

The worst `core_clk` path runs from the engine's `e3_port` through 10 LUT
levels into the head store's write data, with 15.2 ns of its 17.9 ns in
routing. `sram_clk` fails in `u_sram_core` into the read-data FIFO (3
levels, −1.22 ns) and from the slice-B release stage into the DQ output
registers of bits 28 to 35 (no logic, −0.61 ns). The record of the run is
`2026-12-24-2052-transit-s2.md`.
