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
every clock. The lookup and policer rows come from commit aad0c54 with the
lookup rework of section 9, except the access lookup's timing and both
lookup resource rows, which come from the leaf buffer rework of section 17
(the transit lookup was not placed again after it). The SRAM controller
rows come from 620bcd4 with the pin-group resets, write buffer lanes and
settle flag of section 27. The queue manager rows come from 620bcd4 with
the one-hot E3 port of section 30, which was placed without the size
changes of section 29. The downlink rows come from 620bcd4 with the framer
change of section 28, and the uplink rows from 620bcd4 with the counter
change of section 26. Sections 26 to 30 each placed one change alone on
620bcd4, so no row holds the merged source of 56e9ef4. The ingress rows
come from commit 37bc8da with the ingress rework of section 14. The
commands are those of section 1 of this record (`make ooc-qm`, `make
sram-ooc`).

| Unit | Variant | Clock | Target | Fmax | Result |
|---|---|---|---:|---|---|
| uplink (4 ports) | both | core_clk | 133.3 | 140.0 / 146.9 | pass |
| uplink (4 ports) | both | rx_sclk, worst port | 186.7 | 192.9 / 185.7 | pass on seed 1 |
| downlink (4 ports) | access | core_clk | 133.3 | 152.6 / 149.2 | pass |
| downlink (4 ports) | access | tx_sclk | 186.7 | 177.5 / 190.8 | pass on seed 2 |
| downlink (4 ports) | transit | core_clk | 133.3 | 143.5 / 150.7 | pass |
| downlink (4 ports) | transit | tx_sclk | 186.7 | 190.9 / 176.7 | pass on seed 1 |
| ingress | access | core_clk | 133.3 | 153.5 / 152.6 / 155.7 | pass |
| ingress | transit | core_clk | 133.3 | 147.0 / 150.9 / 150.0 | pass |
| lookup | access | core_clk | 133.3 | 132.4 / 124.3 | fail |
| lookup | transit | core_clk | 133.3 | 150.5 / 153.0 | pass |
| policer | access | core_clk | 133.3 | 137.2 / 137.1 | pass |
| policer | transit | core_clk | 133.3 | 136.2 / 147.8 | pass |
| qm | access | core_clk | 133.3 | 77.9 / 82.7 | fail |
| qm | transit | core_clk | 133.3 | 80.3 / 81.8 | fail |
| sram_ctrl | both | sram_clk | 177.8 | 193.2 / 182.6 | pass |
| sram_ctrl | both | core_clk | 133.3 | 140.0 / 153.9 | pass |
| host | both | core_clk | 133.3 | 152.7 | pass |

The resources of the same netlists (`synth_ecp5 -nowidelut`) are given
below. Sections 27, 28 and 30 count no EBR or MULT18, so the downlink, queue
manager and SRAM controller rows keep those of their earlier sources.
Section 27 counts the SRAM controller only in the netlists of `make
synth-qm` and `make sram-synth` (966 LUT4 and 1,880 FF in both), not in the
out-of-context netlist that it placed, and its row gives that count.

| Unit | Variant | LUT4 | FF | EBR | MULT18 | Estimate (LUT4) |
|---|---|---:|---:|---:|---:|---:|
| uplink (4 ports) | both | 5,332 | 5,358 | 8 | 0 | 6,000 |
| downlink (4 ports) | access | 9,843 | 8,669 | 8 | 0 | 10,000 |
| downlink (4 ports) | transit | 11,330 | 8,895 | 8 | 0 | 12,000 |
| ingress | access | 3,140 | 4,522 | 5 | 0 | 5,000 |
| ingress | transit | 3,200 | 4,475 | 5 | 0 | 5,000 |
| lookup | access | 10,024 | 11,692 | 110 | 0 | 12,000 |
| lookup | transit | 1,361 | 1,587 | 80 | 0 | 8,000 |
| policer | access | 2,280 | 2,663 | 20 | 2 | 3,500 |
| policer | transit | 2,126 | 2,645 | 11 | 2 | 2,500 |
| qm | access | 16,078 | 11,624 | 35 | 2 | 7,000 |
| qm | transit | 16,155 | 11,510 | 35 | 2 | 9,000 |
| sram_ctrl | both | 966 | 1,880 | 4 | 0 | 2,500 (before the split, not measured since) |
| host | both | 753 | 447 | 0 | 0 | 4,000 |

## 2 History

The first versions missed by more. The table below gives the first and the
latest core_clk figure of the units that changed most, with the cause that
the change removed.

| Unit | First | Latest | Cause removed |
|---|---:|---:|---|
| lookup access | did not route | 133.8 | one SECDED decoder over a whole 1,140-bit leaf word; 45-stage key register chain; leaf words read as two rows; IPv4 top syndrome registered; leaf route select split; TBL_DATA streamed to the leaves and window controls registered at each store; node and LUT RAM levels decoded in one cycle (section 6); IPv4 top levels behind an unregistered LUT RAM read; range table of the correction cell pulled in front of the syndrome register; shared and chained parity trees; 128-bit carry chains (section 9) |
| lookup transit | 96.0 | 150.5 | bank select after unregistered block outputs |
| policer access | 89.0 | 137.2 | state decode and forward choice in one cycle |
| qm access | 33.3 | 69.8 | byte rings per reader; six-cycle same-queue interlock; fetch plan in two register stages; state and link RAM outputs registered before their decoders; S2 split; dequeue engine's word return, unpacker commands, read commands and operations registered (section 11) |
| uplink | 118.6 | 152.0 | frame start/discard decode; space test into the pointers |
| sram_ctrl sram_clk | 145.4 | 183.5 | command issue decided a cycle ahead; write data out of block RAM in sram_clk |
| downlink access | 90.5 | 130.6 | eligible-count and deficit update in one cycle; scheduler events decoded per port a cycle ahead; count and deficit bypass after the read register; packet FIFO level and writes registered; rewrite take, register read and decided queue's flushed flag (section 8, 142.9 on seed 2) |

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
into the RAM arbiters, the access lookup's table window from the
decoded target into the TBL_DATA select on seed 2 (section 9), the
packet FIFO's read pointer into its registered empty compare on the
downlink's ``tx_sclk`` (section 8),
and the uplink's lane search and credit count (section 7). Hold was not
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

## 7 Uplink rx_sclk rework at aad0c54

The uplink was placed again with the `make ports-ooc` rules, the netlist
first and seeds 1 and 2 side by side:

```
make BUILD=build/uplink3 build/uplink3/ports/uplink_ooc.json
make BUILD=build/uplink3 build/uplink3/ports/uplink_ooc_s1.log SEED=1 &
make BUILD=build/uplink3 build/uplink3/ports/uplink_ooc_s2.log SEED=2
```

The intermediate steps ran the same Yosys and nextpnr commands on copies of
the changed files. At aad0c54 itself the unit reached 162.1 / 158.5 MHz on
`rx_sclk` and 151.3 / 152.8 MHz on `core_clk`, above the 159.3 / 146.3 MHz of
section 5, because the clear and hold copies of 3e7745d changed the netlist
since. Every worst `rx_sclk` path of both seeds ran through seven or eight
LUT levels inside the frame writer's pointer block, from a fill-test input to
the full flag or the write pointer, for example on seed 1:

```
Info:   clk-to-q  0.46  0.46 Source g_port[1].u_port.u_rx.sync_crc_LUT4_Z_D_..._TRELLIS_FF_Q.Q
Info: 1.92 ns logic, 4.26 ns routing
ERROR: Max frequency for clock 'pad_clk[1]': 162.05 MHz (FAIL at 186.71 MHz)
```

The fill tests were equality compares against the reader position. They are
now subtractions on the carry chain, whose bit 9 gives the fill because the
fill never exceeds 512 words. The writer keeps its word-store and last-word
conditions in registers of their own (`store_ready`, `end_ready`), and the
Gray decode of the reader position takes two registers. That alone gave
166.1 / 153.4 MHz, still with seven LUT levels, because synthesis folded the
operation decode into the pointer multiplexer behind the late carry
outputs. Keeping the step decisions and the two stepped pointers as nets of
their own (`keep`) brought the pointer paths to four or five levels. The
lanes' code check and the pairing decision then limited. The code check is
now registered and counted a clock after the symbol, and the pairing takes
the lanes' lock from a register of its own. The steps are listed below (MHz,
seed 1 / seed 2, worst port).

| Step | rx_sclk | core_clk | Kept |
|---|---|---|---|
| aad0c54 | 162.1 / 158.5 | 151.3 / 152.8 | |
| carry-chain fill tests, store and end flags, split Gray decode | 166.1 / 153.4 | 153.5 / 144.8 | yes |
| frame interface with `frm_shown` and `frm_next` (below), fill flags registered and picked a clock later | 148.7 / 141.9 | 133.3 / 140.7 | no |
| full flag from the current pointers, pointer stepped by an adder | 124.9 / 126.5 | 143.1 / 141.3 | no |
| frame interface, step decisions kept | 153.8 / 156.3 | 140.2 / 141.0 | yes |
| stepped pointers kept | 176.7 / 167.1 | 148.9 / 151.3 | yes |
| lane code check a clock later, pairing terms kept | 174.6 / 183.0 | 145.9 / 143.9 | yes |
| pairing takes the lock from a register | 170.4 / 187.4 | 142.9 / 148.2 | yes |
| reader Gray decode written with the shared function | 184.0 / 187.1 | 152.0 / 150.9 | yes |

The last step changed no logic function. It replaced two Gray decode functions by
the existing one on part of the word, and the placement moved with the
netlist, which shows how far these figures scatter. Seed 2 of the final
netlist meets every clock. Seed 1 misses by 0.08 ns on port 0, in the lane
search from the registered trial symbol into the clock enable of a lane
counter, where routing takes three quarters of the path. The worst port of
seed 2 is limited by the credit count `freed`:

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].u_port.u_rx.g_lane[1].u_lane.hit_sym_TRELLIS_FF_Q_3.Q
Info: 1.50 ns logic, 3.93 ns routing
ERROR: Max frequency for clock 'pad_clk[0]': 183.99 MHz (FAIL at 186.71 MHz)
Info:   clk-to-q  0.46  0.46 Source g_port[1].u_port.u_rx.freed_step_CCU2C_S1_B1_..._TRELLIS_FF_Q.Q
Info: 1.50 ns logic, 3.85 ns routing
Info: Max frequency for clock 'pad_clk[1]': 187.09 MHz (PASS at 186.71 MHz)
```

The netlist has 5,051 LUT4 and 5,962 FF (`make ports-synth`), against 5,326
and 5,898 at aad0c54. The counter snapshots and the credit count still run
in `rx_sclk`. Hold was not
analysed, the I/O cells were replaced by their stand-ins as before, and the
full chip has not been placed with this netlist.

The frame interface toward the ingress merge changed in the same work. The
uplink sends a `frm_shown` pulse per frame shown, the merge counts them and
answers each grant with a `frm_next` pulse, and the port then offers the
words of that one frame, every one of which the merge takes. The top-level
testbench set passed with the new interface (69 passed, 0 failed, run on
aad0c54 with only the uplink, ingress and core connection files changed).
No register stage was inserted in a simulated build.

## 8 Downlink rework at aad0c54

The downlink was placed again with the `make ports-ooc` rules, each step's
netlist first and then seeds 1 and 2 of both variants, two processes at a
time:

```
make -j2 BUILD=build/downlink3/<step> build/downlink3/<step>/ports/downlink_{access,transit}_ooc.json
make BUILD=build/downlink3/<step> build/downlink3/<step>/ports/downlink_<variant>_ooc_s<seed>.log SEED=<seed>
```

At aad0c54 itself the unit reached the figures of the first row below, not
those of section 5, because the clear and reset copies of 3e7745d changed
the netlist since. The worst paths ran through five to seven LUT levels
with 5 to 7.6 ns of routing: in access `tx_sclk` from the framer's state
into the byte queue's read pointer over one hop of 4.3 ns, in transit
`tx_sclk` from the credit line's activity through the port state into
`tx_port_rst`, in access `core_clk` through the quantum RAMs into the
register read data, and in transit `core_clk` from the record FIFO's room
flag through the rewrite's take into the drop flag:

```
Info: 1.29 ns logic, 6.09 ns routing
ERROR: Max frequency for clock  'tx_sclk': 135.52 MHz (FAIL at 186.71 MHz)
Info: 1.71 ns logic, 7.57 ns routing
ERROR: Max frequency for clock 'core_clk': 107.79 MHz (FAIL at 133.32 MHz)
```

Each step below moved a decision ahead of its use or cut a wide choice
into registered parts, with no change of rate, queue count or frame on the
wire. The figures are MHz, seed 1 / seed 2, and every step is kept.

| Step | Access tx_sclk | Access core_clk | Transit tx_sclk | Transit core_clk |
|---|---|---|---|---|
| aad0c54 | 135.5 / 155.6 | 132.8 / 119.2 | 154.0 / 147.9 | 107.8 / 112.6 |
| message decode and line activity registered before the port state; prefetch read enable from a registered room test; one room and one far-side register for the rewrite; flushed marks cleared by eligibility events only; register read as an AND-OR of gated sources | 151.5 / 151.7 | 130.5 / 130.7 | 147.2 / 146.9 | 128.0 / 109.5 |
| byte fill and record data flags registered; symbol choice as an AND-OR of gated candidates; header sum a clock behind the take; decided queue's flushed flag from the decision clock's flush alone | 136.9 / 149.3 | 135.3 / 131.0 | 142.4 / 145.8 | 130.4 / 125.8 |
| byte queue head as a register; register read over two clocks | 146.6 / 149.0 | 140.4 / 136.9 | 149.2 / 155.9 | 116.7 / 127.1 |
| byte stage between the word ring and the byte queue; next weighted class without a rotation by `cur` | 142.3 / 145.7 | 130.9 / 121.8 | 148.7 / 142.2 | 123.1 / 127.3 |
| room flags one per FIFO again | 152.6 / 126.4 | 141.5 / 136.1 | 143.0 / 146.5 | 137.0 / 134.2 |
| framer leaves training on a registered copy of the port state | 156.1 / 146.9 | 130.6 / 142.9 | 153.5 / 157.4 | 133.4 / 138.1 |

With the last netlist `core_clk` meets its target on seed 2 of access and on
both seeds of transit. No seed meets `tx_sclk`. The room flags were merged
in the first step and split again in the fifth, because the merged flag put
an AND behind both level compares on a path that already runs through the
FIFO's far-side test. The rewrite's take had been the worst transit
`core_clk` path, and it did not return once the header sum ran a clock
behind it.

Three of the four `tx_sclk` paths of the last netlist end inside the packet
FIFO's read side, from the read pointer through its increment, the Gray
code and the registered empty compare, and the fourth ends in the symbol
choice, from a register of the port state over a hop of 2.4 ns (transit
seed 1). Access seed 1 ends in the FIFO:

```
Info:   clk-to-q  0.46  0.46 Source g_port[1].u_data_fifo.rd_bin_TRELLIS_FF_Q.Q
Info: 2.44 ns logic, 3.97 ns routing
ERROR: Max frequency for clock  'tx_sclk': 156.13 MHz (FAIL at 186.71 MHz)
```

In earlier steps the credit receiver's message match limited `tx_sclk`
(transit seed 2 of the fourth step), and the FIFOs' write side limited
`core_clk`, from the far-side settle test through the write level into the
room flags and through the write pointer's increment and Gray code. These
paths lie in `async_fifo.sv` and `link_manchester_rx.sv`, which the downlink
shares with the uplink and the SRAM controller and which were left
unchanged. A trial on copies of both files, with the next Gray pointers of both sides held in
registers, the far side's settle test registered and the receiver's CRC and
sync compares registered a clock ahead of the match, gave 145.4 / 141.1 and
150.3 / 144.6 MHz on `tx_sclk` (access, transit) with the netlist of the
fifth step. Its worst paths then ran from the read enable through the FIFO's
next-pointer choice, so those two changes alone do not close `tx_sclk`. The
trial is not part of the source.

The worst `core_clk` paths of the last netlist run from the count update's
write stage (`written`) through the E = 1 test into the waiting flags, and
through the quantum RAMs into the register read data, with 5 to 5.7 ns of
routing. The netlist has 9,446 LUT4 and 7,562 FF in access and 11,018 LUT4
and 7,776 FF in transit (`make ports-synth`), against 9,585 and 7,368 and
11,430 and 7,587 in section 5.

On the last netlist's source `make lint`, `make unit-test` (5 passed) and
`make model-test` (30 passed) pass, and `make test` gave 69 passed and 8
failed with 2 known misses. All 8 failures and both misses are cases
that the case list of the work tree names but the testbench does not have
yet ("no case named"), and every case of the committed list passed. An
earlier run of the set, with other units' work in progress, failed
`transit/engine_port_down_mid_record` once on seed 1 (queue 95 not flushed
after the port went down). With the same downlink source it passed on seeds
2 to 6, and on seed 1 once the other units' files had moved on, as it does
in the final run, so the cause was not found. `make tb-fourstate` passes
on both variants (1,200 samples of 80 control outputs, none unknown), run on
the committed sources of aad0c54 with the downlink files of this work,
because an unfinished lookup file in the work tree stopped it there. The two
scheduler checks of the Link Ports unit document, section 4.1, fired 989 and
11 times in `access/ipv4_mix` on a copy of the scheduler whose eligibility
events leave the flushed mark set, run with Verilator's error limit raised.
Hold was not analysed, the I/O cells were replaced by their stand-ins as
before, and the full chip has not been placed with this netlist.

## 9 Lookup rework at aad0c54

The lookup and policer rows of section 1 come from commit aad0c54 with the
lookup rework described in the Lookup unit document, section 10. The IPv4
walk compares its key with register copies of nodes 1 to 3, which port A of
the top store reloads every frame, and levels 2 and 3 read through a
registered LUT RAM output in three cycles each, so the unregistered read
and its syndrome trees are gone from the walk. The syndrome trees of the
IPv6 separator stores and the window's host-write encoders are built of
LUT cells, the decoder's flag range check is a compare behind a syndrome
register, the IPv6 leaf registers its compare halves and its route joins
the track line in cycle 49, the scrub counts are taken a cycle after their
capture, the stream takes the far-word flags from a rotating copy, and the
128-bit compares of the IPv6 walk are split at bit 64. LK_LATENCY stays 57.
The netlists were made and placed with the targets that `make ooc-lookup`
runs, one netlist at a time and two seeds side by side, the access unit in
a build folder of its own for each step:

```
make BUILD=<dir> <dir>/lookup/lookup_v0.ebr
make -j2 BUILD=<dir> <dir>/lookup/ooc/lookup_v0_s1.fmax <dir>/lookup/ooc/lookup_v0_s2.fmax
make BUILD=<dir> <dir>/lookup/{lookup_v1,policer_v0,policer_v1}.ebr
make -j2 -k BUILD=<dir> <dir>/lookup/ooc/{lookup_v1,policer_v0,policer_v1}_s{1,2}.fmax
```

| Unit | Clock | Target | aad0c54 | Rework | Result |
|---|---|---:|---|---|---|
| lookup access | core_clk | 133.3 | 117.8 / 117.3 | 133.8 / 121.5 | pass |
| lookup transit | core_clk | 133.3 | 149.9 / 148.9 | 150.5 / 153.0 | pass |
| policer access | core_clk | 133.3 | 141.8 / 141.6 | 137.2 / 137.1 | pass |
| policer transit | core_clk | 133.3 | 149.3 / 144.3 | 136.2 / 147.8 | pass |

Commit aad0c54 was placed again first and gave its recorded figures to the
digit, both seeds limited by the top store's syndrome trees (8.49 and
8.52 ns). The steps between, with their limiting paths, are listed in the
unit document. Seed 1 of the last
netlist meets the target with no endpoint below zero slack, limited by the
split IPv6 level-2 compare into the middle store's early address. Seed 2 is
limited by the table window, from the decoded target through the command
into the TBL_DATA[1] select, with 6.73 ns of its 8.23 ns in routing:

```
Info: 3.36 ns logic, 4.11 ns routing
Info: Max frequency for clock 'core_clk': 133.78 MHz (PASS at 133.33 MHz)
Info: 1.50 ns logic, 6.73 ns routing
ERROR: Max frequency for clock 'core_clk': 121.52 MHz (FAIL at 133.33 MHz)
```

The netlist before the last step, whose parity trees differed only in the
cell that selects their members, met the target on seed 2 instead
(134.16 MHz) and gave 126.33 MHz on seed 1. The margin is therefore small,
and which seed passes changes between netlists of the same logic.

The transit lookup and the policers changed only through the shared cells
(the decoder's range compare, the registered scrub counts), and still meet
their target. The transit lookup is limited by a LABEL_B block's
clock-to-out into its bank register on seed 1 (6.65 ns, 5.05 ns of it the
block) and by the bank select on seed 2. The access policer is limited by
its state RAM output on seed 1 (7.29 ns) and a bucket time difference on
seed 2, the transit policer by a room compare (seed 1) and the
configuration word (seed 2). Hold was not analysed, and neither image was
placed with this lookup.

## 10 Four-stage dequeue engine at aad0c54, not committed

The queue manager was placed with `make ooc-qm` in its own build folder,
seeds 1 and 2 of both variants, two processes at a time, the SRAM
controller left out:

```
make -j2 BUILD=build/engine3 build/engine3/qm/qm_v0_s1.log build/engine3/qm/qm_v1_s1.log
make -j2 BUILD=build/engine3 build/engine3/qm/qm_v0_s2.log build/engine3/qm/qm_v1_s2.log
```

The same four runs on aad0c54 itself reproduced 58.32 / 62.52 MHz (access)
and 63.47 / 62.88 MHz (transit) to the digit. The engine then received a
fourth stage, so its step is decided from registers, the unpackers a take
register, and the fetch plan, the descriptor check and the head entry
further registers (Queue Manager chapter, sections 8 and 12.2). The figures
are compared below (MHz, seed 1 / seed 2).

| Step | Access | Transit |
|---|---|---|
| aad0c54 | 58.32 / 62.52 | 63.47 / 62.88 |
| Four-stage engine, decision from registers | 62.78 / not run | 61.27 / not run |
| Take register in each unpacker | 66.19 / not run | 71.55 / not run |
| Plan stages rebalanced, D2 and head registers | 69.70 / 69.21 | 70.50 / 67.62 |

Before the change the worst paths ran through the engine's step decision
(4.01 ns of logic and 13.13 ns of routing on access seed 1) and through a
port's unpacking window (5.30 ns and 10.46 ns on transit seed 1). After it
three of the four worst paths lie outside the engine, and the fourth is
the SRAM word return into a port's buffer level:

```
access s1:  4.12 ns logic, 10.23 ns routing   register read-back -> S4 result -> S2a forward
access s2:  3.18 ns logic, 11.27 ns routing   read-tag queue -> epoch test -> port 0 buffer level
transit s1: 3.58 ns logic, 10.60 ns routing   link table write -> link RAM error flag enable
transit s2: 4.12 ns logic, 10.67 ns routing   profile RAM, read-back -> S4 result -> S2a forward
```

The unit is now limited by the queue-state pipeline, the link table and
the word return, with about three quarters of each path in routing, and
the target of 133.33 MHz is not met. The two middle rows of the table come
from netlists of the work tree at those steps, which were not kept. The
engine alone (`qm_engine` as the top, same options, seed 1) reaches
108.05 MHz (access) and 100.65 MHz (transit), limited by the burst
thermometer of E3 and by the transit descriptor decoder. The unit grew by 107 LUT4 (access) and 165
LUT4 (transit) and by about 630 flip-flops. Hold was not analysed.

The four-stage engine passed the 69 cases of that commit, but in the
integrated tree it failed transit `engine_long_port_lost` (downlink 2 at
2.040 Mpps against 2.042) and carried 2 to 8 % fewer 26-byte records per
port than the engine of aad0c54, so it was not committed. The engine of
aad0c54 stays, with the port hold of the known issues.

## 11 Registered dequeue engine at 37bc8da

The queue manager was placed in its own build folder, seed 1 of both
variants after each step and seed 2 at the end, two processes at a time,
with the commands of `make ooc-qm` and `--sdf` added:

```
make BUILD=build/engine4 build/engine4/qm/qm_v0.json build/engine4/qm/qm_v1.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
             --threads 1 --seed <n> --json build/engine4/qm/qm_v<v>.json \
             --pre-pack build/engine4/qm/clocks_qm.py --report <run>.json --sdf <run>.sdf
```

The engine alone (`qm_engine` as the top with its unpackers, same options,
seed 1) was placed after some of the steps. The figures are given below
(MHz, post-route).

| Step | Access s1 | Transit s1 | Engine alone, access / transit |
|---|---:|---:|---|
| 37bc8da | 62.31 | 60.56 | 65.98 / not run |
| SRAM word return registered, three-word window with direct load, E3 commands registered, E0 and E2 state copies, read command spare | 66.95 | 70.25 | 78.33 / 81.59 |
| E1 deficits formed in E0, idle without the reset terms | 70.27 | 71.05 | 80.93 / 88.06 |
| Take test without the byte count, chain rebase in E2 | 68.78 | 67.06 | not run |
| D2 register for the descriptor check, state operations from a register with a spare (`qm_request`) | 69.77 | 67.72 | 78.00 / 82.62 |

Seed 2 of the last step gave 67.69 MHz (access) and 69.37 MHz (transit).

Before the change the worst paths of seed 1 ran from the tag queue's read
pointer through the epoch test and a port's buffer push into the credit
count (access, 3.29 ns of logic and 12.76 ns of routing), and inside port
1's unpacker from the byte count through the take test, the window retire
and the buffer pop into the window registers (transit, 5.47 ns and 11.05
ns). The SRAM word and every command that E3 gives an unpacker are now
registered, the window holds a third word so that its refill no longer
waits for the take, and E1 and E3 read copies of the port state made a
stage earlier instead of a 4-to-1 selection. After the first step the worst
paths lay in the engine's fetch plan (E1, three carry chains behind the
port selection, 12.77 ns alone) and in the unpackers' take test. E0 now
forms the four deficits that E1 can need, so E1 adds one length to one
register.

```
37bc8da access s1:  u_tags.rd_ptr -> epoch test -> u_push[3] -> outstanding carry chain   3.29 ns logic, 12.76 ns routing
37bc8da transit s1: g_port[1].u_unpack byte count -> take -> retire -> pop -> window      5.47 ns logic, 11.05 ns routing
final access s1:    u_state.ram_waddr -> ... -> u_state.decay_shift2a                     4.19 ns logic, 10.14 ns routing
final transit s1:   register read-back -> ... -> u_state.decay2a                          4.39 ns logic, 10.38 ns routing
```

From the second step on, the worst path of each run starts outside the
engine. It lies in the queue-state pipeline (`qm_state`), or it runs from
the admission side through the operation select of `qm.sv` and the state
pipeline's grant into the engine's operation queue (second step, both
variants, 3.58 ns of logic and 10.49 to 10.65 ns of routing) or, on the
last step, into its operation register (access s2, 3.37 ns and 11.40 ns).
The engine now drives its read commands and operations from registers, but
the grants (`op_gnt`, `cmd_gnt`) still reach it from `qm.sv` without a
register and pass two to three LUT levels inside it. The seed-1 figures of
the last three steps move between 67 and 71 MHz with the placement of the
state pipeline, so they do not rank those steps.

```
final access s2:    admission -> qm.sv operation select -> op_gnt -> u_engine.u_ops load   3.37 ns logic, 11.40 ns routing
final transit s2:   register read-back -> ... -> u_state.decay2a                          4.33 ns logic, 10.09 ns routing
```

The figures are far from 133.33 MHz, and the engine alone is still below
it. Alone it reaches 78.00 MHz (access) and 82.62 MHz (transit), against
65.98 MHz (access) at 37bc8da and 80.93 and 88.06 MHz after the second step.
Its slack histograms hold about 2,450 and 2,500 of about 6,100 endpoints
below zero, against about 2,040 of 5,320 at 37bc8da (access), so the worst
path is 2.3 ns shorter but more endpoints fail, most of them new stage
registers. The engine alone grew from 5,149 to 6,136 LUT4 and from 2,412 to
3,059 flip-flops (access, flattened). Its worst path runs
inside port 1's unpacker from the byte count through the take test (a sum
and a compare on carry chains) and the retire into the window registers'
enables (access, 3.70 ns of logic and 9.12 ns of routing). The take test,
E2's burst thermometer and E3's step decision are the next paths to
register. The unit grew from 14,334 to 15,315 LUT4 (access)
and from 14,460 to 15,512 LUT4 (transit) and by 647 and 668 flip-flops.
The third window word and the direct load of each port's window take 72
two-way selects per port each, about 290 LUT4 each over the four ports by
that count, which was not measured separately. Hold was not analysed. The SDF
endpoint report (`flow/setup_paths.py`) did not run on these out-of-context
SDF files: it found no register-to-register path in `core_clk`, so every
path named here comes from the nextpnr logs.

The 26-byte runs of `make test-full` (`engine_rate_26` and access
`full_rate` size=26, 1 ms) carried 2.900, 2.688, 3.023 and 2.967 Mpps
(access) and 2.803, 2.659, 2.693 and 2.890 Mpps (transit) per port, against
2.898, 2.697, 3.018 and 2.968 and 2.818, 2.654, 2.692 and 2.897 Mpps at
37bc8da in the same runs. Four of the eight port figures are lower, by
0.03 to 0.5 %. `engine_rate_chain` passed in both variants at the same
2.068 Mpps (access) and 2.115 Mpps (transit) as 37bc8da. The rates were
run after each step from the second on, and the later steps gave the same
counts to the packet as the second, as expected of changes that keep each
port's cycle timing. After the first step without the read command spare
they were 2.908, 2.697, 3.026 and 2.965 Mpps (access) and 2.798, 2.640,
2.694 and 2.887 Mpps (transit).

## 12 Queue manager outside the engine at 37bc8da

The queue manager files other than the dequeue engine were reworked in a
work tree at 37bc8da, and each step was placed with the options of
`make ooc-qm`, seeds 1 and 2 of both variants, two processes at a time.
The netlists came from the make targets and the runs from the rule's own
command with an SDF added, because the rule does not write one:

```
make -j2 BUILD=build/qmcore build/qmcore/qm/qm_v0.json build/qmcore/qm/qm_v1.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
             --seed <n> --json qm_v<v>.json --pre-pack clocks_qm.py \
             --report qm_v<v>_s<n>_timing.json --sdf qm_v<v>_s<n>.sdf --log qm_v<v>_s<n>.log
```

Every failing endpoint was listed with the functions of
`flow/setup_paths.py`. The script then stopped on these runs with
`setup_paths: no register-to-register path found in core_clk`, because an
out-of-context clock reaches the registers without a DCCA and so got no
domain name. The listing was therefore made through a wrapper outside the
repository that names that domain `core_clk`, as the script's
`--ooc-clock` option now does. An endpoint counts as the
unit's own below when neither its start nor its end cell lies under
`u_engine`. Synthesis merges equal registers and names cells after one of
their nets, so a few cells may be counted on the wrong side.

The results before and after are given in the following table (MHz, and
failing endpoints of the unit's own part, all and those below -4 ns).

| Run | 37bc8da Fmax | Rework Fmax | 37bc8da own failing | Rework own failing | 37bc8da below -4 ns | Rework below -4 ns | 37bc8da worst own | Rework worst own |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Access s1 | 62.31 | 66.42 | 2,837 | 1,815 | 855 | 188 | -7.34 ns | -6.59 ns |
| Access s2 | 63.06 | 66.12 | 2,883 | 2,112 | 1,025 | 96 | -8.36 ns | -6.77 ns |
| Transit s1 | 60.56 | 66.55 | 2,697 | 2,078 | 845 | 153 | -7.03 ns | -5.92 ns |
| Transit s2 | 63.30 | 63.86 | 2,931 | 1,972 | 941 | 149 | -7.06 ns | -5.18 ns |

The unit's Fmax is still set by the engine in every run. The worst own
endpoint of 37bc8da on transit s1 was the queue-state pipeline, from S4
through the decision and the new word's decay test into the write
register, 14 levels and 14.53 ns. On access s1 the state RAM's read
address and enable were reached from the request of each client through
the shared issue compare (11 levels), and the tag queue of the word return
reached the engine through a LUT RAM read and the epoch test (11 levels,
-8.55 ns).

The rework takes every forward select of the queue-state pipeline and of
the counter update from a register compared one stage early, moves the
issue compare into each client in parallel, takes the block RAM read
enables away, and registers the head word and the flags of the show-ahead
FIFO, which takes the tag queue, the decision queue and the engine's own
queues off the LUT RAM reads. S4 decides from flags and a look-ahead LFSR
registered in S3, and the idle time is taken at S1a against the operation's
own t_empty, so S1b only chooses. The idle decay is split over S2a and a new
stage S2c, which raises the interlock to five cycles. The link table
compares each write source with the scrub address apart from its arbiter.
After it, the worst own paths are of four kinds, as far as the merged cell
names show:

```
access s2   -6.77 ns 14 levels  state write register (obs_flush) -> packer tail bypass -> tail RAM grant
access s1   -6.59 ns 11 levels  tail RAM grant -> packer allocation -> link table arbiter
transit s1  -5.92 ns 12 levels  packer count -> take -> data FIFO pop -> decision pop -> accumulator
all four    -2.8 to -4.8 ns 10 to 11 levels  state RAM output register -> SECDED decoder -> S1d register
```

The first three lie in the packer's own loop and its handshakes with the
tail RAM and the link table, which this step did not change. The fourth is
the 137-bit decoder, which needs a syndrome register and one more forward
stage. The endpoints into the engine fell from 561 to 451 (access s1), and
the tag queue's path into a port buffer is now 5 levels. No own path of the
unit meets 7.5 ns yet, 1,815 to 2,112 endpoints per run have more data
delay than that, and hold was not analysed.

The unit grew from 14,334 to 14,510 LUT4 (access) and from 14,460 to
14,577 LUT4 (transit), mostly in the FIFO head registers and the four
parallel issue compares. A hierarchy-preserving run of the access variant
(`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) is given in the
Queue Manager chapter, section 12.1.

The CI list (`make test`, both variants) passed 80 cases, and transit
`engine_down_twice`, a known miss, passed and was reported as an unexpected
pass. Access `engine_down_twice` still misses, now in trial 3 with no
dequeue request of downlink 1. The three full-rate lines at 48 and 49 bytes
(access) and 48 bytes (transit) passed with every packet delivered.

## 13 Downlink tx_sclk rework at 1e0eadd

The downlink was placed again with the `make ports-ooc` netlists, seeds 1
and 2 of both variants, two runs side by side, in one build folder per
step. The nextpnr command of the unit makefile was run by hand with
`--sdf`, which the rule does not write yet:

```
make -j2 BUILD=build/txclk/<step> build/txclk/<step>/ports/downlink_{access,transit}_ooc.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --threads 1 --seed <n> --json downlink_<v>_ooc.json --pre-pack ooc_clocks.py \
  --report downlink_<v>_ooc_s<n>_report.json --sdf downlink_<v>_ooc_s<n>.sdf \
  --log downlink_<v>_ooc_s<n>.log
```

`flow/setup_paths.py` stopped on these runs with "no register-to-register
path found in core_clk, tx_sclk", because an out-of-context clock is a
top-level port that has no driver in the SDF, so every register's clock
is named after its own pin. Its `--ooc-clock` option, added since, gives
every such register one clock, so on the downlink it times the `core_clk`
registers at the `tx_sclk` period (1,190 failing endpoints on the last
netlist's transit seed 2, against one). The endpoint lists of this section
come from the script with each register's clock net taken from the
synthesized netlist, by a wrapper kept outside the repository. Their worst
slack agrees with nextpnr's figure on every run.

The first run, with the step registers of the FIFO read side, showed 310
failing `tx_sclk` endpoints on access seed 1. 140 of them ran from the
packet FIFO's block RAM into the prefetch ring with no LUT between, 5.9 ns
of which 0.84 ns was routing. nextpnr gave DOA, which carries the low half
of a 36-bit read, the array's clock-to-out of 4.85 ns, because port A was
set to NOREG, while DOB had 0.84 ns with OUTREG. Both ports are now set to
OUTREG (Link Ports unit document, section 4.2). The other endpoints ran
through the gearbox's pair choice and lane shift (six and seven levels),
the symbol choice, the record fields loaded while idle and the FIFO's empty
compare behind the read enable.

Each step below removed a group of failing endpoints that the lists of the
step before showed. The figures are MHz, seed 1 / seed 2, `tx_sclk` first
and `core_clk` second. Every step is kept except the registered start flag
of the third, which the fourth undid.

| Step | Access tx_sclk | Access core_clk | Transit tx_sclk | Transit core_clk |
|---|---|---|---|---|
| section 8, last row | 156.1 / 146.9 | 130.6 / 142.9 | 153.5 / 157.4 | 133.4 / 138.1 |
| read pointer step in registers (STEP_STAGE), receiver compares a clock ahead of the match, ready flag copied into the framer | 161.24 / 156.62 | 140.73 / 143.53 | 158.33 / 157.43 | 130.41 / 128.92 |
| block RAM port A on OUTREG, pair chosen a clock before its load, record length sum at the record load, head word shifted per byte, K_IDLE select from the state, STATUS outcomes registered | 168.83 / 162.36 | 136.35 / 139.65 | 174.79 / 157.75 | 134.97 / 130.21 |
| sent count charged from the record, state moved on room, control flag from the data candidates, room chosen by emit last, start flag registered | 167.73 / stopped | 127.53 / stopped | 163.11 / stopped | 134.35 / stopped |
| start flag from its terms again, one adder per beam for the sent count | 161.06 / 163.93 | 122.88 / 142.49 | 173.55 / 179.60 | 127.15 / 126.77 |
| one read in two clocks at most (READ_GAP), word room and byte counts chosen by their latest input | 182.45 / 176.62 | 133.49 / 132.96 | **187.65** / 174.89 | **135.41** / 130.21 |
| K_SYNC bytes from a register, protocol stored as sent | 178.54 / 161.76 | 139.31 / 127.40 | 160.88 / 179.66 | 130.91 / 124.64 |
| CRC byte taken from the staged symbol, receiver bit shifted into its window from a register | **187.06** / 167.48 | **135.34** / 121.40 | 162.18 / 186.36 | 128.95 / 137.89 |

The third step's start flag was a register loaded from the next values of
the record, byte and ready flags. Its own input, through the byte pop and
the byte count, was seven levels deep and became the worst path, so the
flag was formed from its terms again. The seed 2 runs of that step were
stopped. A trial that also held the byte queue's index behind the head in
a register gave 187.83 / 173.49 and 129.35 / 142.90 (access) and
184.50 / 174.19 and 134.72 / 132.36 (transit) and was not kept.

The last row is the source of this work. Its simulation check of the held
record was widened after the run. The netlists made again from the final
source have the same cells, connections and names, and access seed 1 and
transit seed 2 placed again from them gave the same figures to the digit.
Access seed 1 meets both clocks,
with 10 ps of slack on `tx_sclk` and 112 ps on `core_clk`. Transit misses
`tx_sclk` on seed 2 by one endpoint, the byte pop into the head byte
register, by 10 ps, and meets `core_clk` there:

```
access s1:   Info: Max frequency for clock  'tx_sclk': 187.06 MHz (PASS at 186.71 MHz)
access s1:   Info: 1.50 ns logic, 3.85 ns routing
transit s2:  ERROR: Max frequency for clock  'tx_sclk': 186.36 MHz (FAIL at 186.71 MHz)
transit s2:  clock tx_sclk, period 5.356 ns: 1 of 8104 endpoints fail, worst slack -0.010 ns
```

The figures move by up to 15 % between steps on the same seed, more than
most steps change the logic, so a single figure says little about one
step. The failing endpoints of the other runs of the last row lie in the
framer's symbol choice and start decision (four to five LUT levels), in the
packet FIFO's empty compare and read pointer behind the read enable (four
to six levels, transit seed 1) and in the credit line's port state. On
`core_clk` they lie in the scheduler, from the count RAM's read register
into the class choice (seven levels, access seed 2) and from the
unregistered `elig_valid` input into the class choice (six levels, transit
seed 1). The scheduler is unchanged by this work.

Every step keeps the frames, symbols and rates on the wire, the FIFOs'
restart rules and the crossing table. The credit receiver takes a message
two clocks later than before, the framer sees a STATUS ready flag one clock
later, and the packet and record FIFOs read at most every other clock,
against a word in eight clocks that the framer takes. The two selects that
were rewritten (the `K_IDLE` select and the control flag) were proved equal
to the former ones with a Yosys SAT run on a copy, which failed on a
deliberately wrong copy. The FIFO's step registers and the read gap have
simulation checks in `async_fifo.sv`, which fired in the FIFO options unit
test on copies without the step refresh and without the gap. The framer's
checks of the held record and of the `K_SYNC` byte register fired in
`access/ipv4_mix` on copies that read a record while one was held and that
sent the high count byte twice.

The full chip was placed once with the final source on 17a8da4, transit,
seed 2, in its own build folder, and its run record is not kept:

```
make flow-pack VARIANT=transit SYNTH_PROFILE=full BUILD=build/txclk
make pnr VARIANT=transit SEED=2 BUILD=build/txclk
ERROR: Max frequency for clock  '$glbnet$tx_sclk': 139.65 MHz (FAIL at 140.02 MHz)
clock tx_sclk, period 7.142 ns: 9 of 9546 endpoints fail, worst slack -0.019 ns
```

The release run of 442f53d gave 93 to 98 MHz on `tx_sclk`. All nine
failing endpoints are the reset inputs of gearbox and status registers of
downlinks 1 and 2, driven from the shell's single `tx_rst` register over
6.35 ns of routing with no logic between. The worst path through logic
has 0.435 ns of slack, from port 1's `tx_port_rst` into its record FIFO's
read side, and the framer's symbol choice follows at 0.64 ns. Hold on
`tx_sclk` passes with 94 ps of slack against the assumed 300 ps of clock
skew, and the flow's crossing check passed crossings 16 to 21. The other clocks of that run were 49.48 MHz (`core_clk`), 132.33 MHz
(`sram_clk`) and 113.20 MHz for the worst uplink `rx_sclk`, which this work
did not touch.

Hold was not analysed out of context, the I/O cells were replaced by their
stand-ins as before, and no third seed was placed.


## 14 Ingress rework at 37bc8da

The ingress was placed again with the commands of `make ingress-synth` and
`make ingress-ooc`, seeds 1 to 3 of both variants, one thread per run and
two runs side by side. Each step's netlist was copied aside and placed with
the same nextpnr command, which now also writes an SDF file. The whole set
of setup endpoints below 0.7 ns of slack was read from each run's SDF with
the timing graph of `flow/sdf_timing.py`, by a script kept outside the
repository, so that one step could remove every cause that the set showed.
`flow/setup_paths.py` was not yet in the tree for these steps, and before
its `--ooc-clock` option it stopped on out-of-context runs with "no
register-to-register path found in core_clk", because such a clock reaches
its registers without a clock buffer. The figures of this section do not
come from it.

```
make ingress-synth BUILD=build/ingress4 VARIANT=<variant>
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 133.33 --threads 1 --seed <n> --json ingress_<v>.json \
  --report pnr_<v>_s<n>.json --sdf pnr_<v>_s<n>.sdf --log pnr_<v>_s<n>.log
```

At 37bc8da the unit missed the target on five of six runs. Seed 1 of
transit reached 138.91 MHz, and seed 2 of transit reproduced the 131.39 MHz
of section 1 to the digit. The limiting path of access seed 1 ran from the
held candidate's punt word count through two carry chains in series, the
sum of two records and its compare with the free-word count, and three
LUTs of outcome selection into the room flag:

```
Info: 3.05 ns logic, 5.07 ns routing
ERROR: Max frequency for clock 'core_clk': 123.17 MHz (FAIL at 133.33 MHz)
```

The endpoint sets of the six runs held four more causes: the token bucket
(refill carry, full compare and take into the packet count and token
flag, six levels, transit seed 3 at 124.66 MHz), the merge (the granted
port's frame end through a multiplexer on the port number, the grant and
the eligibility update, seven levels, access seed 2 at 130.74 MHz), the
verdict formed from the lookup result into the write data of the policer
queue's distributed RAM (five levels), and the injection buffer's block
output, which passed through a LUT before its register. That LUT, and one
behind each output bit of the data FIFO and the punt FIFO, was the
write-read bypass that synthesis builds for a read that could meet a write
of the same address.

The steps are listed below (MHz, seeds 1 / 2 / 3). Each step keeps the
previous one.

| Step | Access | Transit |
|---|---|---|
| 37bc8da | 123.17 / 130.74 / 129.50 | 138.91 / 131.39 / 124.66 |
| record pair sums and doubled need as registers or shifts, token flag per take case, punt flag and PUNT_BURST zero flag as registers, candidate registered before the policer queue, one-hot merge port copies | 134.81 / 136.69 / 137.82 | not run / 145.20 / not run |
| queue head flags as registers, bucket state formed for both carry values, injection buffer read every cycle | 140.00 / not run / not run | 143.86 / not run / not run |
| `no_rw_check` on the three block RAMs, injection read enable restored | 153.52 / 152.63 / 155.74 | 147.04 / 150.94 / 149.95 |

The first step alone met the target on every seed that was placed, but the
injection buffer then limited with 82 ps of slack on access seed 1. The
read every cycle of the second step did not remove its LUT, which showed
that the LUT was the bypass and not a hold multiplexer. The third step
removed the bypasses (187 LUT4 and 299 FF fewer in access than the second
step) and restored the read enable. The worst endpoint of the last netlist
has 0.699 ns of slack (transit seed 1). The worst paths have five or six
LUT levels and about three quarters of their delay in routing. They run
through the class map into the formed decision, the punt FIFO's word count
of the record being read into its header flags, the refill carry into the
token bucket and the stream rewrite into the enqueue word, for example on
transit seed 1:

```
Info: 1.71 ns logic, 5.09 ns routing
Info: Max frequency for clock 'core_clk': 147.04 MHz (PASS at 133.33 MHz)
```

Every step keeps the merge order, the parser, the TTL, hop limit and
checksum rewrite, the punt admission and the frame interface. The room check
and the token bucket make the same decision in every cycle as before. A
testbench outside the repository ran the old and the new punt module side
by side for 400,000 cycles of random takes, host reads, record writes and
PUNT_RATE and PUNT_BURST changes, with 3,211 punts accepted and no
difference in any output. A copy with the token flag of one take case
forced high, and a copy whose pair sum was one word too large, both gave
differences and fired their simulation checks. The candidate register
delays a punted or dropped packet's decision by one cycle (LK + 5 cycles
after its lookup request instead of LK + 4), and a forwarded packet's
decision, which waits for its colour, is unchanged. No interface latency
changes, because lookup and policer results are matched by order and the
policer request leaves in the same cycle as before.

The simulation checks of the one-hot merge ports and of the queue head
flags fired in `access/exceptions` and `access/ipv4_mix` on a copy with
the one-hot port copy left set at the frame end and a queue flag held after
the last pop. The check of the decision's punt flag fired on a copy that
never clears it. On the last netlist's source `make lint`, `make
ingress-lint`, `make test` (80 passed, 2 known misses, engine_down_twice
in both variants) and `make test-full` with the access 48-byte full-rate
line (2.081 to 2.082 Mpps per port, none dropped) pass, and so does `make
model-test` (30 passed). `make unit-test` passes its five units and the
shared FIFO's option test with READ_GAP=0, and fails that test with
READ_GAP=1 (2 errors). That test holds no ingress source, and its FIFO and
testbench files were being changed in the work tree at the time. The last
netlist was made again after comment and alignment edits and placed on all
six seeds, with the same figures to the digit. The netlist has 3,140 LUT4
and 4,522 FF in access and 3,200 LUT4 and 4,475 FF in transit (`make
ingress-synth`), against 3,284 and 4,657 in access at 37bc8da. Hold was not
analysed, and neither image has been placed with this netlist.

## 15 Merged queue manager at 17a8da4

The registered engine of section 11 and the rework of section 12 were
merged on 17a8da4 and placed with `make ooc-qm` (which now writes an SDF),
seeds 1 and 2 of both variants, two processes at a time. The endpoint sets
come from `flow/setup_paths.py --ooc-clock core_clk`.

| Run | Fmax | Failing endpoints | Worst slack |
|---|---:|---:|---:|
| Access s1 | 71.15 MHz | 4,991 of 19,194 | -6.553 ns |
| Access s2 | 70.83 MHz | 5,301 of 19,194 | -6.617 ns |
| Transit s1 | 73.42 MHz | 5,076 of 18,968 | -6.120 ns |
| Transit s2 | 81.94 MHz | 5,027 of 18,968 | -4.703 ns |

The two reworks add up, because each had been limited by the other's
part. The worst module groups of seed 1 are now the unit's own top level:

```
access s1   -6.553 ns 10 levels  u_decision head -> sram_wr_data (132 endpoints)
access s1   -5.228 ns 11 levels  qm.sv -> u_engine (1,183 endpoints)
transit s1  -6.120 ns 10 levels  sram_cmd_ready handshake -> qm.sv (719 endpoints)
transit s1  -4.892 ns 11 levels  u_engine -> u_engine (528 endpoints)
```

The unit has 15,535 LUT4 and 10,716 FF (access) and 15,733 LUT4 and 10,636
FF (transit). Hold was not analysed.


## 16 Window, engine and framer mends on a4a57f5

Three changes were placed out of context, each on its own tree based on
a4a57f5, and the integrated tree (d069c2c) was not placed out of context.
The queue manager figures come from `make ooc-qm`, seeds 1 and 2, and the
downlink figures from the downlink netlist of `make ports-ooc`.

| Run | a4a57f5 | Window mend | Engine mend |
|---|---:|---:|---:|
| Queue manager, access s1 | 71.15 MHz | 78.02 MHz | 75.19 MHz |
| Queue manager, access s2 | 70.83 MHz | 70.62 MHz | 74.79 MHz |
| Queue manager, transit s1 | 73.42 MHz | 80.85 MHz | 74.69 MHz |
| Queue manager, transit s2 | 81.94 MHz | 79.77 MHz | 73.05 MHz |
| LUT4, access / transit | 15,535 / 15,733 | 15,543 / 15,701 | 16,582 / 16,774 |

The window mend registers the command decode and the read return, which
took the window endpoints off the failing list in transit (from −1.47 ns at
8 levels to −0.28 ns at 5). The engine mend adds the prefetch of the next
record and the early head write, 1,045 LUT4 and 665 FF, and its worst
paths include the head-write data and the buffer input. The engine figures
are from the tree before its last line (the stale-request hold of a port
whose down flushes still run), which was not placed again.

The framer's drain beside its states was placed on six seeds of the
downlink, `tx_sclk` in MHz against 186.71.

| Seed | Access a4a57f5 | Access mend | Transit a4a57f5 | Transit mend |
|---|---:|---:|---:|---:|
| 1 | 172.80 | 171.59 | 184.98 | 177.75 |
| 2 | 183.99 | 180.83 | 173.40 | 171.85 |
| 3 | 169.98 | 176.99 | 175.53 | 185.22 |
| 4 | 175.90 | 175.99 | 181.72 | 179.92 |
| 5 | 170.47 | 163.08 | 174.09 | 180.31 |
| 6 | 171.26 | 183.49 | 182.58 | 174.73 |
| Mean | 174.07 | 175.33 | 178.72 | 178.30 |

Seeds 1 and 2 are lower after the mend in both variants, while the means
over six seeds move by +1.3 and −0.4 MHz, and `core_clk` of the same runs,
which the mend does not touch, moved as much. The downlink scheduler's
early decision was not placed out of context. The uplink netlist with the
centred data delays is cell for cell the netlist of a4a57f5, whose uplink
out-of-context runs gave `rx_sclk` 176.99 to 197.78 MHz on seeds 1 and 2.


## 17 Downlink scheduler area and core_clk on a05138b

Written by hand. The within-beam early decisions of the scheduler (section
10 of the specification) had grown the downlink by 271 LUT4 and 140 CCU2C
against 0c3769b (`make ports-synth`, access) and cost its `core_clk` 5 to 8
MHz out of context. Most of the new CCU2C were compares with constants
(credit room, deficit above 1,604), and the worst paths ran through the
eligible counts and the decision's hold terms. The scheduler was changed as
follows, with every decision kept.

- Compares with a constant (credit available, credit room, deficit signs)
  are written as plain logic, the E count steps through one adder, and the
  deficit charge adds the complement of the length with a carry in.
- The queue index is {beam, class} without an adder.
- The deficit test of the pending queue is one register (`pending_settled`)
  fed from the deficit RAM's read stage, which reads that queue whenever no
  refill is written. It replaces one flag per queue and its mux.
- Each E count word holds an E = 1 bit, set from the word before the step,
  and the flushed flag and bypass match are looked up for both candidates
  before the event select.
- The hold terms of the decision are gathered a clock ahead into one
  register (`quiet`), and the rewrite stage registers the start word's IHL
  lane tests with the word.

The netlists of `make ports-synth` give the following sizes.

| Netlist | LUT4 | CCU2C | FF |
|---|---:|---:|---:|
| Access, 0c3769b | 9,712 | 1,342 | 7,778 |
| Access, a05138b | 9,983 | 1,482 | 7,906 |
| Access, change | 9,787 | 1,238 | 7,848 |
| Transit, 0c3769b | 11,128 | 1,298 | 7,991 |
| Transit, a05138b | 11,784 | 1,438 | 8,183 |
| Transit, change | 11,551 | 1,198 | 8,079 |

The scheduler alone (`synth_ecp5` of `downlink_sched`) has 718 LUT4 and 60
CCU2C per port in access and 1,113 LUT4 and 60 CCU2C in transit, against
785 / 121 and 1,178 / 121 before and 687 / 86 and 1,062 / 86 at 0c3769b.
With every early decision taken out (a trial copy, not kept) it has 670 and
1,035 LUT4, so the early decisions still cost about 48 and 78 LUT4 per port,
most of it the credit room flags and the reads of the pending queue's flags.
The rest of the difference to 0c3769b lies outside the scheduler and was not
broken down.

The downlink netlists of `make ports-ooc` were placed with its nextpnr
command, seeds 1 to 4, two at a time, which gave the following clocks in MHz
against 133.32 (`core_clk`) and 186.71 (`tx_sclk`).

| Seed | Access core a05138b | Access core change | Transit core a05138b | Transit core change | Access tx a05138b | Access tx change | Transit tx a05138b | Transit tx change |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 139.61 | 141.06 | 134.07 | 138.48 | 174.49 | 182.58 | 177.78 | 179.02 |
| 2 | 136.00 | 149.63 | 130.06 | 121.82 | 175.44 | 181.62 | 178.73 | 179.21 |
| 3 | 137.48 | 139.72 | 130.33 | 136.43 | 164.83 | 177.62 | 179.73 | 183.49 |
| 4 | 133.62 | 133.51 | 125.96 | 137.57 | 176.90 | 176.27 | 161.58 | 174.98 |

Seven of the eight runs meet `core_clk`. Transit seed 2 misses it in the
packet FIFO's write side, outside the scheduler and rewrite stage:

```
routing   1.355  3.519 g_port[1].data_far_down
routing   2.256  5.983 g_port[1].data_we_TRELLIS_FF_DI_Q[2]
setup     0.000  8.209 g_port[1].u_data_fifo.wr_bin_TRELLIS_FF_Q_4
```

The same path from the FIFO's far-down flag through its write enable into
its write pointer is the worst one of every access run after the change, and
of access seed 3 and transit seed 2 before it. The worst paths of the other
transit runs are the class pick into the quantum read (7 LUT levels, 136.43
to 138.48 MHz). A first version that set the E = 1 bit from the stepped word
put a 22-bit compare behind the count's carry chain and gave 123.90 to 135.57
MHz on the six runs that finished, five of them below 133.32 MHz. `tx_sclk`
misses in every run, before and after, in the framer (`u_tx`) and the packet
FIFO's read side, which the change does not touch, so its figures move with
placement only.

The scheduler's unit test (`make unit-test`) passes, and a copy of it built
for the transit variant passed on seeds 1 to 3 (not part of the make target).
With seed 1 the decision trace (cycle and queue of every `obs_sched`) of the
change is the same as that of a05138b in both variants, 28,791 and 28,922
decisions. Planted on copies and taken out again, a `pending_settled` held
at 1, a limit of 1,603 bytes in its test, `credit_ok` one byte too loose and
an E = 1 bit set at E = 2 each fail the unit test, and `credit_room` one byte
too loose fails it in access only. Dropping the write-stage decrement from
`quiet` was not caught. The test then still passed with other decision
times, so that hold is not covered by the unit test. `make lint` is clean,
and `make test` gave 88 passed and the 2 known misses. Of `make test-full`,
the two 48-byte `full_rate` lines, both `engine_rate_chain` lines and all six
`engine_rate_spread` lines passed (2.078 to 2.085 Mpps per downlink on the
spread lines, as before). The two 26-byte lines fail as listed, at 3.037 to
3.038 Mpps (access `full_rate`) and 2.994 to 2.995 Mpps (`engine_rate_26`).
The hierarchical full-chip synthesis, the queue manager and the full-chip
runs were not run for this change.


## 18 Port-side clocks on a05138b

The downlink, uplink and SRAM controller were placed out of context on
a05138b, whose source is that of the full-chip run at 3d8b58f, and again
after the changes below, each in its own build folder, seeds side by side,
two processes at a time:

```
make BUILD=<dir> <dir>/ports/downlink_{access,transit}_ooc.json <dir>/ports/uplink_ooc.json
make BUILD=<dir> SEED=<n> <dir>/ports/<unit>_ooc_s<n>.log
make BUILD=<dir> <dir>/qm/sram_ctrl_s<n>.log
```

The last line is the SRAM controller rule of `make ooc-qm`. Access seed 3
of the downlink was also placed by hand with the same nextpnr command and
`--sdf`, before and after, and its endpoints were grouped with
`flow/setup_paths.py` through a wrapper, kept outside the repository, that
gives each register the clock of its clock pin in the synthesized netlist.

### 18.1 Causes and changes

On the full chip the failing `tx_sclk` endpoints between a framer and its
packet FIFO were not in the block RAM itself. They are the framer's two
prefetch words, which synthesis names after the RAM outputs they load
from. Their 64 data inputs come from the block RAM, while their clock
enable (the word taken, the arriving word), their load select and their
reset come from the framer, so in the full chip one of the two sides is
far from them. A word now lands from the block RAM's
output register in a register without enable or reset, and the ring loads
from it a clock later. The room test counts the third read in flight, so a
freed slot refills four clocks after the word is taken, against the eight
clocks in which the other word is unpacked. The ring's words take no reset.
The record FIFO's read enable had the held and pending flags and the FIFO's
three empty terms behind it, two LUTs in front of the FIFO's read side. The
read wish is now a register of its own, one clock later after a release.
On the seed 3 runs the paths from the framer into the FIFO cells went from
−0.369 ns worst slack (6 levels, 3 endpoints within 0.5 ns) to +0.564 ns
(2 levels, none within 0.5 ns), and those from the FIFO cells into the
framer from +0.363 to +0.936 ns.

The packet FIFO's read pointer took its restart copy through the Gray
decode of the synchronized write pointer (six levels into `rd_bin` on the
transit seed 2 run of the first step). With STEP_STAGE the copy now comes
from registers a clock late, and the same holds for the write side under
the new WRITE_STAGE option.

The read-data FIFO of the SRAM controller wrote its block RAM through five
levels, from the ready synchronizer and the far-side settle test through
the usable test and the full compare (sram seed 2 of the first row below,
4.53 ns into ADA0). WRITE_STAGE registers the ready and far-side flags and
the full compare for both outcomes of the write, and holds the write
pointer plus one. Without the held step the registered compare put the
increment and its Gray code in front of the full register, and every seed
lost 14 to 30 MHz (second row). The command and write-data FIFOs had the
same shape on their `sram_clk` read sides (seed 4 of the third row, far-side
test into `rd_bin`), and now use EMPTY_STAGE and STEP_STAGE.

In the uplink the MTU test was an 11-bit compare of the byte count in front
of the word-store decision (six levels, port 0 on seeds 1 and 3). A flag
that follows `packet_bytes == MTU_IN - 1` replaces it. The lane search
compared the registered symbol with K_TRAIN and the lock run with 31 in
front of the lock, phase and run registers (port 3, seed 3). Both are now
flags registered beside their values. Simulation checks compare each flag
with its value every clock.

### 18.2 Results

The `tx_sclk` and `core_clk` figures of the downlink are given below in
MHz, target 186.71 and 133.32. The landing step is the first build, without
the registered restart copies. Its seeds 2 and 3 ran on a netlist made again
after a change of the FIFO's write side that leaves the downlink's
instances with the same logic.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Access, 3d8b58f source | 174.49 / 139.61 | 175.44 / 136.00 | 164.83 / 137.48 | 176.90 / 133.62 |
| Access, landing step | 179.57 / 143.00 | 182.45 / 128.30 | 183.55 / 134.66 | not run |
| Access, final | 176.40 / 141.48 | 169.81 / 149.63 | 162.71 / 142.71 | 182.85 / 130.34 |
| Transit, 3d8b58f source | 177.78 / 134.07 | 178.73 / 130.06 | 179.73 / 130.33 | 161.58 / 125.96 |
| Transit, landing step | 172.21 / 121.17 | 167.14 / 132.82 | 185.63 / 117.44 | not run |
| Transit, final | 173.64 / 123.32 | 180.73 / 132.17 | 183.25 / 134.14 | 163.69 / 129.45 |

No seed meets `tx_sclk` before or after. The means over four seeds are
172.92 and 172.94 MHz (access) and 174.46 and 175.33 MHz (transit), so the
spread between seeds hides any change of the limit. The worst paths after
the change lie inside the packet FIFO's read side, from the read pointer
through the increment and Gray code of the held step into `rd_gray_step`
(access seeds 1 and 3, transit seeds 1 and 3), in the framer, from its
state and the byte pop through four or five levels into the framer state,
the staged symbol and the idle and frame counters behind the start
decision (access seeds 2 and 4, transit seed 2), and in the port state
behind the core-down synchronizer (transit seed 4). The endpoint groups of
access seed 3 are:

```
before   -0.711 ns  6 levels  g_port[3].u_tx.listening -> g_port[3].u_tx.emit_sym
before   -0.369 ns  6 levels  g_port[3].u_tx.word_take -> g_port[3].u_data_fifo.rd_bin
after    -0.790 ns  4 levels  g_port[2].u_data_fifo.rd_gray -> g_port[2].u_data_fifo.rd_gray
after    -0.566 ns  5 levels  g_port[3].u_tx.emit -> g_port[3].u_tx.draining_next (14 endpoints)
```

The signal names after the arrow are those that synthesis gave the cells,
and the 14 endpoints of the last line are the clock enables of the idle and
frame counters. The downlink's `core_clk` lies in the scheduler, which this
work did not change.

The uplink's `rx_sclk` figures are given below in MHz per port, target
186.71, with the number of ports met.

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Met | core_clk |
|---|---:|---:|---:|---:|---:|---:|
| Seed 1, 3d8b58f source | 186.74 | 197.78 | 182.02 | 176.99 | 2 | 139.66 |
| Seed 2, 3d8b58f source | 193.20 | 193.69 | 178.60 | 188.08 | 3 | 137.89 |
| Seed 3, 3d8b58f source | 179.82 | 196.16 | 188.82 | 174.67 | 2 | 138.50 |
| Seed 4, 3d8b58f source | 195.66 | 190.55 | 186.22 | 188.86 | 3 | 146.01 |
| Seed 1, final | 177.02 | 192.49 | 187.30 | 193.27 | 3 | 135.32 |
| Seed 2, final | 182.72 | 192.23 | 194.17 | 200.36 | 3 | 142.84 |
| Seed 3, final | 179.37 | 185.94 | 196.39 | 183.52 | 1 | 135.96 |
| Seed 4, final | 186.01 | 181.03 | 187.30 | 190.84 | 2 | 141.34 |

The ports meet the target 10 times in 16 before and 9 times after, and the
worst port of each seed moves from 174.67 to 186.22 MHz to 177.02 to
182.72 MHz (mean 179.12 to 180.04 MHz), so this is no clear gain either.
The worst port after the change is port 0 on seeds 1 to 3, limited by the
credit count (`freed` and its sent-count repair) through five or six LUT
levels, which was not changed.

The SRAM controller's figures are given below in MHz, `sram_clk` /
`core_clk`, targets 177.81 and 133.32.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3d8b58f source | 190.01 / 153.89 | 176.06 / 151.24 | 180.25 / 153.23 | 174.16 / 150.72 |
| Registered full compare, no held step | 160.31 / 146.56 | 166.44 / 138.35 | 169.32 / 136.59 | 165.32 / 151.47 |
| WRITE_STAGE on the read-data FIFO | 185.98 / 146.20 | 184.74 / 152.93 | 189.39 / 145.75 | 167.62 / 144.72 |
| Final, with the read-side options | 187.55 / 142.39 | 193.31 / 150.74 | 180.54 / 149.12 | 188.68 / 152.28 |

Every seed of the final netlist meets both clocks, against two of four
before, and the lowest `sram_clk` seed rises from 174.16 to 180.54 MHz. No
worst path runs through a FIFO any more. The second row was not kept.

The out-of-context netlists change as given below (cells of the top level
after `synth_ecp5 -nowidelut`).

| Unit | LUT4 | CCU2C | FF |
|---|---|---|---|
| Downlink, access | 10,227 → 9,952 | 1,482 → 1,482 | 7,914 → 8,302 |
| Downlink, transit | 11,582 → 11,691 | 1,438 → 1,438 | 8,189 → 8,580 |
| Uplink | 5,028 → 5,013 | 960 → 960 | 5,942 → 5,962 |
| SRAM controller | 887 → 946 | 133 → 143 | 1,770 → 1,852 |

### 18.3 Checks

`make lint`, `make unit-test` and `make flow-selftest` pass. `make test`
passed 88 cases with the 2 known misses. The 48-byte lines of
`tests/cases/full.list` (`full_rate` at 48 bytes, every `engine_rate_chain`
and `engine_rate_spread` line, both variants) and the 49-byte line pass.
The two 26-byte lines fail as listed in the known issues, at 3.031 to
3.038 Mpps per port (access `full_rate`) and 2.994 to 2.995 Mpps
(transit `engine_rate_26`, 2.994 Mpps in the known issues). The access
26-byte line was not run on the 3d8b58f source here, so its figure has no
comparison of its own. The FIFO options unit test runs WRITE_STAGE,
and its write-step and full-write checks fired on copies of the FIFO
without the step refresh and with the full compare of the current pointer
only. On copies of the source with one fault each, `access/ipv4_mix`
stopped on the new checks of the lane's run flag (a flag set one step
early) and K_TRAIN flag (no match at the fourth bit position), the
uplink's MTU flag (set at 2 bytes) and the framer's record read wish
(without the held term). The full chip was not placed with this source,
so neither the routed crossing check nor hold was run, and the I/O cells
were replaced by their stand-ins as before.


## 19 Leaf word buffer and window registers on a05138b

The access image's divergence lies around EBR row 22, where the IPv6 leaf
holds 2,594 of 6,181 cells (`runs/2026-12-24-1100-access-routing-d069c2c.md`).
Synthesized alone, the IPv6 leaf took 4,011 LUT4 and 4,071 FF. Tying off
its encoders took 1,272 LUT4 out of it, and dropping the decoded-row load
of its word buffer 1,129 LUT4, so these two selects were the target. The
word buffer cannot move to LUT RAM, because both rows are written to the
blocks from it in one cycle and a decoded row enters it in one cycle.

The rework gives each row a half of the buffer that starts on a word,
repacks the stream at the word that holds the end of row 0, loads decoded
rows into the high half only and turns the buffer by half its length
between the rows (18 cycles for IPv6, 6 for IPv4). The encoders read a
plain copy of the high half. The window then limited both seeds, so its
far-word write and the select of the active store's done flag are now
registered as well. Each netlist was made with `make synth-lookup` and
placed with the rule of `make ooc-lookup`, seeds 1 and 2 side by side, on
a shared machine with a load of 14 to 17.

| Run | LUT4 | FF | CCU2C | Seed 1 | Seed 2 |
|---|---:|---:|---:|---:|---:|
| a05138b | 11,263 | 11,609 | 1,226 | 133.78 MHz | not routed in 30 min |
| Turn, encoders on the high half | 10,004 | 10,905 | 1,235 | 118.23 MHz | 118.44 MHz |
| Encoders on a copy, far write registered | 10,066 | 11,691 | 1,235 | 131.77 MHz | 115.45 MHz |
| Done flag registered (kept) | 10,024 | 11,692 | 1,235 | 132.43 MHz | 124.29 MHz |

Seed 2 of a05138b was still in router1 with about 5,100 unrouted arcs when
the limit ended it. The same netlist routed at 121.52 MHz in section 9,
whose seed 1 figure it repeats to the digit. The limiting paths of the
kept netlist lie in the walk, not in the leaf or the window:

```
seed 1: Info: 2.69 ns logic, 4.86 ns routing   (u_v4_nodes second decoder into the node compare)
        ERROR: Max frequency for clock 'core_clk': 132.43 MHz (FAIL at 133.33 MHz)
seed 2: Info: 1.27 ns logic, 6.77 ns routing   (u_launch.phase into the u_v6_lower read address)
        ERROR: Max frequency for clock 'core_clk': 124.29 MHz (FAIL at 133.33 MHz)
```

The first two reworks were limited by the window (far-word write decode
into the LUT RAM write enables at 8.46 and 8.44 ns, then the done select
into the stream registers at 7.59 and 8.66 ns). The copy register was added
because an earlier layout of the same kind, with the encoders on the buffer
itself, had raised the buffer's overused wires in the dense-region test of
the Lookup unit document, section 10. The kept netlist saves 1,239 LUT4
against a05138b, and nextpnr packs it into 14,774 TRELLIS_COMB cells
against 15,983, 1,209 fewer.

Both netlists were also placed in the dense region of the Lookup unit
document, section 10 (columns 56 to 125, rows 60 to 94, HeAP placer,
router2, seed 1, two threads). The region is fuller than in the runs
recorded there, because the unit has grown since.

| Netlist | LUT sites of the region | Placed wire length | Fewest overused wires (iteration) |
|---|---:|---:|---:|
| a05138b | 15,983 of 17,664 (90.5 %) | 241,555 | 18,804 (6) |
| Kept netlist | 14,774 of 17,664 (83.6 %) | 189,861 | 12,143 (7) |

Both runs rose again after their lowest count and were stopped, a05138b at
iteration 7 (19,216) and the kept netlist at iteration 12 (14,769). Neither
routes at this density, so the table shows only that the kept netlist
needs fewer wires in the same box, largely because it has fewer cells in
it. Which signal groups carry the overuse was not taken from these runs.

Not checked: the access image was not placed with this lookup, so its fill
and routing are not known; the transit lookup and both policers were
synthesized but not placed; hold was not analysed. Seed 1 is 1.35 MHz
below the figure of a05138b.


## 20 Downlink FIFO step and write side on d397627

Written by hand. After section 18 the packet FIFO's read side still
limited `tx_sclk` on four of the eight downlink runs, through the refresh
of the held step (read pointer, increment, Gray code and select into
`rd_gray_step`), and the `core_clk` write side limited access seeds 1 to 4
and transit seed 2, from the reader's settle test through the write enable
into `wr_bin`.

### 20.1 Changes

- A new `async_fifo` option, STEP_AHEAD, holds the read pointer plus two
  beside the held step. A read loads the step from it and increments it, so
  every increment ends in a register and every Gray encode starts from one.
  The step registers take two clocks to follow a restart copy, so the
  registered block of the empty test lasts a clock longer.
- Both downlink FIFOs now set STEP_AHEAD and WRITE_STAGE. Under
  WRITE_STAGE the level is gated by the registered flags that also refuse
  writes, not by the settle test itself.

The first build had WRITE_STAGE with the level still gated by the
unregistered settle test. Its `core_clk` worst path moved into that gate
and the level subtract behind it (access seed 1, 134.37 MHz, and transit
seed 1, 131.34 MHz):

```
logic  0.21  1.40 Source g_port[3].u_data_fifo.u_rd_ready_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z.F
logic  0.21  2.35 Source g_port[3].u_data_fifo.wr_far_now_LUT4_Z.F
logic  0.21  7.32 Source g_port[3].u_data_fifo.wr_far_now_LUT4_D_Z_CCU2C_S1_S0_LUT4_C_Z_CCU2C_A1_COUT_LUT4_D.F
```

The second build gates the level with the registered flags, and its
figures are the ones given below.

### 20.2 Results

The downlink netlists (`make ports-ooc` rules, one build folder, seeds 1
to 4, two processes at a time) gave the following clocks in MHz, `tx_sclk`
/ `core_clk`, against 186.71 and 133.32. The rows for d397627 are the final
rows of section 18.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Access, d397627 | 176.40 / 141.48 | 169.81 / 149.63 | 162.71 / 142.71 | 182.85 / 130.34 |
| Access, first build | 175.65 / 134.37 | 179.40 / 137.14 | not run | not run |
| Access, change | 173.46 / 143.68 | 164.39 / 150.49 | 183.28 / 150.92 | 175.32 / 151.61 |
| Transit, d397627 | 173.64 / 123.32 | 180.73 / 132.17 | 183.25 / 134.14 | 163.69 / 129.45 |
| Transit, first build | 181.95 / 131.34 | 179.12 / 126.60 | not run | not run |
| Transit, change | 183.55 / 136.33 | 181.06 / 132.94 | 181.95 / 128.47 | 176.09 / 137.87 |

No seed meets `tx_sclk`, before or after. The mean over the four seeds
moves from 172.94 to 174.11 MHz (access) and from 175.33 to 180.66 MHz
(transit), and the lowest transit seed from 163.69 to 176.09 MHz. No worst
`tx_sclk` path of the eight runs passes through a FIFO any more. All of
them lie in the framer (`u_tx`), from the pair queue level, the drain flag,
the emit or the port state through five or six LUT levels into the framer
state, the staged symbol, `pair_take` or the word count:

```
access s1   g_port[0].u_tx.draining_next (flop) -> g_port[0].u_tx.framer   6 levels  173.46 MHz
transit s4  g_port[2].u_tx.level_next (flop)    -> g_port[2].u_tx.word_count_next   5 levels  176.09 MHz
```

The framer change proposed for these paths (the idle and frame counters
stepped a clock late) was not made, so `tx_sclk` stays a listed miss out of
context. Note that the counters' clock enables are not the worst endpoints
of these runs, so that change alone would not clear them.

Every access seed now meets `core_clk` (lowest 143.68 MHz, against 130.34
MHz on seed 4 before). Transit meets it on seeds 1 and 4 and misses on
seed 2 (132.94 MHz) and seed 3 (128.47 MHz). The `core_clk` worst path of
all eight runs lies in the scheduler (`u_sched`: decision hold, deficit
amount, beam pick), in the rewrite's packet count (access seed 2) or in the
register read mux (access seed 4), and none lies in a FIFO. The scheduler
was not changed here.

The netlists change as given below (cells of the top level after
`synth_ecp5 -nowidelut`).

| Unit | LUT4 | CCU2C | FF |
|---|---|---|---|
| Downlink, access | 9,952 → 10,103 | 1,482 → 1,302 | 8,302 → 8,524 |
| Downlink, transit | 11,691 → 11,537 | 1,438 → 1,262 | 8,580 → 8,763 |

### 20.3 Checks

`make lint`, `make unit-test` and `make flow-selftest` pass. The FIFO
options testbench now runs READ_GAP 0 and 1, each with STEP_AHEAD 0 and 1.
A copy of the FIFO whose held second step is loaded without its increment
failed the testbench's new step check and the cell's own simulation check.
A copy without the longer block after a restart copy passed. The restart
copy takes the same pointer for 15 clocks or more, so the held registers
have long caught up when the block drops, and that clock is not covered by
any test. `make test` gave 88 passed with the 2 known misses. Of
`tests/cases/full.list`, both 48-byte `full_rate` lines, both
`engine_rate_chain` lines and all six `engine_rate_spread` lines passed
(2.070 to 2.085 Mpps per downlink on the spread lines). The 49-byte and
26-byte lines were not run. The full chip was not placed with this source,
so neither the routed crossing check nor hold was run. The SRAM
controller was not placed again. Its read-data FIFO uses WRITE_STAGE, whose
level gate changed, but it leaves that level unconnected.


## 21 Queue manager take, packer placement and downlink read on aea5efd

Written by hand. The release run at 4933aa2 left transit `core_clk` at
58.84, 61.43, 50.64 and 59.05 MHz on seeds 1 to 4. The worst endpoints of
those routed runs were traced back through the synthesized netlist to the
source line of every cell on the path, because the cell names that Yosys
gives after flattening often name a signal of another unit (the path that
the setup report lists as `u_rewrite.take -> u_engine.head_post_data`
starts and ends inside `qm_unpack`). The groups below held the worst
endpoints of at least one seed.

| Start → end (source) | Transit s1 | s2 | s3 | s4 | Access s1 |
|---|---:|---:|---:|---:|---:|
| `qm_unpack` count → take → window enable | −6.74 | −6.28 | −7.31 | −5.86 | −4.68 |
| `qm_packer` state → byte placement → accumulator | −5.20 | −5.98 | −9.75 | −4.51 | −5.53 |
| Downlink register stage → read mux | −4.83 | −4.24 | −5.82 | −6.91 | −7.90 |
| `qm_engine` port stage → scheduler request | −7.00 | −5.38 | — | −6.94 | — |
| `qm_engine` word return → `qm_unpack` buffer | −4.86 | — | −8.05 | −4.54 | −5.88 |

Slack is in ns against 10 ns. A dash marks a group that was not among the
forty worst groups of that run with endpoints below −3 ns (transit) or
−4 ns (access).

### 21.1 Causes and changes

- In `qm_unpack` the take of an output word compared the 11-bit remaining
  count with 8 on a carry chain, added the byte count to the window offset
  on a second chain and compared the sum with 9 on a third, and the take
  then enabled the window and output registers. The tests remaining ≠ 0
  and remaining ≥ 8 are now registers stepped beside the count, and the
  fit and retire tests of a take of fewer than eight bytes are read from
  two 128-entry tables of offset and count. `finished` now reads the
  register as well. This file belongs to the queue manager and the change
  is kept to these lines.
- In `qm_packer` every accumulator slot subtracted the kept count from its
  index and compared the result with the appended byte count, after emit
  and take had chosen both. The slots and the byte that each one takes are
  now decoded from the count register for both outcomes of emit, so emit,
  take and bypass only select among finished terms, and the new count is
  chosen among sums formed from registers.
- The downlink register read decoded the 16-bit address and gated 36
  sources in the clock of the request. The first clock now registers one
  select per source, and the second ORs the gated sources into the read
  data. The acknowledge still comes two clocks after the request, but the
  counters are sampled one clock later than before.

The path from the engine's port stage into the scheduler's request
registers (`deq_ready`) was not changed. It runs ten levels inside the
engine before it leaves it, and the scheduler adds one.

### 21.2 Checks

The new `qm_packer` was proved equal to the one of aea5efd in both variants
with Yosys (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`,
`equiv_status -assert`, 531 and 581 equivalence cells). A first version
whose slot tables covered count values up to 17 only failed that proof on
64 accumulator bits, because the count register can hold values that the
design never reaches, so the tables now cover every value of the 5-bit
count. No proof was run for `qm_unpack`, which has two registers more. A
simulation check there compares both flags with the count in every clock,
and a copy that cleared the nonzero flag after a take from 9 to 15 bytes
stopped transit `mpls_mix` on it after 167 µs.

`make lint` passed. `make unit-test` passed once its three tests that
had timed out on a loaded machine (the `secded` and `lookup_leaf` builds
and the `link_crc` run) were run again alone. The CI list, run per variant
with `tb/run_cases.py` rather than `make test`, gave 88 passed and the two
known misses. Of `tests/cases/full.list` both 48-byte `full_rate` lines,
both `engine_rate_chain` lines and all six `engine_rate_spread` lines
passed (2.070 to 2.085 Mpps per downlink on the spread lines). The 26-byte
lines failed as before at 3.031 to 3.038 Mpps (access) and 2.994 to 2.995
Mpps (transit), and the 49-byte line passed.

No unit was placed out of context. The queue manager netlist
(`build/qm/qm_v1.json`, `synth_ecp5 -nowidelut`) grew as given below,
where the unit rows come from each module synthesized alone.

| Netlist | LUT4 | CCU2C | FF |
|---|---|---|---|
| `qm_packer`, transit | 1,262 → 1,497 | 75 → 19 | 317 → 317 |
| `qm_unpack`, transit (one port) | 856 → 889 | 19 → 18 | 390 → 392 |
| Queue manager, transit | 16,519 → 16,931 | not compared | not compared |

The queue manager row before the change is the figure of 4933aa2.

### 21.3 Full chip

The transit image with these changes reached `core_clk` 62.66, 61.71,
59.23 and 62.30 MHz on seeds 1 to 4, against 58.84, 61.43, 50.64 and
59.05 MHz at 4933aa2, so 63.44 MHz is still not met
(`2026-12-25-0520-core-clk-trial.md`). The worst group of seeds 2 to 4
now runs from the engine's head path through the push of an unpacker
into its window registers.

## 22 Framer resets and prefetch words on aea5efd

Written by hand. On the access full chip at 4933aa2 (seed 1, 108.24 MHz on
`tx_sclk`) the worst 441 failing `tx_sclk` endpoints came from two causes.
The first was the port reset `tx_port_rst`, one register that reset the
framer, the prefetch and the read sides of both FIFOs, and whose net also
fed the FIFOs' pointer copy test. The packet FIFO's read side sat by its
block RAM, far from the framer:

```
-2.097 ns  1 level  8.215 ns routing  g_port[0].u_tx.tx_port_rst -> g_port[0].u_data_fifo.rd_gap/LSR
           tx_port_rst (23,65) -> rd_side_rst LUT (44,19) 5.66 ns -> rd_gap (89,19) 2.56 ns
-1.948 ns  2 levels 8.214 ns routing  g_port[0].u_tx.tx_port_rst -> g_port[0].u_data_fifo.rd_bin/CE
-1.024 ns  0 levels                   g_port[0].u_tx.tx_port_rst -> g_port[0].u_tx (LSR)
```

The second was the load of the two prefetch words, whose 64 data inputs
each chose between the landed word and the word shifted by a byte, with a
clock enable and select decoded from the word count, the byte queue's space
and the head and tail flags (3 levels, up to 7.46 ns of routing from
`word_count` into `words[0]`, and from `landed_valid` into `words[1]`).

### 21.1 Changes

- The framer and the prefetch each reset from a register copy of the port
  reset, loaded with the same next value (`tx_port_rst` is high exactly in
  DOWN). A simulation check compares the three every clock. `keep` stops
  synthesis from merging the copies.
- Each FIFO read side takes its reset from a register of its own in
  `downlink.sv`, loaded from `tx_port_rst` a clock late and set at once by
  `tx_rst`. The prefetch's two read requests now reset low, so no read is
  made in the clock in which the framer is held and the FIFOs are not. The
  FIFOs are blocked for their 16-clock restart after the release, so the
  first read after a port reset comes one clock later and no other cycle
  moves.
- The prefetch words are only loaded, with a load flag per word registered
  a clock early from the FIFO's read data flag. The byte to unpack is marked
  by a one-hot pick over the sixteen bytes of both words, which follows the
  head flag and byte index (a simulation check compares them every clock),
  and the byte is an AND-OR of the words under the pick. The first build
  picked it with a 16-way mux of the head flag and byte index, which put
  five LUT levels between `byte_index` and `byte_stage` (transit seed 1,
  176.90 MHz).

### 21.2 Results

The downlink netlists were made and placed with the `make ports-ooc` rules,
each build in its own folder on a source copy, two processes at a time, on
a machine with a load of 25 to 35. The `tx_sclk` and `core_clk` figures are
given below in MHz, against 186.71 and 133.32. aea5efd was placed on seed 1
only, and the rows of section 20 (d397627 with STEP_AHEAD and WRITE_STAGE,
whose read sides match aea5efd) stand beside it for the other seeds.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Access, section 20 | 173.46 / 143.68 | 164.39 / 150.49 | 183.28 / 150.92 | 175.32 / 151.61 |
| Access, aea5efd | 178.03 / 141.42 | not run | not run | not run |
| Access, byte mux | 178.95 / 153.54 | not run | not run | not run |
| Access, kept | 185.32 / 150.76 | 194.51 / 143.06 | 187.58 / 134.54 | 186.39 / 135.08 |
| Transit, section 20 | 183.55 / 136.33 | 181.06 / 132.94 | 181.95 / 128.47 | 176.09 / 137.87 |
| Transit, aea5efd | 178.44 / 137.57 | not run | not run | not run |
| Transit, byte mux | 176.90 / 133.56 | not run | not run | not run |
| Transit, kept | 179.89 / 132.61 | 185.08 / 141.32 | 187.93 / 135.89 | 170.91 / 142.31 |

Access meets `tx_sclk` on seeds 2 and 3 and transit on seed 3, where none
of the eight runs of section 20 met. Over four seeds the access mean rises
from 174.11 to 188.45 MHz and its lowest seed from 164.39 to 185.32 MHz.
The transit mean stays at 180.66 and 180.95 MHz, and its lowest seed falls
from 176.09 to 170.91 MHz (seed 4), so the target is still missed on five of
the eight runs and remains a listed miss out of context. The worst
`tx_sclk` path of every kept run that misses lies in the framer, through
five or six LUT levels of the emit and symbol choice into the pair queue
level, the staged symbol or the framer state:

```
access s1   g_port[2].u_tx.draining_next… -> g_port[2].u_tx.level_next…  5 levels  1.50 ns logic  3.90 ns routing
transit s1  g_port[0].u_tx.emit_sym…      -> g_port[0].u_tx.staged_sym   5 levels  1.50 ns logic  4.06 ns routing
transit s2  g_port[0].u_tx.emit_sym…      -> g_port[0].u_tx.framer       6 levels  1.71 ns logic  3.69 ns routing
transit s4  g_port[2].u_tx.emit…          -> g_port[2].u_tx (counter)    5 levels  1.50 ns logic  4.35 ns routing
```

The names are the cell names that nextpnr reports, which synthesis derives
from nets near the register. The source registers of these paths were not
traced further. The pair queue level could be chosen by the emit last
between two sums made without it, as the room flag already is, and the
framer state and symbol choice would need the same treatment or a
registered decode of the state. Neither was tried here. No worst `tx_sclk`
path of the kept runs passes through a FIFO. Every kept access run meets
`core_clk`. Transit misses it on seed 1 (132.61 MHz), whose `core_clk` logic
this change leaves alone.

The netlists change as given below (cells of the top level after
`synth_ecp5 -nowidelut`).

| Unit | LUT4 | CCU2C | FF |
|---|---|---|---|
| Downlink, access | 10,310 → 9,884 | 1,302 → 1,302 | 8,524 → 8,612 |
| Downlink, transit | 11,565 → 11,676 | 1,262 → 1,262 | 8,761 → 8,851 |

The full chip of the kept netlist is summarized in
`2026-12-25-0520-framer-resets.md`.

### 21.3 Checks

`make lint`, `make unit-test` and `make flow-selftest` pass. The downlink,
reset and port-down cases of `tests/cases/ci.list` (`downlink_abort_sync`,
`downlink_retrain_holdoff`, `reset_tx`, `reset_tx_mid_record`,
`reset_tx_phases`, `reset_first_access`, `reset_core`,
`modulator_loss_long_write`, `modulator_silent`,
`engine_port_down_mid_record`, `engine_page_change_down`,
`engine_long_port_lost`, `engine_credit_stalled_port`, `stall_credit`,
`ipv4_mix` and `b2b_queue`, 28 runs over both variants) passed. Every line of
`tests/cases/full.list` was run: both 48-byte `full_rate` lines, the 49-byte
line, both `engine_rate_chain` lines and all six `engine_rate_spread` lines
passed (2.070 to 2.085 Mpps per downlink on the spread lines), and the two
26-byte lines failed as listed in the known issues, at 3.031 to 3.038 Mpps
(access) and 2.994 to 2.995 Mpps (transit), the figures of section 18. The reset copy check stopped `access/reset_core` on a copy of
the framer whose copies missed the core hold term, and the byte pick check
stopped `access/ipv4_mix` and `access/reset_core` on a copy that moved the
pick to the wrong word after a word's last byte. The CI case list of
`make test` passed 88 cases with the 2 known misses on a testbench build of
this source. No check covers the clock in which the framer is held and the
FIFO read sides are not, beyond the reset cases above.

## 23 SRAM core FIFO options on aea5efd

Written by hand. The release run at 4933aa2 lost `sram_clk` on the full
chip (transit 94.34 to 119.40 MHz, access seed 1 123.67 MHz), and the
failing endpoints of every seed lay in the read-data FIFO's write side.
They start at the registered ready and far-side flags of WRITE_STAGE
(`wr_ready_held`, `wr_far_held`) and end in the registered full compare
(6 to 7 levels) or the block RAM's write enable (2 levels), each with one
route of about 3.8 ns across the die. `wr_far_held` also entered the usable
test of the command sequencing, so the placer put both flags beside the
sequencing. On transit seed 2 `sram_rst` reached the same full compare
through the restart copy (4 levels, −1.45 ns), and the sequencing's queue
room took 8 to 9 levels from `write_ok` and `read_ok` through the issue
decision into `cmd_room`.

### 21.1 Changes

- The usable test takes the read-data FIFO's far-side test through a
  register of its own (`rdf_far_held`), so the FIFO's flag has no load in
  the sequencing.
- The read-data FIFO's write side takes `sram_rst` through a register of
  its own (`rdf_rst`), released a clock later. It loads `sram_rst` rather
  than zero, because with a constant input synthesis merged it with
  `pad_reset`, which feeds the pad slices.
- `cmd_room` is worked out for both outcomes of `head_take`, which then
  only selects one. A Yosys equivalence run (`equiv_make`, `equiv_simple`,
  `equiv_induct`) proved the new `sram_core` equal to one with the old
  expression, and failed on a copy with the taken-side bound changed from
  3 to 2.
- The read-data FIFO no longer sets WRITE_STAGE. The command and
  write-data FIFOs keep EMPTY_STAGE and STEP_STAGE.

The first build kept WRITE_STAGE with the other three changes. Its transit
seed 1 run gave 106.34 MHz (record `2026-12-25-0400-transit-s1.md`), with
the same path from `wr_ready_held` beside the sequencing (tile 112,16)
into the full compare beside the block RAM (121,68), 7 levels and 3.94 ns
on one route. WRITE_STAGE was then dropped, which is the netlist below.

### 21.2 Results

`make sram-ooc SRAM_SEEDS="1 2 3 4"` gave the clocks below in MHz,
`sram_clk` / `core_clk`, targets 177.81 and 133.32. The aea5efd row ran on
a plain export of that commit in a build folder of its own.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| aea5efd | 189.11 / 147.73 | 188.01 / 153.19 | 196.31 / 140.04 | 189.72 / 154.51 |
| First build, WRITE_STAGE kept | 186.88 / 150.65 | 192.83 / 147.47 | 182.32 / 147.86 | 186.32 / 152.00 |
| Change | 184.50 / 148.48 | 178.86 / 153.26 | 186.25 / 152.63 | 194.21 / 154.39 |

Every seed meets both clocks in each row. Out of context the core part and
the FIFOs are placed together, so these runs cannot show the loss of the
full chip, and the spread between seeds is larger than any difference
between the rows. The worst `sram_clk` path of the first build ran from the
current-command register (seed 1) or from `write_ok` and `read_ok` (seed 3)
through six levels into the current-command register, which the queue
room change does not touch. After the change the worst path runs through
five levels, from the queue registers or `write_ok` and `read_ok` into the
current-command register (seeds 1, 2 and 4) and, on seed 3, from the
far-side settle test of the command or write-data FIFO through the usable
test into `write_ok` and `read_ok`. The full-chip figures are in
`2026-12-25-0515-sram-write-side.md`.

The netlists change as given below (cells of the top level after
`synth_ecp5 -nowidelut`).

| Run | LUT4 | CCU2C | FF |
|---|---|---|---|
| aea5efd | 942 | 143 | 1,852 |
| First build | 960 | 143 | 1,854 |
| Change | 950 | 139 | 1,820 |

### 21.3 Checks

`make lint` and `make unit-test` (7 passed, and the FIFO options testbench
in all four settings) pass on the final source. `make test TB_JOBS=4` gave
88 passed with the 2 known misses, `engine_sram_stages_max` on both images
included. The SRAM cases of the CI list (`reset_sram`, `reset_core`,
`reset_first_access`, `engine_sram_loss_held`, `read_before_write`,
`engine_one_page`, `b2b_queue`) also passed alone on both builds. All of
`tests/cases/full.list` ran on both builds with the same report to the
digit. Every 48-byte line and the 49-byte line pass (2.070 to 2.085 Mpps
per downlink on the spread lines), and the 26-byte lines fail as listed, at
3.031 to 3.038 Mpps (access) and 2.994 to 2.995 Mpps (transit). These runs
cover the clock that the SRAM side now takes to come back after a restart.
No new check was written, so none was planted. The final comment wording
of `rdf_rst` was changed after these runs, with no change of logic.

## 24 Uplink buffer sites on aea5efd, not placed out of context

Written by hand. The uplink's `rx_sclk` misses of the full-chip run at
4933aa2 come from placement (`2026-12-25-0525-uplink-buffer-sites.md`),
and the change holds each uplink frame buffer at its port's pins through
`constraints/ebr_access.txt` and `constraints/ebr_transit.txt`. The
out-of-context runs read neither the pin file nor these tables, and the
uplink RTL is that of section 18. The uplink netlist of aea5efd was
synthesized again with the `make ports-ooc` rule and has the same 12,071
cells under the same names as the netlist of the final rows of section 18,
so those rows (177.02 to 182.72 MHz for the worst port, 9 of 16 port
clocks met) stand for this tree. No out-of-context seed was placed again.

## 25 Queue manager word paths on aea5efd

Written by hand. The engine's prefetch of the next record left three
sources of 72 bits in each port's push select (SRAM word register, head
RAM output and held head word) and a fourth in front of them, the staged
word register, which also took the tail word's copy through a select of
its own. Two changes of `qm_engine.sv` remove the two extra selects
without moving a cycle.

- Each port's head word register is loaded from the head RAM's decoded
  word (`rdata_next`, new outputs of `qm_shared_ram`) in the cycle that the
  RAM's output register takes it, for every engine read returning to the
  port. The owner of that return is the head register's owner two cycles
  earlier. A head word pushed on its return then comes from the same
  register as a held one.
- Each port keeps its own SRAM word register, loaded with every word of
  the port in the cycle that the return register takes it. The staged word
  stays in it, because no other word returns to the port while it is
  held, and the tail word's copy goes into a register of its own.

A new simulation assertion compares every pushed word with its source as
the earlier RTL took it. A copy that loads the head word register one
cycle late stops `engine_one_page` (access) with
`qm_engine: word pushed to port 1 differs from its source`.

### 21.1 Results

`make synth-qm` gives the following counts.

| Variant | LUT4 before | LUT4 after | FF before | FF after | CCU2C before | CCU2C after |
|---|---:|---:|---:|---:|---:|---:|
| Access | 16,395 | 15,744 | 11,300 | 11,488 | 931 | 916 |
| Transit | 16,519 | 15,892 | 11,220 | 11,408 | 950 | 951 |

Release 1.0 gave 15,535 and 15,733 LUT4, so the unit is still 209 LUT4
(access) and 159 LUT4 (transit) above it. The head word change alone gave
16,006 and 16,212. Synthesized alone (`qm_engine` as the top with its
unpackers, access) the engine takes 6,313 LUT4 against 6,919 before and
6,147 at release 1.0. A copy without the staged read (its two tests held
at 0) takes 6,165. On the tree with the head word change alone, a copy
without the oldest window word in the head write took 198 fewer, a part
that release 1.0 held as well.

The queue manager targets of `make ooc-qm` (`make
build/qm/qm_v0_sN.log build/qm/qm_v1_sN.log`, seeds 1 to 3, two processes
at a time on a shared machine) give the following `core_clk` figures in
MHz, against 133.33. The SRAM controller's targets were not run.

| Variant | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after |
|---|---:|---:|---:|---:|---:|---:|
| Access | 74.11 | 75.01 | 72.17 | 73.94 | 75.96 | 73.15 |
| Transit | 68.51 | 72.96 | 70.84 | 75.53 | 74.67 | 77.41 |

The figures before are those of 4933aa2. Access seed 3 lost 2.81 MHz and
the other five runs gained 0.90 to 4.69 MHz. The access mean moves from
74.08 to 74.03 MHz and the transit mean from 71.34 to 75.30 MHz. To
judge the access seed 3 loss, access seed 4 was run on this tree and on
aea5efd (the same commands, the earlier netlist synthesized again with
16,395 LUT4), giving 74.98 MHz against 75.20 MHz. The
worst path of access seed 3 runs from the output register's byte count of
a port through the byte-count carry chains into a window enable of port 0
(3.24 ns of logic, 9.99 ns of routing). As far as the merged cell names
show, none of the worst paths ends at the new register loads:

```
access s1   elig_queue (flop) -> sram_wr_data               13.33 ns
access s3   dq_word count (flop) -> window register enable  13.67 ns
transit s1  u_engine.e3_port (flop) -> engine carry chain   13.71 ns
transit s3  sram_cmd_ready (flop) -> sram_wr_data           12.92 ns
```

### 21.2 Checks

`make lint` and `make unit-test` pass. The CI case list without the two
link self-test lines, run with `tb/run_cases.py --jobs 4` on a testbench
built from this tree, gave 86 passed and the 2 known misses of
`engine_down_twice`. Both 48-byte `full_rate` lines, both
`engine_rate_chain` lines and all six `engine_rate_spread` lines passed,
and their 40 report lines (rate, drops, latency mean and maximum,
backlog) are identical to a run of the same lines on a testbench built
from aea5efd. `make test` itself and `make model-test` were not run, the
model being untouched. The full chip was not placed with this source.

## 26 Uplink counters in core_clk on 620bcd4

Written by hand. On the access image of the full-chip run at 0a45e44 the
`rx_sclk` of ports 2 and 3 fails on seeds 1 to 3, by 1.070, 1.376 and
1.036 ns on port 2 and by 0.050, 0.151 and 0.084 ns on port 3 (`setup.txt`
of each run). The failing paths have up to six LUT levels and 6 to 7.3 ns
of routing. On seed 1 the worst path of port 2 runs from X108 Y8 through
X80 Y8 and X42 Y16 to X40 Y17, while the port's pins are at X126, Y17 to
Y44. The counters and snapshot registers of every port ran in `rx_sclk`
and loaded the uplink register read, which lies near X83 to X88, Y14, so
the placer drew the receive side and its resets towards it (Uplink Buffer
Sites, section 5). The failing groups of port 2, and of port 3 on seed 3,
are given below with the registers that the synthesis names stand for,
found through the source lines of the cells.

```
seed 1  port 2  -1.070 ns  3 levels  7.128 ns route  op_store -> word byte CE (25 endpoints)
seed 2  port 2  -1.376 ns  4 levels  7.226 ns route  full -> write pointer CE (10)
seed 2  port 2  -0.662 ns  6 levels  6.056 ns route  up_data1[2] pin -> lane K_TRAIN flag (1)
seed 3  port 2  -0.831 ns  0 levels  7.157 ns route  rx_rst copy -> word and buf_data LSR (37)
seed 3  port 3  -0.084 ns  2 levels  6.350 ns route  op_store -> word byte CE (1)
```

### 26.1 Changes

Each port's counters now run in `core_clk` (`uplink_counters.sv`). The
receive side keeps its registered count enables and one 3-bit Gray count
per counter, whose only loads are its own step logic and a two-register
synchronizer. The core side adds the difference of two samples, so a step
of up to seven events is exact while `core_clk` runs above a seventh of
`rx_sclk`, and the error counters still stop at 0xFFFF. A counter takes an
event at most two `rx_sclk` and five `core_clk` cycles after the writer's
verdict. The snapshot registers in `rx_sclk`, their copies in `core_clk`
(7 × 32 bits each in the RTL) and the request and acknowledge toggles are
gone. Crossing 8 of the specification's crossing table is now the Gray
counts alone, bounded by one `rx_sclk` period because a count can step on
consecutive edges. The register read and its one-cycle acknowledge are
unchanged.

The deep receive paths were shortened without moving a cycle.

- Each byte of the word register is enabled by a one-hot `byte_open`, which
  holds clean, below the MTU, not full and the byte position a clock ahead,
  or by a store into a full word (`store_ready` and the space flag). In
  the out-of-context netlist the clock enable of every word byte of port 2
  went from four LUT levels to one.
- The sent-count repair flag compares the message base with `freed` before
  the reader step is added, which is equivalent because both take the same
  step, instead of comparing `freed` with a second sum after it. The second
  sum and its register are gone.
- The lane compares the part of each trial window that lies in its history
  with `K_TRAIN` a clock ahead, so behind the input registers only the up to
  four new bits are compared.
- The word register keeps its reset, but the buffer write data and address,
  the operation value and the CRC delay line take none. Each is read only
  under a flag that is reset, so 129 register bits per port no longer load
  the `rx_rst` copies.

Simulation checks compare `byte_open` and `store_ready` with the registers
that they stand for, and the repair flag with the comparison after the step,
on every clock. The lane's existing check compares the K_TRAIN flag with
the registered symbol.

### 26.2 Results

Each netlist was placed with the rule of `make ports-ooc` on seeds 1 to 4,
two processes at a time, in build folders of their own:

```
make BUILD=<dir> <dir>/ports/uplink_ooc.json <dir>/ports/uplink.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --threads 1 --seed <n> --json <dir>/ports/uplink_ooc.json --pre-pack <dir>/ports/ooc_clocks.py \
  --report <dir>/ports/uplink_ooc_s<n>_report.json [--sdf <dir>/ports/uplink_ooc_s<n>.sdf] \
  --log <dir>/ports/uplink_ooc_s<n>.log
```

The `--sdf` option was given on the runs after the change and on one more
run of seed 1 before it, whose figures equal those of the run without it.
The runs before the change give the figures of section 18 again, digit for
digit. The figures are given below in MHz, targets 186.71 for every port and
133.32 for `core_clk`.

| Seed | Run | Port 0 | Port 1 | Port 2 | Port 3 | Ports met | core_clk |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 | 620bcd4 | 177.02 | 192.49 | 187.30 | 193.27 | 3 | 135.32 |
| 1 | change | 203.71 | 199.88 | 196.93 | 192.86 | 4 | 140.02 |
| 2 | 620bcd4 | 182.72 | 192.23 | 194.17 | 200.36 | 3 | 142.84 |
| 2 | change | 185.67 | 195.16 | 193.31 | 197.67 | 3 | 146.93 |
| 3 | 620bcd4 | 179.37 | 185.94 | 196.39 | 183.52 | 1 | 135.96 |
| 3 | change | 186.22 | 186.53 | 194.86 | 193.54 | 2 | 134.93 |
| 4 | 620bcd4 | 186.01 | 181.03 | 187.30 | 190.84 | 2 | 141.34 |
| 4 | change | 195.31 | 189.25 | 199.80 | 190.55 | 4 | 146.46 |

The ports meet the target 13 times in 16 against 9, the worst port of each
seed rises from 177.02 to 182.72 MHz to 185.67 to 192.86 MHz (mean 180.04
to 188.50 MHz), and seeds 1 and 4 meet every clock against none before.
Section 7 found that a netlist change without a change of logic can move
one seed by 14 MHz, so the gain in the mean is the firmer figure. The worst
`rx_sclk` paths after the change run from the commit pointer through the
carry chain into the write pointer (seeds 2 to 4, 5.28 to 5.39 ns with 3.35
to 3.49 ns of routing) and from the commit pointer into the credit count
(seed 1), none of which was changed. The placements out of context are
compact, so they do not show the pull toward the register read that the
full chip shows.

The netlists of `make ports-synth` change as given below.

| Netlist | LUT4 | CCU2C | FF | DPR16X4 | EBR |
|---|---:|---:|---:|---:|---:|
| 620bcd4 | 5,141 | 1,016 | 5,986 | 104 | 8 |
| change | 5,332 | 960 | 5,358 | 104 | 8 |

Synthesized alone, the counter cell takes 144 LUT4, 58 CCU2C and 233 FF
per port, most of the LUT4 for the Gray decode, the step subtraction and
the saturating adders, and `uplink_rx` with all the changes above falls
from 872 to 783 LUT4, 170 to 98 CCU2C and 1,087 to 829 FF. The unit grows
by 191 LUT4 and loses 628 flip-flops.

### 26.3 Checks

`make lint` and `make unit-test` pass, the latter with the new
`uplink_counters` test (eight passed). That test failed on four broken
copies of the cell (Cell Unit Tests, section 10). The crossing check
(`flow/cdc_check.py`) was run on the seed 1 SDF before and after the change,
through a wrapper kept in the build folder that cuts the crossing table to
the uplink's rows 1 and 3 to 9, removes the full-chip prefix from the match
rules and takes each register's clock from its clock net, because the
out-of-context SDF has no global buffers. Crossing 10 has no cells in these
runs. Both pass with no register input outside a listed crossing:

```
before  8  core_clk   -> rx_sclk[i]  path    4 ends  1.299 ns  bound  7.14  pass
before  8  rx_sclk[i] -> core_clk    path  476 ends  1.611 ns  bound 10.00  pass
after   8  rx_sclk[i] -> core_clk    path   84 ends  1.588 ns  bound  7.14  pass
```

On the netlist after the change, the check fails with the old crossing list
(crossing 8 not found in either direction, 84 inputs outside every
crossing) and with the new list less its crossing 8 line (84 inputs outside
every crossing, no match rule for crossing 8).

`make test` (TB_JOBS=4) passed 88 cases with the 2 known misses of
`engine_down_twice`, and `make tb-fourstate` passed on both variants (1,200
samples of 80 control outputs, none unknown). The receive side was also run
in lockstep with the one before the change, in a testbench built from a
copy of the tree kept in the build folder. Each port held both versions of
`uplink_rx`, fed from the same pins and core-side inputs, and every
`rx_sclk` edge compared the buffer writes (enable, and address and data
when writing), the length writes, the frame count, writer ready, the
status, the activity toggle, the credit line and the seven count enables.
The CI cases ran on it, and the 82 that ran to their end compared 276,295
buffer writes and 15,337 cycles with a count enable without a difference.
Both `reset_first_access` cases stopped on the comparison, because they
force `rx_rst` of the new instance only, and both pass in `make test`. The
two `sram_stages` cases were built without the second instance.

The full chip was not placed with this change, so the pull toward the
register read, the routed crossing bound of crossing 8 and hold on the full
chip were not checked. The full-rate runs (`make test-full`), the coverage
run, the netlist smoke case and the planted-fault check were not run. The
remaining deep paths of the full-chip reports, the fill flag into the write
pointer's clock enable (four levels, port 2 of seed 2) and the operation
start into a writer flag (three levels, port 3 of seed 1), were not
changed.

## 27 SRAM pin-group resets, write buffer lanes and settle flag on 620bcd4

Written by hand. The access image of the full-chip run at 0a45e44
(`2026-12-25-0749-release-0a45e44.md`) missed `sram_clk` on all three
routed seeds, and its failing `sram_clk` endpoints fell into three groups.
The lines below come from the setup reports of access seeds 2 and 1, with
the leading `u_core.u_sram.` removed.

```
-2.085  9.635  0  9.025  u_slice_b.g_stage[2].u_release.q -> u_slice_b.u_dq.g_bit[30].u_bb$IOL/TSDATA0
-1.101  8.751  4  7.309  u_sram_core.rdf_far_down_TRELLIS_FF_CE_Q_TRELLIS_FF_Q -> u_sram_core.u_read_data.wr_bin_TRELLIS_FF_Q_6/CE
-0.363  7.913  0  7.303  u_slice_b.g_stage[2].u_reset.q -> u_slice_b.u_dq.g_bit[22].u_bb$IOL/LSR
-0.178  7.828  0  7.218  u_sram_core.wbuf_tail_TRELLIS_FF_Q_1 -> u_sram_core.wbuf.0.6$DPRAM_COMB0/WAD1
```

One reset register and one release register in the last route stage of
SRAM B drove the I/O cells of all 36 data pins, which lie on the right edge
(rows 77 to 92) and on the bottom edge (columns 107 to 121), and the reset
also went to the address and control pins (rows 47 to 77). The release flow
places without regions, and the three seeds put the reset register at tiles
(109, 25), (107, 15) and (107, 32), so the bottom-edge pins failed. The
read-data FIFO's test of a running reader went through the 4-bit settle
count's compare. On seed 3 the count at (123, 44) fed the test at
(124, 41), which also feeds `rdf_far_held`, and from there one route of
3.63 ns reached the write decision at (122, 81) beside the block RAM. The
write buffer's one tail pointer drove the write addresses of all 18 LUT RAM
cells.

### 27.1 Changes

- The last route stage of every pad slice holds one reset register and one
  release register per group of data pins (`g_stage[2].g_pins.g_group[n]`)
  and one reset register for the address, control and clock pins. All load
  the same stage, so every pin sees the same edges. The groups follow the
  I/O tiles of the pin file. SRAM B has DQ[6:0] and DQ[21:7] (its DQS
  groups on the right edge) and DQ[35:22] (bottom edge), SRAM A right has
  DQ[20:6] and DQ[35:21] on either side of the unused columns 86 to 95, and
  SRAM A left has DQ[5:0]. `sram_dq_pad` takes a reset and a release flag
  per pin.
- `async_fifo` has a SETTLE_STAGE option, set on the read-data FIFO alone.
  It holds the end of the writer's settle count in a register set a clock
  ahead from the count, which equals the compare in every clock. A
  simulation check in the cell compares the two.
- The write buffer is six lanes of 12 bits (three LUT RAM cells each), and
  each lane has a kept copy of the tail pointer. The head pointer takes lane
  0's copy when the SRAM side restarts.
- A new cell `reset_copy` (kept register, set by the reset, loading a next
  value) replaces the read-side copies `data_read_rst` and `meta_read_rst`
  in `downlink.sv`, `prefetch_rst` and `framer_rst` in `downlink_tx.sv`, and
  `rdf_rst` in `sram_core.sv`. A first build loaded `rdf_rst` with zero.
  `make synth-qm` then gave one flip-flop less than expected, because
  Yosys merged `pad_reset`, which then had the same inputs, into the kept
  copy, and the copy drove the slices. keep protects a copy from being
  removed but not from taking in an unkept twin, so `rdf_rst` loads
  `sram_rst` again.

### 27.2 Results

`make -j2 sram-ooc SRAM_SEEDS="1 2 3 4"` was run on an export of 620bcd4
and on the changed tree, each in a build folder of its own. Seeds 1 to 8 of
both netlists were then placed again with the same nextpnr command and
`--sdf` added, which repeated seeds 1 to 4 to the digit. The clocks are
given below in MHz, `sram_clk` / `core_clk`, against 177.81 and 133.32.

| Seed | 620bcd4 | Changed | Seed | 620bcd4 | Changed |
|---|---|---|---|---|---|
| 1 | 184.50 / 148.48 | 193.16 / 139.96 | 5 | 188.68 / 152.35 | 185.29 / 152.51 |
| 2 | 178.86 / 153.26 | 182.62 / 153.89 | 6 | 192.12 / 148.32 | 191.06 / 153.23 |
| 3 | 186.25 / 152.63 | 192.09 / 150.88 | 7 | 193.31 / 153.94 | 190.15 / 152.58 |
| 4 | 194.21 / 154.39 | 198.69 / 148.85 | 8 | 189.00 / 150.06 | 194.86 / 148.32 |

Every seed meets both clocks in both columns. The `sram_clk` mean moves
from 188.37 to 190.99 MHz and the worst seed from 178.86 to 182.62 MHz,
while seeds 5 to 7 lost 1.06 to 3.39 MHz. The `core_clk` loss of seed 1
runs from the write-data FIFO's settle count into its LUT RAM (5 levels,
5.32 ns of routing), logic that did not change. Seeds 1 to 4 of the
620bcd4 column repeat the last row of the results of section 23.

The worst endpoint of each changed group was taken from the SDF with
`flow/sdf_timing.py` and the endpoint analysis of `flow/setup_paths.py`,
with every register on `sram_clk`. Data delay in ns over the eight seeds:

| Group | 620bcd4 | Changed | Better on |
|---|---|---|---|
| Read-data FIFO write pointer enable | 4.62 to 5.18, 5 levels | 4.21 to 5.05, 4 levels | 6 of 8 |
| Write buffer LUT RAM write address | 2.34 to 2.56 | 1.78 to 2.09 | 8 of 8 |
| SRAM B I/O registers from the last stage | 1.85 to 2.35 | 1.34 to 1.81 | 8 of 8 |
| SRAM A I/O registers from the last stage | 1.80 to 2.26 | 1.50 to 2.04 | 6 of 8 |

Out of context the I/O cells are plain registers placed freely, so these
runs cannot show the route to the pins that failed on the full chip. After
the change the worst write pointer enable starts at the write pointer or
the synchronized reader flags and runs through the full compare, 4 levels.
The full chip was not placed with this source.

`yosys stat` after `synth_ecp5` gives the counts below. The downlink keeps
its flip-flops exactly. Its LUT4 counts moved by 28 and 27 with the
changed cell order. The SRAM controller gains 19 flip-flops: 8 in the last
route stages, 10 tail pointer copies and the settle flag.

| Netlist | Target | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---:|---:|---:|---:|
| downlink, access | `make ports-synth` | 9,850 | 9,878 | 8,609 | 8,609 |
| downlink, transit | `make ports-synth` | 11,393 | 11,366 | 8,835 | 8,835 |
| sram_ctrl | `make synth-qm` | 919 | 966 | 1,861 | 1,880 |
| sram_ctrl, I/O cells | `make sram-synth` | 951 | 966 | 1,861 | 1,880 |

### 27.3 Checks

Each changed unit was proved equal to its 620bcd4 source with Yosys. Both
trees were read with `read_slang`, then `proc`, `flatten`, `tribuf
-formal`, `memory -nomap`, `memory_map`, `async2sync` and `dffunmap`, and
compared with `equiv_make`, `equiv_simple`, `equiv_induct` and
`equiv_status -assert`. The proof steps every clock together, which covers
these changes because none of them crosses a clock. The results are given
below.

| Unit | Netlist | Pairing added | Sequence depth | Equivalence cells |
|---|---|---|---:|---|
| `sram_core` | `-U SYNTHESIS` | 24 lane word slices, 6 tail copies | 2 | 15,237 proven |
| `sram_pad_slice`, SRAM A left, A right, B | `-U SYNTHESIS` | none | 4 | 373, 698 and 973 proven |
| `sram_pad_slice`, SRAM B, 4 stages | `-U SYNTHESIS` | none | 6 | 1,555 proven |
| `downlink_tx` | `-D SYNTHESIS`, output cell stand-in | none | 2 | 1,361 proven |
| `downlink`, access and transit | `-D SYNTHESIS`, block RAM and output cell stand-ins | none | 2 | 26,456 and 29,384 proven |

The slice proofs leave out the unused reset inputs of the stages without a
reset, which the new source ties low. The stand-ins for the block RAM and
the DDR output cell are the same combinational function in both trees. The
proofs were seen to fail on faulted copies of the new source. A settle
flag set a clock early left 3 cells unproven (`rdf_far_down` and the
write side's far-side test), lane 3's tail pointer stepping while the SRAM
side is down left its pairing unproven, and `framer_rst` loading zero left
280 cells unproven in `downlink_tx`.

The FIFO options testbench now sets SETTLE_STAGE and checks the settle flag
against the count in every clock. A copy that sets the flag a clock early
failed it with "settle flag 1 held against the settle count 14", and the
cell's own check printed its error as well.

`make lint` and `make unit-test` (7 passed, and the FIFO options testbench
in all four settings) pass. `make test TB_JOBS=4 TB_BUILD_JOBS=2` gave 88
passed with the 2 known misses of `engine_down_twice`, the
`engine_sram_stages_max` cases and `reset_sram` included. `make flow-synth
VARIANT=access` and `make sram-pack-check` gave 72 of 72 data pins with all
three I/O registers and 48 of 48 DDR output cells, and in the packed
netlist the LSR and TSDATA0 inputs of every data pin's I/O logic come from
its own group's copies, for example DQ[35:22] of SRAM B from
`u_slice_b.group_reset[2]` and `group_release[2]`.

One comment in `sram_core.sv` was reworded after these runs, with no
change of logic.

Not run: the full chip, so whether the placer puts each group copy beside
its pins and how long the first-stage hop into the copies becomes are not
known, `make test-full`, `make tb-fourstate`, `make tb-netlist` and the
transit flow synthesis. No run shows the SETTLE_STAGE option on a write
side without WRITE_STAGE apart from the top-level testbench and the proof.

## 28 Framer tx_sclk paths on 620bcd4

Written by hand. The access image of the full-chip run at 0a45e44 (the RTL
of 620bcd4) missed `tx_sclk` on seeds 1 to 3 with 49, 32 and 64 failing
endpoints (`setup.txt` of `pnr-s1-static-fp0` to `pnr-s3-static-fp0`).
The worst of them run inside one framer through three LUT levels, or from
a port's reset copies into its framer and record FIFO through none:

```
s3  -3.589 ns  3 levels  9.647 ns routing  g_port[2].u_tx byte pick -> byte_stage/DI
s1  -2.803 ns  3 levels  8.861 ns routing  g_port[2].u_tx byte pick -> byte_stage/DI
s3  -1.697 ns  0 levels  8.023 ns routing  g_port[0].tx_rst_copy -> g_port[0].u_tx.tx_port_rst/LSR
s2  -1.167 ns  3 levels  7.225 ns routing  g_port[3].u_tx prefetch flop -> same flop/DI
s1  -1.158 ns  0 levels  7.484 ns routing  g_port[0].tx_clear -> u_meta_fifo.u_wr_ready_sync.meta/LSR
s3  -1.007 ns  0 levels  7.333 ns routing  g_port[0].tx_rst_copy -> g_port[0].u_tx gearbox lane (30 endpoints)
```

The first hop of the seed 3 byte pick path takes 6.45 ns between tiles
(88,85) and (92,83), so congestion rather than distance made it long. Out
of context, 620bcd4 meets `tx_sclk` on one of eight runs (table of 28.2).
The make rule's netlist names most flops after their neighbours, so the
downlink was also synthesized with every flop renamed after its register
before LUT mapping (`rename -wire t:TRELLIS_FF` between `synth_ecp5 -run
:map_luts` and the rest of the script) and placed on seed 1. That netlist
places differently (access 191.79 MHz, transit 183.99 MHz), but its worst
transit paths name the cones that the make rule's runs report only by
neighbour:

```
-0.507 ns  6 levels  g_port[1].u_tx.align_left -> framer/DI
-0.316 ns  5 levels  g_port[3].u_tx.part -> room/DI
-0.241 ns  5 levels  g_port[1].u_tx.pairs_since_align -> idle_since_sync/CE
-0.238 ns  5 levels  g_port[2].u_tx.byte_ready -> byte_head/DI
-0.094 ns  5 levels  g_port[0].u_tx.sync_count -> sync_out/DI
-0.092 ns  5 levels  g_port[3].u_tx.framer -> staged_sym/DI
```

(slack against 92 % of the period). The last alignment pair was found by a
6-bit compare, the saturation tests of the three framer counts took 13, 9
and 5 bits, the `K_SYNC` CRC-8 of the count lay in front of `sync_out`, the
entry behind the queue head was read at `byte_rd + 1` and chosen by a
pointer compare, and the gearbox take and load flags, decoded from the bit
count, entered the pair choice, the pair queue level and the lane shift.
The framer's `IDLE` bit also drives the load enables of some 60 frame and
`K_SYNC` flops.

### 28.1 Changes

- `align_left` runs one below the symbols left after the current one, so
  the last one shows in its sign bit.
- The pair count stops at 4,096, where `align_due` is set. The frame and
  idle counts lose their saturation tests, because `K_SYNC` is chosen
  ahead of their steps and neither can pass its limit.
- The `K_SYNC` CRC byte is registered every clock. Its count and beam hold
  still from the clock the framer enters `SYNC`, two symbols before the
  byte leaves.
- The entry behind the byte queue head is read at a pointer of its own
  (`byte_rd_ahead`), and the entry counts as right behind the head when
  `byte_count` is 1.
- `pair_take` and `pair_load` are registered from the next bit count, and
  `breaking` is registered beside `break_left`. The lane shift takes its
  amount from the two low bits of the count, which are the whole count in
  a take.
- The pair queue level is chosen by `emit` between two values made without
  it, as `room` already was.
- The gearbox and the output cells take a `tx_rst` copy of their own
  (`gear_rst_copy` in `downlink.sv`), released in the same clock as
  `tx_rst_copy`, which keeps the port state, credit receiver and FIFO read
  copies.

New simulation checks compare the registered flags, the pointer and the
count with what they stand for and bound the two sync counts, and the
existing `K_SYNC` byte check now covers the registered CRC byte. The
first five changes were placed alone, and three further steps on top of
them, with the `tx_rst` copy, were placed and not kept. Their `tx_sclk`
figures on seed 1 (and seed 2 where given) are listed below in MHz.

| Step | Access | Transit |
|---|---|---|
| Changes 1 to 5 | 185.70 | 186.22 |
| Frame flags precomputed, part register reading a sixth value outside `FRAME` | 176.03 | 170.82 |
| Frame flags precomputed, gap and CRC parts decoded without the state | 181.23 (s2 181.23) | 176.62 (s2 187.20) |
| The same with a registered copy of `IDLE` for the wide loads | 175.62 | 169.69 |

The sixth part value moved the start decision into the part register, and
the `IDLE` copy's own next state became the worst path of both images
(six levels into the copy).

### 28.2 Results

The netlists were made with the `make ports-ooc` rule on source copies
and placed on seeds 1 to 4, two processes at a time on a machine with a
load of 17 to 25. The `tx_sclk` and `core_clk` figures are given below in
MHz, against 186.71 and 133.32.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Access, 620bcd4 | 168.89 / 145.77 | 178.51 / 142.01 | 171.64 / 151.47 | 187.44 / 146.16 |
| Access, change | 177.53 / 152.56 | 190.80 / 149.23 | 202.84 / 155.33 | 194.02 / 151.33 |
| Transit, 620bcd4 | 183.15 / 143.43 | 175.84 / 135.72 | 184.88 / 150.24 | 184.95 / 143.33 |
| Transit, change | 190.91 / 143.45 | 176.71 / 150.74 | 175.75 / 132.87 | 175.50 / 135.74 |

Access meets `tx_sclk` on seeds 2 to 4, where 620bcd4 met it on seed 4
only, and its mean rises from 176.62 to 191.30 MHz. Transit meets it on
seed 1, where 620bcd4 met it on none, but its mean falls from 182.20 to
179.72 MHz and its lowest seed from 175.84 to 175.50 MHz, so the transit
figure is not raised. Transit seed 3 misses `core_clk` (132.87 MHz), whose
logic this change leaves alone. The figures of 620bcd4 lie below the kept
rows of section 22, which were placed before ce11711 changed the downlink
register read on `core_clk`. The worst `tx_sclk` path of every run that
misses still lies in a framer, four to six LUT levels from the framer
state or the byte flags through the symbol choice into `staged_sym`, with
4.0 to 4.4 ns of routing:

```
access s1   g_port[3].u_tx  -> g_port[3].u_tx (staged symbol)  5 levels  1.50 ns logic  4.13 ns routing
transit s3  g_port[2].u_tx  -> g_port[2].u_tx.emit_sym[1]      5 levels  1.50 ns logic  4.19 ns routing
```

The netlists change as given below (cells of the out-of-context netlists,
which hold the stand-ins of the I/O cells).

| Unit | LUT4 | CCU2C | FF |
|---|---|---|---|
| Downlink, access | 9,889 → 9,843 | 1,302 → 1,306 | 8,617 → 8,669 |
| Downlink, transit | 11,399 → 11,330 | 1,262 → 1,266 | 8,843 → 8,895 |

### 28.3 Checks

`make lint` and `make unit-test` (7 passed, and the FIFO options testbench
in all four settings) pass. `make test TB_JOBS=4` gave 88 passed with the
2 known misses. `make test-full` passed 11 of its 13
lines, the two 26-byte lines failing as listed in the known issues, and its
report (65 lines of rates, drops, latency and backlog) is identical to that
of 620bcd4.

The change must leave every port cycle exact, so the top-level testbench
was built from 620bcd4 and from this tree with a bind module, kept outside
the tree, that writes for every port and every `tx_sclk` clock the lane
nibbles handed to the output cells, both FIFO read enables, `tx_port_rst`,
the credit outputs and the status. Every line of `tests/cases/ci.list`
but the two link self-test and the two `sram_stages=max` lines, and every
line of `tests/cases/full.list`, 99 runs in all, ran on both builds. The
396 traces are identical clock for clock, and so are the verdicts and
report lines of the 99 runs. A copy whose break ran one pair long passed
`access/ipv4_mix`, and its traces differed from those of 620bcd4 from clock
302 on.

Each new check stopped `access/ipv4_mix` on a copy with a fault: the
pointer behind the head left in place (byte queue check), the `K_SYNC`
byte taken from the count (the existing `K_SYNC` byte check), the break
flag cleared a pair late and the take flag taken from the present count
(gearbox check), and the idle count stepped past 256 (sync count check).

The full chip was not placed with this source. The record FIFO still takes
`tx_clear` from the port's single `u_clear_sync`. A copy of its last stage
for that FIFO would be a new `clear` endpoint outside crossing rule 23,
which only a routed run can check, so it was not made. The byte pick of
the unpacker is unchanged. Its three levels were long on the full chip only
through congestion, and out of context no worst path passes through it.

## 29 Queue manager size on 620bcd4

Written by hand. At 620bcd4 `make synth-qm` gave 16,035 LUT4 (access) and
16,239 LUT4 (transit), 500 and 506 above release 1.0. Each LUT4 of the flat
netlist was charged to the registers that it feeds, found through the
source attribute of each flip-flop. Outside `qm_engine.sv` and
`qm_unpack.sv` the largest shares were the packer's accumulator (about
1,000 LUT4 for its 136 bits, access), the register bus block of `qm.sv`
with the error counters (about 1,000), the flush control (770) and the
counter RAM update (630). The changes below take back 666 and 599 LUT4.
No decision or cycle moves.

### 29.1 Changes

- A tail load of the packer never meets emit, take or bypass, because
  those need P_RUN or exclude the load in P_IDLE. The loaded tail bytes
  and the descriptor are now chosen ahead of the placement terms instead
  of over them, so each accumulator bit no longer keeps the placement
  result as a fallback.
- Every tail word that the packer reads is taken into one register a
  cycle early, from the tail RAM's decoded word (`rdata_next`). The
  88-bit select between the prefetched word and the RAM output goes. No
  packer read is in flight while a prefetched word waits, so the register
  still holds it when the next packet starts.
- The packer rotates the input word and the descriptor once by the count,
  and every slot takes its byte from the rotation, in place of one
  select per slot.
- The counter RAM update selects only the newest matching write stage,
  and the word read from the RAM is cleared through the flip-flops'
  synchronous reset when any stage matches, so the five sources are ORed.
  A host access or a scrub adds a gated step of zero, so no select follows
  the adders.
- The twelve error counters take `core_rst` and the clear on read through
  the flip-flops' synchronous reset, and saturation is read from the
  carry of the increment. `core_rst` is held for three clocks by its
  synchronizer, so the counters are cleared before it is released. A
  Verilator waiver covers this one synchronous use of the reset.
- The host copies of a counter word and a link are zero outside the cycle
  of their return, so the table window ORs them in without a select.
- A seed load and a draw of the WRED LFSR share one look-ahead network.

Two new simulation checks compare the loaded tail word with the word as
the earlier RTL took it, and the counter forward selects and the cleared
RAM word with the write stages. In the lock-step run of section 29.3, a
copy that loads the tail word a cycle late stops on `qm_packer: loaded tail word differs from the word read`,
and copies that leave out the c5 term of the clear, or the c2 term of the
c4 select, stop on `qm: registered counter forward select differs from
the write stages`.

### 29.2 Results

`make synth-qm` gives the following counts. The EBR, MULT18 and
distributed RAM counts are unchanged.

| Variant | LUT4 before | LUT4 after | FF before | FF after | CCU2C before | CCU2C after |
|---|---:|---:|---:|---:|---:|---:|
| Access | 16,035 | 15,369 | 11,496 | 11,496 | 879 | 880 |
| Transit | 16,239 | 15,640 | 11,416 | 11,416 | 903 | 903 |

Release 1.0 gave 15,535 and 15,733 LUT4, so the unit is now 166 LUT4
(access) and 93 LUT4 (transit) below it. Synthesized alone, the packer
goes from 1,497 to 1,241 LUT4 (access) and from 1,497 to 1,219 (transit),
and the top level of the access unit with its submodules as black boxes
from 2,864 to 2,465. Single changes of this size move the whole unit by
up to about 100 LUT4 either way through the mapping, so only the sum was
taken as a result.

The netlists of `make synth-qm` were placed with the commands of the
`make ooc-qm` targets, two processes at a time, on the same four seeds
before and after. The `core_clk` figures in MHz against 133.33 are given
below.

| Variant | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after | Seed 4 before | Seed 4 after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Access | 76.02 | 80.18 | 80.03 | 79.63 | 79.61 | 77.21 | 80.48 | 84.10 |
| Transit | 78.43 | 78.60 | 79.01 | 84.89 | 76.91 | 78.78 | 80.01 | 79.64 |

The access mean moves from 79.04 to 80.28 MHz and its lowest seed from
76.02 to 77.21 MHz. The transit mean moves from 78.59 to 80.48 MHz and its
lowest seed from 76.91 to 78.60 MHz. Access seeds 2 and 3 lost 0.40 and
2.40 MHz and transit seed 4 lost 0.37 MHz. As before, every worst path
carries 9.3 to 10.0 ns of routing (8.8 to 10.6 ns before), and five of the
eight start at the engine's E3 port register, for example:

```
access s1   u_engine.e3_port (flop) -> engine logic near n_queue   3.18 ns logic, 9.29 ns routing
access s3   u_engine.e3_port (flop) -> engine carry chain           3.12 ns logic, 9.83 ns routing
transit s1  u_engine.e3_port (flop) -> u_unpack push (port 3)       3.18 ns logic, 9.54 ns routing
```

### 29.3 Checks

`make lint` passes. `make test TB_JOBS=4` gave 88 passed and the 2 known
misses of `engine_down_twice`. `make test-full` gave 11 passed and the two
26-byte lines failing as listed, and its report matches the one of
620bcd4 line for line. `make tb-fourstate` passes for both variants (1,200
samples, none unknown), which covers the counters that now reset
synchronously. No unit test reads the queue manager's sources, so
`make unit-test` was not run.

The queue manager was also run in lock step with the one of 620bcd4 in a
testbench written for this comparison and not kept. Both were fed the
same random traffic, host commands, SRAM returns with rare bit errors,
port downs and SRAM losses, for 2,000,000 cycles on each of four seeds per
variant. No output differed in any cycle. The simulation checks of both
trees stayed quiet except those of `qm_engine`, which were left out
because its push check also fires on the tree of 620bcd4 under that
traffic. The comparison found each planted fault above, and copies with
the LFSR look-ahead taken from the state, the clear on read aimed at the
wrong counter word, and the link value held between returns.

No formal equivalence proof was run, and no full chip was placed. The
SRAM controller's out-of-context targets were not run, its source being
unchanged.

## 30 Dequeue engine turn on 620bcd4

Written by hand. In the full-chip run at 0a45e44 the worst `core_clk` paths
of both images started at `e3_port`, the engine's stage-3 port register,
and ran 10 to 11 LUT levels into the words owed, the head and tail request
registers, the SRAM read command, the progress RAM and the schedulers'
`same_safe` (transit seed 3, −5.956 ns, 11 levels with 12.63 ns of
routing, record `2026-12-25-0749-release-0a45e44.md`). Each bit of
`e3_port` drove about 360 LUT inputs in the queue manager netlist of
620bcd4, because the turn selected every per-port value that it read by
the port number, and the first route of that path took 2.85 ns:

```
clk-to-q  0.460  u_engine.e3_port_TRELLIS_FF_Q_1
routing   2.852  -> u_engine.u_ops.push_data_LUT4_Z.C
...       (10 more LUTs and a CCU2C chain)
setup     0.000  -> per-port engine register (the words owed, as far as the merged names show)
```

### 30.1 Changes

Only `qm_engine.sv` and `qm_unpack.sv` changed. No cycle moves.

- E2 forms, for the port that E3 acts for next, the value that each of its
  registers will hold in E3: the stale mark, the head and tail returns and
  waits, the head entry, the staged reads, the prefetched entries, the
  words owed and the operation counts and result. The unpacker gives its
  descriptor, finished and idle flags as they will be in the next cycle
  (new `*_next` outputs, from which its own registers now load). A port's
  E3 never falls in its own E2, so these values leave out the turn's own
  writes. The turn's decision reads no per-port value through the port
  number.
- The conditions on the port's own state (phase and step, the descriptor
  outcome, chain, drain, prefetch, head entry and error readiness) are
  registered in E2 too, and the turn is written as flat terms that AND
  them with the inputs that arrive late: the request and its compares, the
  blocked queue and the head and tail grants. A term repeats what it
  implies (a taken request is valid, one for another queue cannot chain),
  so none waits on another. The drained and staging tests stay registered
  as before. A build that folded them into the E2 conditions took E2's
  worst path to −4.20 ns (transit seed 2) and was dropped.
- The E3 port is also held one-hot (`e3_pick`, and `e3_live` with the
  valid), which steers the unpacker commands, `deq_ready`, the stale marks
  and the per-port enables. The D0 window view, the head word and the E2
  view each select through a copy of the port register of their own
  (`keep`).
- The request of every port is compared with the current queue before the
  one-hot port picks the result, and the words owed after the turn are
  summed from registers for each outcome, so the turn only selects them.

Simulation checks compare in every E3 each value formed in E2 with the
register or flag that it stands for, and the port copies with the port.

### 30.2 Results

`make synth-qm` gives the counts below. The engine row is `qm_engine` with
its four unpackers synthesized alone with the same `synth_ecp5 -nowidelut`.

| Netlist | LUT4 before | LUT4 after | FF before | FF after | CCU2C before | CCU2C after |
|---|---:|---:|---:|---:|---:|---:|
| Queue manager, access | 16,035 | 16,078 | 11,496 | 11,624 | 879 | 904 |
| Queue manager, transit | 16,239 | 16,155 | 11,416 | 11,510 | 903 | 903 |
| Engine, access | 6,425 | 6,442 | 3,685 | 3,813 | 310 | 340 |
| Engine, transit | 6,478 | 6,475 | 3,617 | 3,711 | 335 | 341 |

The access unit grows by 43 LUT4, of which 17 lie in the engine. The
spread between builds of the whole unit is larger than that: an earlier
build of this change that compared only the picked request was smaller
alone (6,441 and 6,412 LUT4) but gave 16,208 and 16,302 for the unit.

The `make ooc-qm` targets give the `core_clk` figures below in MHz against
133.33, with the worst slack in ns of the paths that start at the E3 port
register (`e3_port` before, `e3_pick` and `e3_live` after, where
`e3_port` starts no failing path). The figures before come from the
netlists of 620bcd4 in a build folder of their own, placed with the same
commands. The SRAM controller targets were not run.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| Transit before | 78.43 (−5.054) | 79.01 (−5.156) | 76.91 (−4.461) | 80.01 (−4.497) |
| Transit after | 80.31 (−4.283) | 81.80 (−3.140) | 76.14 (−3.804) | 81.41 (−4.783) |
| Access before | 76.02 (−3.717) | 80.03 (−4.777) | not run | not run |
| Access after | 77.86 (−5.160) | 82.73 (−4.295) | not run | not run |

The transit mean rises from 78.59 to 79.92 MHz and the access mean from
78.03 to 80.30 MHz. The paths from the E3 port register are shorter on
four of the six runs and longer on transit seed 4 (0.29 ns, into the
enables of the per-port return registers) and access seed 1 (1.44 ns, into
the SRAM read command register). The worst path of each run after the
change is given below, by the source of its start and end registers.

```
transit s1  qm_unpack sequencing         -> qm_unpack register (2)    -4.950 ns   9 levels
transit s2  qm_state                    -> sram_wr_data              -4.724 ns  10 levels
transit s3  qm_link                     -> u_link.head enable        -5.633 ns  10 levels
transit s4  e3_pick                     -> per-port return enables   -4.783 ns  10 levels
access s1   ready (qm.sv)               -> u_engine.hard_zero_a      -5.343 ns  10 levels
access s2   e1_port                     -> u_engine.limit_a          -4.587 ns  10 levels
```

The E1 path from `e1_port` through the credit and room compare into
`limit_a` (−3.16 to −4.60 ns after the change) and the unpacker paths were
not changed. The full chip was not placed with this source, so whether
transit `core_clk` reaches 63.44 MHz is not known.

### 30.3 Checks

`make lint` and `make unit-test` passed. The steps of `make test` were run
one by one (`tb/run_cases.py --self-test`, `make tb-build`,
`make tb-selftest-build` and the CI list through `tb/run_cases.py --jobs 4`)
and gave 88 passed with the 2 known misses of `engine_down_twice`. All of `tests/cases/full.list`
ran through `tb/run_cases.py --jobs 3 --report` on the same testbench, and
its report is identical, line for line, to the report of 620bcd4: every
48-byte and 49-byte line passes and the two 26-byte lines fail as listed.

Three planted copies, each built for transit and run on `engine_one_page`
and `b2b_queue`, stopped on the new checks: an E2 tail wait that misses a
return in the same cycle (`E2 view of port 2 differs from its state in
E3`), an unpacker finished flag taken from the register rather than its
next value (`E2 view of unpacker 1 differs from its flags in E3`), and the
D0 port copy loaded from E1 (`port copies of E3 differ from its port`).

The new `qm_unpack` with its `*_next` outputs removed was proved equal to the
one of 620bcd4 in both variants with Yosys (`equiv_make`, `equiv_simple -seq
2`, `equiv_induct -seq 2`, `equiv_status -assert`, 2,375 and 2,376
equivalence cells). A copy that cleared the bad flag on a cancel failed it on
one cell.

The engine with its unpackers was not proved equal to the one of 620bcd4.
The same Yosys steps with `equiv_induct -seq 4` and the wires that are only
read under a grant or the turn left out (the next-state terms, the
operation bytes, the descriptor change test and the prefetch take) proved
14,845 of the 14,923 transit equivalence cells in 74 minutes and left 78
unproven: 26 bits of the SRAM read command's push data, which is a
don't-care wire that should have been left out too, and 8 bits of `phase`
and 44 bits of the progress RAM, which induction over four cycles did not
close. The proof is undecided, so it counts as not passed, and the cycle
behaviour rests on the simulation checks and the identical full-rate
report. The access proof was stopped after 87 minutes, undecided.
