# Out-of-Context Unit Timing

Each unit was placed and routed alone with

```
yosys: read_slang … ; synth_ecp5 -nowidelut -top <unit>
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
             --threads 1 --seed <n> --json <unit>.json --pre-pack <clocks>.py
```

with every clock constrained to four thirds of its frequency (core_clk
133.33 MHz, sram_clk 177.78 MHz, port SCLK 186.67 MHz), so that the margin a
full device takes back is kept. Seeds ran side by side. The unit makefiles
(`make ports-ooc`, `make ooc-lookup`, `make ooc-qm`, `make ingress-ooc`,
`make ooc UNIT=host`) hold the exact commands. The I/O cells of the link units
cannot be placed without package pins, so those runs replace IDDRX2F and
ODDRX2F by stand-ins that keep their SCLK registers; the I/O cells are timed
only in the full-chip runs.

## 1 Results

The latest figure of each unit is given below, post-route, in MHz, seed 1 /
seed 2 (three seeds for the ingress). A unit passes when one seed meets
every clock.

| Unit | Variant | Clock | Target | Fmax | Result |
|---|---|---|---:|---|---|
| uplink (4 ports) | both | core_clk | 133.3 | 142.5 / 147.7 | pass |
| uplink (4 ports) | both | rx_sclk, worst port | 186.7 | 134.1 / 145.1 | fail |
| downlink (4 ports) | access | core_clk | 133.3 | 123.4 / 114.7 | fail |
| downlink (4 ports) | access | tx_sclk | 186.7 | 128.6 / 116.9 | fail |
| downlink (4 ports) | transit | core_clk | 133.3 | 107.5 / 113.0 | fail |
| downlink (4 ports) | transit | tx_sclk | 186.7 | 129.5 / 99.7 | fail |
| ingress | access | core_clk | 133.3 | 135.3 / 130.8 / 134.4 | pass |
| ingress | transit | core_clk | 133.3 | 132.5 / 135.2 / 137.8 | pass |
| lookup | access | core_clk | 133.3 | 107.8 / not run | fail |
| lookup | transit | core_clk | 133.3 | 144.4 / 150.1 | pass |
| policer | access | core_clk | 133.3 | 143.0 / 135.1 | pass |
| policer | transit | core_clk | 133.3 | 140.8 / 142.7 | pass |
| qm | access | core_clk | 133.3 | 62.3 / 60.7 | fail |
| qm | transit | core_clk | 133.3 | 61.6 / 63.2 | fail |
| sram_ctrl | both | sram_clk | 177.8 | 186.1 / 179.7 | pass |
| sram_ctrl | both | core_clk | 133.3 | 144.5 / 151.2 | pass |
| host | both | core_clk | 133.3 | 152.7 | pass |

The resources of the same netlists (`synth_ecp5 -nowidelut`) are given below.

| Unit | Variant | LUT4 | FF | EBR | MULT18 | Estimate (LUT4) |
|---|---|---:|---:|---:|---:|---:|
| uplink (4 ports) | both | 5,415 | 5,510 | 8 | 0 | 6,000 |
| downlink (4 ports) | access | 9,563 | not read | 8 | 0 | 10,000 |
| downlink (4 ports) | transit | 11,351 | not read | 8 | 0 | 12,000 |
| ingress | access | 3,178 | 4,589 | 5 | 0 | 5,000 |
| lookup | access | 10,734 | 9,027 | 110 | 0 | 12,000 |
| lookup | transit | 1,367 | 1,544 | 80 | 0 | 8,000 |
| policer | access | 2,220 | not read | 20 | 2 | 3,500 |
| policer | transit | 2,173 | not read | 11 | 2 | 2,500 |
| qm | access | 15,286 | 10,126 | 35 | 2 | 7,000 |
| qm | transit | 15,380 | 10,018 | 35 | 2 | 9,000 |
| sram_ctrl | both | 859 | 1,235 | 4 | 0 | 2,500 |
| host | both | 753 | 447 | 0 | 0 | 4,000 |

## 2 History

The first versions missed by more. The table below gives the first and the
latest core_clk figure of the units that changed most, with the cause that
the change removed.

| Unit | First | Latest | Cause removed |
|---|---:|---:|---|
| lookup access | did not route | 107.8 | one SECDED decoder over a whole 1,140-bit leaf word; 45-stage key register chain; leaf words read as two rows; IPv4 top syndrome registered; leaf route select split; TBL_DATA streamed to the leaves and window controls registered at each store |
| lookup transit | 96.0 | 146.8 | bank select after unregistered block outputs |
| policer access | 89.0 | 143.0 | state decode and forward choice in one cycle |
| qm access | 33.3 | 62.3 | byte rings per reader; six-cycle same-queue interlock; fetch plan in two register stages; state and link RAM outputs registered before their decoders; S2 split |
| uplink | 118.6 | 147.7 | frame start/discard decode; space test into the pointers |
| sram_ctrl sram_clk | 145.4 | 186.1 | command issue decided a cycle ahead; write data out of block RAM in sram_clk |
| downlink access | 90.5 | 123.4 | eligible-count and deficit update in one cycle; scheduler events decoded per port a cycle ahead |

## 3 Open

The limiting paths still open are the queue manager's counter RAM output
through its SECDED decoder (7.5 to 7.75 ns of logic) and its control paths
into the RAM arbiters, the access lookup's IPv4 node-store decode into the
shared compare of levels 8 to 10 (seed 2 was not run after that change, and
the transit lookup was last placed before its DEFAULT registers, which
changed no path of it), the downlink's count-RAM read
through the flush flag and the framer's load enable to its word register,
and the uplink deframer decode into the CRC clock enables. The SRAM
controller's worst sram_clk path is now the level and flag compare inside
the shared FIFO cell. The figures of the SRAM controller were taken before
its pads got their own reset synchronizers, and those of the policers
before the lookup's shared SECDED check cell changed; neither was rerun.
Hold was not analysed out of context. The units' own datasheets give the
commands and every seed.
