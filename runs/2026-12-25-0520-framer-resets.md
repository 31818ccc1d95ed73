# Framer Resets and Prefetch Words, Full Chip on aea5efd

Written by hand. On the access image at 4933aa2 (seed 1, 108.24 MHz on
`tx_sclk`) 441 `tx_sclk` endpoints failed. The worst ones were reached from
the port reset `tx_port_rst`, a single register that reset the framer, the
prefetch and both FIFO read sides and also fed the read pointer's copy test.
The packet FIFO's read side was placed by its block RAM, far from the
framer:

```
-2.097 ns  1 level  8.215 ns routing  g_port[0].u_tx.tx_port_rst -> g_port[0].u_data_fifo.rd_gap/LSR
           tx_port_rst (23,65) -> rd_side_rst LUT (44,19) 5.66 ns -> rd_gap (89,19) 2.56 ns
-1.400 ns  3 levels 7.458 ns routing  g_port[1].u_tx.word_count -> g_port[1].u_tx.words[0]/DI
```

The second line is the load of the prefetch words, whose 64 inputs chose
between the landed word and the word shifted by a byte under a select and
enable decoded from the word count, the byte queue's space and the head and
tail flags. The same path (into `words[0]` CE) limited transit seed 1 of
4933aa2 at 131.58 MHz.

The fix gives the framer and the prefetch register copies of the port
reset loaded with the same next value, gives each FIFO read side a copy of
its own one clock late (the prefetch's read requests now reset low), loads
the prefetch words only, with registered load flags, and picks the byte to
unpack with a one-hot mark. Section 22 of `ooc-units.md` gives the changes
and the out-of-context figures. Both images were synthesized once and
placed and routed with `make pnr` on a machine with a load of 25 to 35.

| Run | `tx_sclk` | `core_clk` | `sram_clk` | `rx_sclk` ports 0-3 | Result |
|---|---:|---:|---:|---|---|
| Access s1, 4933aa2 | 108.24 | 55.86 | 123.67 | 155.52 / 171.38 / 115.77 / 125.85 | routed |
| Access s1, change | 121.54 placed | 52.95 placed | 111.36 placed | 140.57 / 147.62 / 108.12 / 131.30 placed | stopped, diverging |
| Transit s1, 4933aa2 | 131.58 | 58.84 | 112.06 | 129.63 / 145.52 / 111.10 / 148.57 | routed |
| Transit s1, change | 155.71 met | 61.79 | 107.49 | 126.36 / 138.60 / 155.30 / 130.29 | routed |
| Transit s2, 4933aa2 | 129.80 | 61.43 | 111.73 | 145.03 / 159.01 / 140.00 / 154.68 | routed |
| Transit s2, change | 160.57 met | 53.27 | 112.54 | 122.40 / 148.19 / 130.33 / 135.70 | routed |

Transit meets `tx_sclk` on both seeds run, against the 143.33 MHz of
release 1.0 (seed 2). The worst `tx_sclk` paths are now inside the framer,
from the pair queue level and the framer state through four or five LUT
levels (+0.720 ns on seed 1, +0.914 ns on seed 2). The first paths into
the packet FIFO follow with +1.144 ns (seed 1, inside its read side, from
`rd_ready` into the `rd_bin` enables) and +1.369 ns (seed 2, from the
framer's word take into the read side). The other clocks of the transit
runs are limited in logic that this change leaves alone: the queue manager's
packer into the scheduler and tail (11 levels, seed 2), the SRAM core part
and the uplink receivers.

The access seed 1 run was stopped by hand at router2 iteration 88, because
its overused wires had risen from their lowest 496 (iteration 49) to 1,996.
Its figures in the table are nextpnr's estimates after placement, which
were 91.80 MHz for `tx_sclk` on 4933aa2, where the routed figure was 108.24
MHz. The access image therefore has no routed `tx_sclk` figure for this
change, and the target of 126.02 MHz is not shown. The placed wire length
was 498,579 against 470,610 at 4933aa2. Access seeds 2 to 4 were not run,
for lack of time on the shared machine.

Both transit runs report one or two hold misses of −72 ps in `core_clk`
with the assumed 300 ps global skew, from `u_qm.u_tail.u_ram.read_hit_data`
into the DIB inputs of its own block RAM (77 ps of routing). This logic was
not changed here. The clock-crossing check passed on both runs (crossings
16 to 20a unchanged in count, 35 reset endpoints under crossing 23).

The records are `2026-12-25-0443-transit-s1.md`,
`2026-12-25-0514-transit-s2.md` and `2026-12-25-0508-access-s1.md`. The first
`make pnr` of access seed 1 was ended by a signal from outside the run near
the end of its synthesis. The synthesis and pack finished in their own make
process, and the second command found both stamps current and went straight
to placement.
