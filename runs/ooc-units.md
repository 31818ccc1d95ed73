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
| downlink (4 ports) | access | core_clk | 133.3 | 118.1 / 113.4 | fail |
| downlink (4 ports) | access | tx_sclk | 186.7 | 104.7 / 117.7 | fail |
| downlink (4 ports) | transit | core_clk | 133.3 | 113.2 / 121.1 | fail |
| downlink (4 ports) | transit | tx_sclk | 186.7 | 125.2 / 110.0 | fail |
| ingress | access | core_clk | 133.3 | 135.3 / 130.8 / 134.4 | pass |
| ingress | transit | core_clk | 133.3 | 132.5 / 135.2 / 137.8 | pass |
| lookup | access | core_clk | 133.3 | 81.0 / not routed in 30 min | fail |
| lookup | transit | core_clk | 133.3 | 144.3 / 146.8 | pass |
| policer | access | core_clk | 133.3 | 143.0 / 135.1 | pass |
| policer | transit | core_clk | 133.3 | 140.8 / 142.7 | pass |
| qm | access | core_clk | 133.3 | 52.8 / 51.3 | fail |
| qm | transit | core_clk | 133.3 | 51.3 / 52.5 | fail |
| sram_ctrl | both | sram_clk | 177.8 | 159.3 / 164.2 | fail |
| sram_ctrl | both | core_clk | 133.3 | 155.5 / 157.9 | pass |
| host | both | core_clk | 133.3 | 152.7 | pass |

The resources of the same netlists (`synth_ecp5 -nowidelut`) are given below.

| Unit | Variant | LUT4 | FF | EBR | MULT18 | Estimate (LUT4) |
|---|---|---:|---:|---:|---:|---:|
| uplink (4 ports) | both | 5,415 | 5,510 | 8 | 0 | 6,000 |
| downlink (4 ports) | access | 9,282 | 6,273 | 8 | 0 | 10,000 |
| downlink (4 ports) | transit | 10,992 | 6,451 | 8 | 0 | 12,000 |
| ingress | access | 3,178 | 4,589 | 5 | 0 | 5,000 |
| lookup | access | 17,319 | 9,951 | 105 | 0 | 12,000 |
| lookup | transit | 1,393 | 1,394 | 80 | 0 | 8,000 |
| policer | access | 2,194 | 2,664 | 20 | 2 | 3,500 |
| policer | transit | 2,121 | 2,646 | 11 | 2 | 2,500 |
| qm | access | 18,758 | 10,424 | 35 | 2 | 7,000 |
| qm | transit | 19,055 | 10,315 | 35 | 2 | 9,000 |
| sram_ctrl | both | 665 | 776 | 4 | 0 | 2,500 |
| host | both | 753 | 447 | 0 | 0 | 4,000 |

## 2 History

The first versions missed by more. The table below gives the first and the
latest core_clk figure of the units that changed most, with the cause that
the change removed.

| Unit | First | Latest | Cause removed |
|---|---:|---:|---|
| lookup access | did not route | 83.4 (81.0 after the last change) | one SECDED decoder over a whole 1,140-bit leaf word; 45-stage key register chain |
| lookup transit | 96.0 | 146.8 | bank select after unregistered block outputs |
| policer access | 89.0 | 143.0 | state decode and forward choice in one cycle |
| qm access | 33.3 | 52.8 | byte rings per reader; six-cycle same-queue interlock |
| uplink | 118.6 | 147.7 | frame start/discard decode; space test into the pointers |
| downlink access | 90.5 | 118.1 | eligible-count and deficit update in one cycle |

## 3 Open

The limiting paths still open are the queue manager's reader fetch plan and
its state-RAM decode into the first state stage (the WRED product and counter
adds are registered now), the access lookup's IPv4 leaf decode in the cycle
after the block output, the downlink's slot choice with its RAM read and the
framer's word take, the uplink deframer decode into the CRC clock enables, and
the SRAM controller's command-queue head together with the block RAM
clock-to-out of the shared FIFO, which caps sram_clk near 164 MHz. Hold was
not analysed out of context.
