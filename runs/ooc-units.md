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
every clock. The lookup and policer rows come from commit aeb39b8 with the
lookup rework of section 6. The SRAM controller rows come from aeb39b8 with
the controller split into its core part and pad slices (commit 3b104a0).
The queue manager rows come from aeb39b8 with the dequeue engine (commit
be7a7a0). The uplink and downlink rows come from aeb39b8 with the port
rework of section 5. The commands are those of section 1 of this record
(`make ooc-qm`, `make sram-ooc`).

| Unit | Variant | Clock | Target | Fmax | Result |
|---|---|---|---:|---|---|
| uplink (4 ports) | both | core_clk | 133.3 | 139.1 / 141.2 | pass |
| uplink (4 ports) | both | rx_sclk, worst port | 186.7 | 159.3 / 146.3 | fail |
| downlink (4 ports) | access | core_clk | 133.3 | 130.6 / 120.6 | fail |
| downlink (4 ports) | access | tx_sclk | 186.7 | 151.3 / 157.0 | fail |
| downlink (4 ports) | transit | core_clk | 133.3 | 128.7 / 121.8 | fail |
| downlink (4 ports) | transit | tx_sclk | 186.7 | 129.3 / 145.1 | fail |
| ingress | access | core_clk | 133.3 | 135.3 / 130.8 / 134.4 | pass |
| ingress | transit | core_clk | 133.3 | 132.5 / 135.2 / 137.8 | pass |
| lookup | access | core_clk | 133.3 | 117.8 / 117.3 | fail |
| lookup | transit | core_clk | 133.3 | 149.9 / 148.9 | pass |
| policer | access | core_clk | 133.3 | 141.8 / 141.6 | pass |
| policer | transit | core_clk | 133.3 | 149.3 / 144.3 | pass |
| qm | access | core_clk | 133.3 | 58.3 / 62.5 | fail |
| qm | transit | core_clk | 133.3 | 63.5 / 62.9 | fail |
| sram_ctrl | both | sram_clk | 177.8 | 199.7 / 190.7 | pass |
| sram_ctrl | both | core_clk | 133.3 | 156.0 / 152.9 | pass |
| host | both | core_clk | 133.3 | 152.7 | pass |

The resources of the same netlists (`synth_ecp5 -nowidelut`) are given below.

| Unit | Variant | LUT4 | FF | EBR | MULT18 | Estimate (LUT4) |
|---|---|---:|---:|---:|---:|---:|
| uplink (4 ports) | both | 5,295 | 5,878 | 8 | 0 | 6,000 |
| downlink (4 ports) | access | 9,585 | 7,368 | 8 | 0 | 10,000 |
| downlink (4 ports) | transit | 11,430 | 7,587 | 8 | 0 | 12,000 |
| ingress | access | 3,178 | 4,589 | 5 | 0 | 5,000 |
| lookup | access | 10,996 | 11,382 | 110 | 0 | 12,000 |
| lookup | transit | 1,369 | 1,585 | 80 | 0 | 8,000 |
| policer | access | 2,373 | 2,664 | 20 | 2 | 3,500 |
| policer | transit | 2,202 | 2,646 | 11 | 2 | 2,500 |
| qm | access | 14,342 | 10,335 | 35 | 2 | 7,000 |
| qm | transit | 14,499 | 10,234 | 35 | 2 | 9,000 |
| sram_ctrl | both | 901 | 1,235 | 4 | 0 | 2,500 (before the split, not measured since) |
| host | both | 753 | 447 | 0 | 0 | 4,000 |

## 2 History

The first versions missed by more. The table below gives the first and the
latest core_clk figure of the units that changed most, with the cause that
the change removed.

| Unit | First | Latest | Cause removed |
|---|---:|---:|---|
| lookup access | did not route | 117.8 | one SECDED decoder over a whole 1,140-bit leaf word; 45-stage key register chain; leaf words read as two rows; IPv4 top syndrome registered; leaf route select split; TBL_DATA streamed to the leaves and window controls registered at each store; node and LUT RAM levels decoded in one cycle (section 6) |
| lookup transit | 96.0 | 149.9 | bank select after unregistered block outputs |
| policer access | 89.0 | 136.3 | state decode and forward choice in one cycle |
| qm access | 33.3 | 62.3 | byte rings per reader; six-cycle same-queue interlock; fetch plan in two register stages; state and link RAM outputs registered before their decoders; S2 split |
| uplink | 118.6 | 141.2 | frame start/discard decode; space test into the pointers |
| sram_ctrl sram_clk | 145.4 | 183.5 | command issue decided a cycle ahead; write data out of block RAM in sram_clk |
| downlink access | 90.5 | 130.6 | eligible-count and deficit update in one cycle; scheduler events decoded per port a cycle ahead; count and deficit bypass after the read register; packet FIFO level and writes registered |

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
into the RAM arbiters, the access lookup's IPv4 top store syndrome behind
its unregistered LUT RAM read on both seeds (section 6), the
downlink's count-RAM read index through the flushed flags, its port state
into ``tx_port_rst`` and its FIFO read state into the framer's read enable,
and the uplink frame writer's next pointer and full flag. Hold was not
analysed out of context. The
units' own datasheets give the commands and every seed.

## 5 Port rework at aeb39b8

The uplink and downlink were reworked on top of commit aeb39b8 and placed
again, seeds 1 and 2 side by side, each unit's netlist made first:

```
make BUILD=build/ports build/ports/ports/<unit>_ooc.json
make BUILD=build/ports build/ports/ports/<unit>_ooc_s1.log SEED=1 &
make BUILD=build/ports build/ports/ports/<unit>_ooc_s2.log SEED=2
```

The uplink was placed after its last change and the downlink after its own,
each in a fresh build folder, and the resource rows come from the
`make ports-synth` netlists of that state. `make ports-ooc` stops at the
first unit that misses, because nextpnr exits with an error then. The
figures of aeb39b8 itself were reproduced first with the same commands and
matched the old rows to the digit.

On aeb39b8 the uplink SCLK was limited by the deframer decode (pairing
state and symbol class into the clock enables of the frame registers) and
by the fill tests against the reader pointer, whose Gray decode was a chain
of nine XOR levels. The deframer now has a decode stage that registers one
operation per symbol ahead of the frame writer. The fill tests are equality
compares against registered reader positions, the pairing decision is
registered and carried out a clock later, the lane search tracks its trial
phase relative to the bit count, and the CRC cells are written as parity
trees. The Gray decodes of the uplink and of the shared FIFO are per-bit
reductions.

The downlink `tx_sclk` was limited by the framer's word load enable, which
fanned out to the 64-bit word register. The framer now takes bytes from a
four-byte queue that an unpacker fills from the word ring. With that path
gone, the packet FIFO's block RAM became the limit:

```
Info:   clk-to-q  5.05  5.05 Source g_port[0].u_data_fifo.storage.0.1.DOB11
Info: 5.25 ns logic, 1.84 ns routing
ERROR: Max frequency for clock  'tx_sclk': 140.88 MHz (FAIL at 186.71 MHz)
```

Synthesis does not use the cell's output register. A one-cell test of a
`DP16KD` read into a register gave 5.05 ns clock-to-out without it and
0.84 ns with `REGMODE_B = "OUTREG"`, so the shared FIFO can now place its
own cells with the output register (parameter `BLOCK_OUTREG`, used only by
the downlink packet FIFO). The empty test and the usable test of the read
side are registered (`EMPTY_STAGE`), and the write level is taken against a
registered far pointer (`LEVEL_STAGE`). The SRAM controller's three FIFOs
keep the defaults and behave as before. On `core_clk` the count and deficit
updates now register the RAM word, the flushed or zeroed flag and the
write-stage match before choosing among them, the rewrite's FIFO writes and
the bytes in flight per beam are registered, and the header lanes of a word
are decided a word ahead.

The figures before and after are compared below (MHz, seed 1 / seed 2).

| Unit | Clock | Target | aeb39b8 | Rework |
|---|---|---:|---|---|
| uplink | rx_sclk, worst port | 186.7 | 134.1 / 145.1 | 159.3 / 146.3 |
| uplink | core_clk | 133.3 | 142.5 / 147.7 | 139.1 / 141.2 |
| downlink access | tx_sclk | 186.7 | 128.6 / 116.9 | 151.3 / 157.0 |
| downlink access | core_clk | 133.3 | 123.4 / 114.7 | 130.6 / 120.6 |
| downlink transit | tx_sclk | 186.7 | 129.5 / 99.7 | 129.3 / 145.1 |
| downlink transit | core_clk | 133.3 | 107.5 / 113.0 | 128.7 / 121.8 |

No port SCLK target is met, and only the uplink's `core_clk` is. The worst
paths now have five to nine logic levels with two thirds of their delay in
routing, and they are spread over several structures (the uplink writer's
next pointer, the pairing decision, the downlink port state, the FIFO read
enable, the credit receiver's match, the count RAM's flushed flags). The
figures move by up to 10 % between netlists that differ by a few registers
away from these paths: the uplink SCLK reached 163.9 / 161.3 MHz on a
netlist without the two registered reader Gray pointers.

Taking the decided queue's flushed flag and quantum every clock instead of
with the decision, which removes the decision from their enables, gave
124.5 / 117.5 MHz (access) and 121.3 / 120.2 MHz (transit) on `core_clk` and
was not kept.

Several intermediate downlink runs read the new block RAM cell as an empty
module, which synthesis then removed, so their netlists had no packet
storage. They were discarded, and the port makefile now reads the cell as
a black box (`--empty-blackboxes`), as the full-chip flow does. Hold was not
analysed. The I/O cells were replaced by their stand-ins as before.

## 6 Lookup rework at aeb39b8

The lookup and policer rows of section 1 come from commit aeb39b8 with the
lookup rework described in the Lookup unit document, section 10. It gives the
access walk four-cycle IPv4 node and IPv6 LUT RAM levels and a fabric register
behind every leaf row, so LK_LATENCY rises from 48 to 57, and it folds the
host access and scrub sequencer of the table stores and leaves into one cell
and the request launch of the lookup and the policer into another. The
netlists were made and placed with the targets that `make ooc-lookup` runs,
one netlist at a time and two seeds side by side:

```
make BUILD=build/lookup build/lookup/lookup/{lookup_v0,lookup_v1,policer_v0,policer_v1}.ebr
make -j2 BUILD=build/lookup build/lookup/lookup/ooc/<unit>_s1.fmax build/lookup/lookup/ooc/<unit>_s2.fmax
```

| Unit | Clock | Target | aeb39b8 | Rework | Result |
|---|---|---:|---|---|---|
| lookup access | core_clk | 133.3 | 107.8 / 106.1 | 117.8 / 117.3 | fail |
| lookup transit | core_clk | 133.3 | 144.4 / 150.1 | 149.9 / 148.9 | pass |
| policer access | core_clk | 133.3 | 136.3 / 137.5 | 141.8 / 141.6 | pass |
| policer transit | core_clk | 133.3 | 140.2 / 144.4 | 149.3 / 144.3 | pass |

Seed 1 of the access lookup at aeb39b8 was run again for this table, and
its seed 2 is the run of section 3. The other aeb39b8 figures are those of
section 3 and of the transit lookup's last placement. The walk's node and
leaf paths and the table window no longer limit the access lookup. Both
seeds end in the syndrome trees of the IPv4 top store's second port, behind
its unregistered LUT RAM read (8.49 and 8.52 ns, three quarters of it
routing):

```
Info: 2.12 ns logic, 6.37 ns routing
ERROR: Max frequency for clock 'core_clk': 117.77 MHz (FAIL at 133.33 MHz)
Info: 2.12 ns logic, 6.40 ns routing
ERROR: Max frequency for clock 'core_clk': 117.34 MHz (FAIL at 133.33 MHz)
```

Intermediate versions reached between 104.1 and 128.5 MHz, and the Lookup
unit document lists each with its limiting path. Hold was not analysed, and
the access image was not placed with the reworked lookup.
