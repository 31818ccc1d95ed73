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
(`make ports-ooc`, `make ooc-lookup`, `make ooc-qm`, `make sram-ooc`,
`make ingress-ooc`, `make ooc UNIT=host`) hold the exact commands. The I/O
cells of the link units cannot be placed without package pins, so those runs
replace IDDRX2F and ODDRX2F by stand-ins that keep their SCLK registers; the
I/O cells are timed only in the full-chip runs.

## 1 Results

The latest figure of each unit is given below, post-route, in MHz, seed 1 /
seed 2 (three seeds for the ingress). A unit passes when one seed meets
every clock. The rows of the access lookup, the policers and the SRAM
controller come from commit 60495d7 and, for the SRAM controller, from the
commit after it that made its target build again (section 3).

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
| lookup | access | core_clk | 133.3 | 107.8 / 106.1 | fail |
| lookup | transit | core_clk | 133.3 | 144.4 / 150.1 | pass |
| policer | access | core_clk | 133.3 | 136.3 / 137.5 | pass |
| policer | transit | core_clk | 133.3 | 140.2 / 144.4 | pass |
| qm | access | core_clk | 133.3 | 62.3 / 60.7 | fail |
| qm | transit | core_clk | 133.3 | 61.6 / 63.2 | fail |
| sram_ctrl | both | sram_clk | 177.8 | 183.5 / 185.6 | pass |
| sram_ctrl | both | core_clk | 133.3 | 154.2 / 151.3 | pass |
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
| policer | access | 2,348 | 2,664 | 20 | 2 | 3,500 |
| policer | transit | 2,091 | 2,646 | 11 | 2 | 2,500 |
| qm | access | 15,286 | 10,126 | 35 | 2 | 7,000 |
| qm | transit | 15,380 | 10,018 | 35 | 2 | 9,000 |
| sram_ctrl | both | 901 | 1,235 | 4 | 0 | 2,500 |
| host | both | 753 | 447 | 0 | 0 | 4,000 |

## 2 History

The first versions missed by more. The table below gives the first and the
latest core_clk figure of the units that changed most, with the cause that
the change removed.

| Unit | First | Latest | Cause removed |
|---|---:|---:|---|
| lookup access | did not route | 107.8 | one SECDED decoder over a whole 1,140-bit leaf word; 45-stage key register chain; leaf words read as two rows; IPv4 top syndrome registered; leaf route select split; TBL_DATA streamed to the leaves and window controls registered at each store |
| lookup transit | 96.0 | 146.8 | bank select after unregistered block outputs |
| policer access | 89.0 | 136.3 | state decode and forward choice in one cycle |
| qm access | 33.3 | 62.3 | byte rings per reader; six-cycle same-queue interlock; fetch plan in two register stages; state and link RAM outputs registered before their decoders; S2 split |
| uplink | 118.6 | 147.7 | frame start/discard decode; space test into the pointers |
| sram_ctrl sram_clk | 145.4 | 183.5 | command issue decided a cycle ahead; write data out of block RAM in sram_clk |
| downlink access | 90.5 | 123.4 | eligible-count and deficit update in one cycle; scheduler events decoded per port a cycle ahead |

## 3 Reruns at 60495d7

The access lookup, both policers and the SRAM controller were run again at
commit 60495d7 with no file modified, three processes at most side by side.
The lookup and policer netlists were made with the targets that
`make ooc-lookup` runs, one netlist and one seed at a time instead of its
eight runs at once:

```
make BUILD=build/s5measure build/s5measure/lookup/{lookup_v0,policer_v0,policer_v1}.ebr
make BUILD=build/s5measure build/s5measure/lookup/ooc/<unit>_s<seed>.fmax
```

Seed 1 of the access lookup was not rerun, because its netlist has not
changed since the 107.8 MHz run. The JSON of 60495d7 has the same size as
the one placed then and is identical once the source-line attributes are
removed (one comment line was added to `lookup.sv` in between). Commit
48fd5a5, which followed, changes only `qm_reader.sv` among the design and flow
files, so these figures hold for it too. The figures are compared below with
those that the table held before.

| Unit | Clock | Target | Before | After | Result |
|---|---|---:|---|---|---|
| lookup access | core_clk | 133.3 | 107.8 / not run | 107.8 / 106.1 | fail |
| policer access | core_clk | 133.3 | 143.0 / 135.1 | 136.3 / 137.5 | pass |
| policer transit | core_clk | 133.3 | 140.8 / 142.7 | 140.2 / 144.4 | pass |
| sram_ctrl | sram_clk | 177.8 | 186.1 / 179.7 | 183.5 / 185.6 | pass |
| sram_ctrl | core_clk | 133.3 | 144.5 / 151.2 | 154.2 / 151.3 | pass |

Seed 2 of the access lookup ran for 8 min 25 s and is limited like seed 1,
from the IPv4 node store's word through its decode and the lower-bound
compare of the shared levels into the node register:

```
Info:   clk-to-q  0.46  0.46 Source g_access.u_v4_nodes.raw_TRELLIS_FF_Q_25.Q
Info:                          Sink g_access.v4_n[2]_TRELLIS_FF_Q_1.M
Info: 3.23 ns logic, 6.19 ns routing
ERROR: Max frequency for clock 'core_clk': 106.13 MHz (FAIL at 133.33 MHz)
```

Both policers still meet their target, with about 1 min per run. The
policer's own file is unchanged since the earlier figures, but the SECDED
decoder, the correction cell it now shares and the lookup's RAM and check
cells, which the policer instantiates, have changed. The access unit grew
from 2,220 to 2,348 LUT4. Seed 1 of both variants is now limited by the
configuration word from its raw register through the SECDED decoder (7.34 ns
in access, 5.63 ns of it routing), and access seed 2 by the state RAM's block
output into its raw register (7.27 ns, 5.05 ns of it the block's
clock-to-out).

`make -j2 sram-ooc BUILD=build/s5measure` fails before place and route:

```
rtl/sram/sram_ctrl.sv:160:7: error: unsupported system task '$error'
ERROR: Design elaboration failed; see full log for details
make: *** [mk/sram.mk:40: build/s5measure/sram/ooc/sram_ctrl.json] Error 1
```

Commit ba01434 added a simulation check of the read-data FIFO to
`sram_ctrl.sv`, under `ifndef SYNTHESIS`. The out-of-context netlist is read
with `-U SYNTHESIS`, so that plain registers stand in for the I/O cells, and
read_slang then elaborates the check and rejects `$error`. The netlist of
`make ooc-qm` is read the same way and stops with the same error
(`mk/qm.mk:88`). The check now also needs NO_SIM_CHECKS undefined, which
both out-of-context rules define, and `make -j2 sram-ooc` then builds and
gives the figures of the table above: 183.45 / 185.56 MHz for `sram_clk` and
154.23 / 151.26 MHz for `core_clk` on seeds 1 / 2, with 858 LUT4 and 1,204 FF,
the same as the run by hand below.

To learn whether the pad reset synchronizers of commit b428cd9 cost timing,
the unit was also run by hand on a copy of `sram_ctrl.sv` without those six
lines, with the Yosys and nextpnr commands of the target, seeds 1 and 2 one
after the other (under 1 min each). The netlist has 858 LUT4 and 1,204 FF. Both seeds meet
both clocks. The worst `sram_clk` paths are 5.45 ns inside the shared FIFO
cell, from the write-data FIFO's read Gray pointer to its binary pointer's
clock enable (seed 1), and 5.39 ns from the read pipeline into the read-data
FIFO's write pointer (seed 2), about three quarters of each routing. The
worst `core_clk` paths still run from the store's block RAM output to its
transfer register (6.48 and 6.61 ns). The resource row of the SRAM controller
comes from `make sram-synth BUILD=build/s5measure`, which defines SYNTHESIS
and builds.

## 4 Open

The limiting paths still open are the queue manager's counter RAM output
through its SECDED decoder (7.5 to 7.75 ns of logic) and its control paths
into the RAM arbiters, the access lookup's IPv4 node-store decode into the
shared compare of levels 8 to 10 on both seeds (the transit lookup was last
placed before its DEFAULT registers, which changed no path of it), the
downlink's count-RAM read through the flush flag and the framer's load
enable to its word register, and the uplink deframer decode into the CRC
clock enables. Hold was not analysed out of context. The
units' own datasheets give the commands and every seed.
