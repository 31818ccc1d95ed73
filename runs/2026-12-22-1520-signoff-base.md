# Hold and Clock-Crossing Checks, Both Variants, Commit aeb39b8

This record is not written by `flow/run_record.py`. It holds the first run of
the hold check (`flow/hold_check.py`) and the clock-crossing check
(`flow/cdc_check.py`) on full-chip images.

The two images were placed and routed at commit aeb39b8 with
`make pnr VARIANT=access SEED=14` and `make pnr VARIANT=transit SEED=1`
(static placer, router2, one thread, search box widened by six tiles), with
`--write` added, so that each run kept its routed netlist. Both runs route and
miss every clock, as before: access `core_clk` 52.87 MHz, transit `core_clk`
50.04 MHz. The pnr recipe of that commit wrote no SDF, so
`make signoff ROUTED=<routed netlist>` had nextpnr read each routed netlist
back without packing, placing or routing and write the SDF, and then ran both
checks. Each run's report and synthesis stamp were copied into a build folder
of the checks' own for this. The SDF written this way was compared byte for byte with the one of a
second read-back and was the same. The checks ran from the work tree on top of
aeb39b8, in which they are new files.

## 1 Hold

The hold check takes the earliest arrival at every register input, I/O-cell
registers and block RAM inputs included, from the registers of the same
domain, and subtracts the latest hold requirement and a global clock skew of
300 ps. The skew figure is assumed. nextpnr gives every sink of an ECP5
global clock net zero delay, and the chip database's own pip delays for these
nets differ by 86 ps between the sinks of the routed transit image (50 to
136 ps), which nextpnr then drops. The primary clock skew of the device data
sheet was not available here. The results are given in the following table,
with the slack at zero skew, which is the largest skew each domain tolerates.

| Domain | Access endpoints | Access slack ps | Transit endpoints | Transit slack ps | At zero skew, ps |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 93,184 | -72 | 70,099 | -72 | 228 |
| `sram_clk` | 1,666 | 94 | 1,666 | 94 | 394 |
| `tx_sclk` | 8,824 | 94 | 8,808 | 94 | 394 |
| `rx_sclk[0]` | 2,520 | 94 | 2,520 | 94 | 394 |
| `rx_sclk[1]` | 2,520 | -72 | 2,520 | 94 | 228 (access), 394 (transit) |
| `rx_sclk[2]` | 2,520 | 94 | 2,520 | -72 | 394 (access), 228 (transit) |
| `rx_sclk[3]` | 2,520 | 94 | 2,520 | 94 | 394 |

Each failing domain has exactly one failing endpoint. In every case it is a
block RAM data input driven by a flip-flop in the neighbouring slice over
77 ps of routing, against a hold requirement of 228 ps:

```
worst path in core_clk, slack -72 ps, hold requirement 228 ps:
      529 ps  u_core.u_lookup.g_access.u_v6_leaf.buffer_TRELLIS_FF_Q_132/Q  TRELLIS_FF
      606 ps  u_core.u_lookup.g_access.u_v6_leaf.u_ram.g_narrow.g_block[7].u_block/DIB5  DP16KD
worst path in u_core.u_uplink.g_port[2].u_port.rx_sclk, slack -72 ps, hold requirement 228 ps:
      529 ps  u_core.u_uplink.g_port[2].u_port.u_rx.buf_data_TRELLIS_FF_Q_21/Q  TRELLIS_FF
      606 ps  u_core.u_uplink.g_port[2].u_port.buffer.0.0/DIB3  DP16KD
```

The first path is from the access image, the second from transit. Transit's
`core_clk` endpoint is the ingress data FIFO (`u_ingress.u_data_fifo.storage`),
and access `rx_sclk[1]` is the uplink 1 frame buffer. Both images pass with
any skew up to 228 ps (`--skew 228` passes on both). Flip-flop and
distributed RAM inputs have at least 394 ps at zero skew in both images. Whether the block RAM inputs fail depends
only on the assumed skew, because a single device-wide figure is charged
even on two neighbouring cells. Either the data sheet's skew figure settles
it, or a placement rule can keep a block RAM's data registers one slice away.

The I/O-cell registers carry nextpnr's fixed figures (clock to output 500 ps,
setup 100 ps, hold 0), which are not device data. Their worst slack is
300 ps at the uplink `IDDRX2F` inputs and at least 513 ps elsewhere.

## 2 Clock Crossings

The crossing check reads the crossing table of the specification, section
4.2, and the match rules of `constraints/crossings.tsv`, and measures the
latest and earliest routed delay from the source register (clock to output,
logic and routing) to each first destination register. It fails on a listed
crossing that is not in the routed design, on a delay over the bound, and on
a register input that takes data from another domain outside every listed
crossing. The results are given in the following table, with delays in ns.
The column "logic" counts the destination registers entered through a LUT.

| No. | Direction | Access late | Transit late | Bound | Logic (A / T) | Result |
|---|---|---:|---:|---:|---|---|
| 1 | `rx_sclk[i]` to `core_clk` | 1.621 | 1.631 | 10.0 | 0 / 0 | pass |
| 2 | `rx_sclk[i]` to `core_clk` | - | - | 10.0 | - | NOT FOUND |
| 3 | `rx_sclk[i]` to `core_clk` | array | array | 10.0 | - | pass, 8 block RAMs |
| 4 | `core_clk` to `rx_sclk[i]` | 3.013 | 3.329 | 7.14 | 72 / 70 of 80 | pass |
| 5 | `rx_sclk[i]` to `core_clk` | 2.521 | 1.870 | 10.0 | 0 / 0 | pass |
| 6 | `rx_sclk[i]` to `core_clk` | 1.812 | 1.860 | 10.0 | 0 / 0 | pass |
| 7 | `rx_sclk[i]` to `core_clk` | 1.285 | 1.166 | 10.0 | 0 / 0 | pass |
| 8 | `core_clk` to `rx_sclk[i]` | 1.325 | 1.416 | 7.14 | 0 / 0 | pass |
| 8 | `rx_sclk[i]` to `core_clk` | 1.945 | 2.313 | 10.0 | 0 / 0 | pass |
| 9 | `core_clk` to `rx_sclk[i]` | 8.914 | 8.652 | 7.14 | 0 / 0 | FAIL |
| 10 | `core_clk` to I/O cells | 3.942 | 2.967 | none | 0 / 0 | pass |
| 11 | `core_clk` to `sram_clk` | 1.777 | 1.360 | 7.50 | 0 / 0 | pass |
| 12 | `sram_clk` to `core_clk` | 2.110 | 1.359 | 10.0 | 0 / 0 | pass |
| 13 | `sram_clk` to `core_clk` | 1.310 | 1.280 | 10.0 | 0 / 0 | pass |
| 14 | `core_clk` to `sram_clk` | 1.585 | 1.288 | 7.50 | 0 / 0 | pass |
| 15 | `core_clk` to `sram_clk` | 1.544 | 1.928 | 7.50 | 0 / 0 | pass |
| 15 | `sram_clk` to `core_clk` | 1.755 | 1.277 | 10.0 | 0 / 0 | pass |
| 16 | `core_clk` to `tx_sclk` | 2.568 | 2.008 | 7.14 | 0 / 0 | pass |
| 17 | `tx_sclk` to `core_clk` | 2.038 | 1.760 | 10.0 | 0 / 0 | pass |
| 18 | `core_clk` to `tx_sclk` | 3.129 | 1.691 | 7.14 | 0 / 0 | pass |
| 18 | `tx_sclk` to `core_clk` | 1.821 | 1.877 | 10.0 | 0 / 0 | pass |
| 19 | `tx_sclk` to `core_clk` | 3.562 | 3.310 | 10.0 | 256 / 256 of 260 | pass |
| 20 | `tx_sclk` to `core_clk` | 2.808 | 2.769 | 10.0 | 8 / 8 of 20 | pass |
| 20a | `core_clk` to `tx_sclk` | 7.229 | 6.432 | 7.14 | 3 / 2 of 4 | FAIL in access |
| 21 | Credit pad to `rx_sclk[i]` | - | - | 7.14 | - | NOT FOUND |
| 21 | Credit pad to `tx_sclk` | 1.917 | 2.057 | 7.14 | 0 / 0 | pass |
| 22 | Host pads to `core_clk` | 2.081 | 3.233 | 10.0 | 0 / 0 | pass |
| 23 | `reset_n`, CONTROL to every domain | 6.314 | 7.188 | period | 0 / 0 | FAIL in transit |

Both images fail the check, for these reasons.

- Crossing 2 is not in either netlist. The uplink's frame length registers
  feed only the observation output `obs_visible_len`, which the core leaves
  open, so synthesis removes them. The table lists a crossing that the
  design no longer has.
- Crossing 21 lists a credit input into `rx_sclk[i]`, but an uplink port only
  sends credit (`up_credit` is an output). The direction is absent from the
  design, so the table is wrong there.
- Crossing 9 misses its bound in both images. `clear` reaches the
  `rx_rst` synchronizer of every uplink port across the die (8.9 ns in
  access). The bound is the `rx_sclk` period, 7.14 ns.
- Crossing 20a misses by 89 ps in access. `port_down` is the inverse of
  `port_up_prev` and passes through a LUT on its way from the core to the
  left strip, 7.229 ns against 7.14 ns.
- Crossing 23 misses by 48 ps in transit, from `core_rst` to the
  `u_core_hold` synchronizer of downlink 3, 7.188 ns against 7.14 ns.
- In both images 1,952 register inputs in other domains take `clear`
  directly on their asynchronous reset, outside every listed crossing: 378 in
  each uplink port's `rx_sclk` (pointers, counters, snapshot registers), 328
  in `tx_sclk` (the read sides of the downlink FIFOs) and 112 in `sram_clk`
  (the SRAM side of its three FIFOs). `clear` is released synchronously to
  `core_clk` only, so these registers leave reset at an arbitrary point of
  their own clock.

The "logic" column shows a second weakness. Crossing 4, the reader's freed
pointer and frame count in Gray code, enters `rx_sclk` through a LUT at 70 of
its 80 inputs in transit. The Gray codes are formed in logic from
`frames_shown`, `freed_ptr`, `parked` and `issue_skip`, not taken from a
register, so a glitch can present more than one changed bit to the
synchronizer. The status levels of crossing 20 and the `port_down` of
crossing 20a also pass through logic. Crossing 19 passes through logic too,
but it carries held values read after a toggle, which is safe.

## 3 Change

The figures below compare what was known of these images before this run
with the result of the checks.

| Figure | Before | After |
|---|---|---|
| Hold | nextpnr reports no violation at zero skew | 228 ps worst margin at zero skew, fails at the assumed 300 ps in 2 domains of each image |
| Listed crossings found | not checked | 26 of 28 directions |
| Crossings within their bound | not checked | 24 (access), 24 (transit) of 26 found |
| Crossing inputs outside the list | not checked | 1,952 in each image |

## 4 Not Checked

The assumed skew is one figure for the whole die. I/O-cell timing is
nextpnr's fixed figures, and the SDF has no pad buffer delays, so the
external interfaces are covered by the budgets of the pin and bank plan,
section 5, and not by these checks. Data that crosses through a block RAM or
distributed RAM (the frame buffer, the FIFO storage) has no routed path
between the domains and is protected only by its pointers. Only the
committed seed of transit and seed 14 of access were checked.
