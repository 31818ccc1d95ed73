# Floorplan Regions, Third Round

Written by hand. These runs put the floorplan regions through placement and
routing on the full chip. All of them ran on commit aad0c54 with the
changes of this round to `flow/floorplan.py`, `flow/regions.py` and
`constraints/regions.tsv`, from a clone of the repository with those files
copied in. The netlists were synthesized once with the shell modules kept
(`FLOORPLAN=1`): transit 39,378 LUT4, 35,532 flip-flops and 151 DP16KD in
267 s, access in 397 s. Every run used the HeAP placer, one thread, router2
with its search box widened by six tiles, and the block RAM table of
`constraints/ebr_table.txt`. The runs without regions used the same kept
netlist and table (`make pnr FLOORPLAN=0 PLACER=heap
EBR_SPEC=constraints/ebr_table.txt SYNTH_KEEP="<keep line of the table>"`),
which the command line of their records does not show.

## Cause

In nextpnr a cell without a region may take any site, including a site of
a shell region. The regions are sized to about 70 % of their LUT sites by
their own cells, so free cells placed there can leave no legal slice for a
held cell, and HeAP's legaliser then gives up after 10,000 attempts. The
fix holds every cell of no row in a core region, which is every logic site
outside the reserved shell regions, so each shell region is kept for its
own cells.

The hypothesis was tested on the transit netlist of this round. With the
core region switched off (`FLOORPLAN_CORE=0`, nextpnr run by hand, seed 1),
HeAP stopped after 48 s in its first iteration:

```
ERROR: Unable to find legal placement for cell 'u_core.u_downlink.g_port[1].u_tx.byte_wr_TRELLIS_FF_Q_DI_LUT4_Z' of type 'TRELLIS_COMB' after 10001 attempts
```

With the core region on, HeAP ran its iterations in 7 to 13 s each, where
the second round had seen up to 293 s.

The script's test for a routed design looked for any net with wires. On
the full chip the packer routes some clock and I/O nets before placement,
so in `2136` the script ran its check after routing where it should have
moved strays back before it. The test now looks only at nets driven from
the fabric, and from `2157` on the repair step ran before routing. No held
cell was outside its region in either run.

## Attempts

The transit runs are given in the following table in the order they were
made. Records are named by their time.

| Record | Change | Result |
|---|---|---|
| `2026-12-22-2057-transit-s1.md` | Core region on | Stopped in the first iteration: no legal site for `…u_meta_fifo.g_inferred.storage.0.0$DPRAM_COMB0` |
| `2026-12-22-2110-transit-s1.md` | The two unconnected `$RAMW_BLOCK` cells of every LUT RAM's write slice joined to it | Stopped in iteration 21 after 409 s: no legal site for `u_core.g_bus[4].u_host_stage.rdata_TRELLIS_FF_Q_11` (upper right region) within 10,000 attempts |
| `2026-12-22-2124-transit-s1.md` | No regions, the baseline | Routed in 640 s |
| `2026-12-22-2136-transit-s1.md` | Attempt limit lifted (`--placer-heap-cell-placement-timeout 0`) | Placed in 293 s of HeAP and 364 s of refinement. Routing reached 2,784 overused wires at iteration 19 and 4,161 at iteration 26 and was stopped by hand |
| none | As `2157`, with `--placer-heap-beta 0.8`, side by side with it | Its first 13 HeAP iterations gave the same wirelengths to the digit as `2157`, so it was stopped by hand after about four minutes and wrote no record |
| `2026-12-22-2157-transit-s1.md` | SRAM pad regions open to the core logic | Routed in 1,107 s |
| `2026-12-22-2306-transit-s2.md` | As `2157` on seed 2, with the defaults of `FLOORPLAN=1` | Placed in 285 s of HeAP and 360 s of refinement, one held cell moved back before routing. Routing reached 157 overused wires at iteration 48 and 854 at iteration 87 and was stopped by hand |

The first cause was the packer's filler cells. A LUT RAM's write slice
holds two LUT sites with cells that have no nets, which the script's
joining through nets missed, so the core region took them while their slice
was held in the left region.

The divergence of `2136` is put down to the SRAM pad regions, because
opening them was the only change before `2157`, which routed. They held 202
flip-flops on 5,680 LUT sites, all reserved, so the region around SRAM B was
nearly empty (0.23 used logic sites per tile) and the core cells beside it
were packed. Counted from the placed SVGs of `2136` and `2124`, 30.5 % of
the core tiles within three tiles of the SRAM B region used 15 or more of
their logic sites, against 2.3 % without regions. Beside the upper right region the share was 27.8 %
against 3.7 %. Opening the pad regions to the core logic took the core
region from 60,352 to 65,744 LUT sites and its fill from 70.9 % to 65.1 %,
and `2157` reached zero overuse at iteration 99.

Seed 2 placed much like seed 1 and did not route. Counted from the placed
SVGs, 15.4 % (seed 1) and 14.6 % (seed 2) of the left region's tiles use 15
or more of their logic sites, and 13.9 % and 14.8 % of the upper right
region's, against 7.6 % and 6.7 % for the same areas in `2124`. With about
twice as many nearly full tiles, the routing margin inside the port regions
is small, and one seed of two routed.

A trial with lower port region fills followed, from a copy of the table
outside the repository given as `FLOORPLAN_TABLE`, which the records'
command lines do not show. The left region was widened to X 2 to 19 (62.8 %)
and the upper right region got a second box at X 105 to 108, Y 24 to 45
(60.3 %), which took the core region to 67.2 %. Neither seed routed.

| Record | Change | Result |
|---|---|---|
| `2026-12-22-2330-transit-s1.md` | Lower port region fills, seed 1 | Fewest overused wires 14 at iteration 117, 193 at iteration 186, stopped by hand |
| `2026-12-22-2330-transit-s2.md` | Lower port region fills, seed 2 | Fewest overused wires 95 at iteration 56, 493 at iteration 84, three held cells moved back before routing, stopped by hand |

## Transit Against the Same Netlist Without Regions

The figures of the routed run are given in the following table against the
runs without regions on seeds 1 and 2 (`2026-12-22-2311-transit-s2.md`, made
after `2306` with the same command as `2124` and `SEED=2`), Fmax in MHz.

| Figure | No regions, s1 (`2124`) | No regions, s2 (`2311`) | Regions, s1 (`2157`) |
|---|---:|---:|---:|
| `core_clk` (100) | 50.00 | 46.80 | 45.38 |
| `sram_clk` (133.33) | 128.65 | 145.16 | 149.79 |
| `tx_sclk` (140.02) | 125.05 | 106.26 | 123.03 |
| `rx_sclk` port 0 | 145.92 | 157.04 | 144.82 |
| `rx_sclk` port 1 | 151.75 | 132.22 | 136.84 |
| `rx_sclk` port 2 | 107.62 | 108.44 | 142.65 |
| `rx_sclk` port 3 | 130.98 | 114.82 | 132.94 |
| Worst port SCLK | 107.62 | 106.26 | 123.03 |
| Wires routed | 1,071,150 | 1,070,945 | 1,087,358 |
| Router iterations | 46 | 46 | 99 |
| HeAP / refinement / router2 time | 109 s / 313 s / 158 s | 108 s / 388 s / 220 s | 299 s / 321 s / 370 s |
| Hold check | pass | fail (−72 ps, two `rx_sclk` endpoints) | pass |
| Crossing check | fail | fail | fail |

The worst port SCLK gains 15 MHz on both seeds. `sram_clk` meets its target
with the regions and also without them on seed 2, so its gain is within
the spread of two seeds.

The floorplan script's lines of `2157` were:

```
floorplan: left: 7689 of 10880 LUT sites (70.7 %), 5385 of 10880 FF sites (49.5 %), 712 cells of no row joined through their packed group
floorplan: upper_right: 3569 of 5248 LUT sites (68.0 %), 3171 of 5248 FF sites (60.4 %), 234 cells of no row joined through their packed group
floorplan: sram_core: 1169 of 1768 LUT sites (66.1 %), 649 of 1768 FF sites (36.7 %), 514 cells of no row joined through their packed group
floorplan: core: 42817 of 65744 LUT sites (65.1 %)
floorplan repair: 0 held cells moved back into their regions, 0 could not be
floorplan check: 22042 shell cells, outside their region: {'left': 0, 'upper_right': 0, 'sram_a_left': 0, 'sram_a_right': 0, 'sram_b': 0, 'sram_core': 0}
floorplan check: free cells inside a reserved shell region: {'left': 0, 'upper_right': 0, 'sram_core': 0}
```

With the regions, the worst path of every `rx_sclk` and of `sram_clk` stays
inside its region. Without them on seed 1 the worst `rx_sclk` path (port
2) was a reset from its clear synchronizer at X122 Y72 to X42 Y25, and the worst
`tx_sclk` path a reset from downlink 0's `tx_port_rst` at X50 Y23 to X6 Y5.
With the regions `tx_sclk` is limited inside downlink 3's framer, six LUT levels within two tiles of X8
Y43, with 6.63 ns of routing in 8.13 ns, so the left region is congested
locally. `core_clk` runs from downlink 3's `port_down_held` at X43 Y44
through the dequeue engine (X70 to X80, Y3 to Y44) into `page_end_a`, 22.0
ns with 18.3 ns of routing. Without regions on seed 1 the worst path ran
from the engine's `e3_port` through the same logic in 20.0 ns with 16.8 ns of
routing. The engine reaches 58 to 64 MHz out of context, so `core_clk` is
far from its target either way.

The crossing check fails in all three runs on 256 register inputs that
match no listed crossing, and on seed 1 on crossing 23 (`reset_n` and
CONTROL to every domain, 9.10 ns with the regions and 7.21 ns without,
against 7.14 ns). The 256 inputs (`credit_beam` and `credit_value` of
`downlink_tx` into core registers) were not reported on the flattened
netlists of the closure runs, which suggests that the crossing table does
not match their names in the kept netlist. This was not looked into. The
latest crossing-23 path with the regions runs from downlink 3's
`core_rst_copy` at X100 Y26 to its hold synchronizer in the left region at
X10 Y52. The copy is a free cell and was placed near its source.

## Access

The access image's floorplan lines were the same for the shell regions and
`floorplan: core: 54540 of 65744 LUT sites (83.0 %)`.

| Record | Change | Result |
|---|---|---|
| `2026-12-22-2221-access-s1.md` | Regions, seed 1 | HeAP placed it in 296 s (strict legalisation 93 s). Its refinement printed iteration 5 within about four minutes and nothing more in the next 27 minutes, so it was stopped by hand |
| `2026-12-22-2223-access-s1.md` | No regions, seed 1, the baseline | Placed in 154 s and 522 s of refinement. Routing reached 2,117 overused wires at iteration 18 and 3,236 at iteration 24 and was stopped by hand |
| `2026-12-22-2239-access-s2.md` | Regions, seed 2 | HeAP placed it in 182 s (strict legalisation 45 s). Its refinement printed iteration 1 and nothing more in the next 13 minutes, so it was stopped by hand |
| `2026-12-22-2257-access-s1.md` | Regions, seed 1, `--parallel-refine` in place of the annealer | HeAP placed it as on the first seed. The parallel refinement printed iteration 1 and nothing more in the next 11 minutes, so it was stopped by hand |

HeAP placed the access image with the regions on both seeds, so the core
region also lets the access image through global placement and
legalisation. Both refinement engines then stalled, while the same netlist
without regions refined in 522 s. Stack samples taken with `gdb` during the
stalls of seed 2 (annealer) and of the parallel refinement showed the
worker in one function, called from the same site in every sample. The
binary has no symbols, so the function was not identified. By a reading
of a copy of the placer source, not checked against the installed version
0.11.1, both engines draw random sites around a cell until one passes the
cell's region test, without a limit on the draws, so a cell whose search window holds no site
of its region would stall them. That was not confirmed, and no such cell
was found. The transit image, with the same script and table, refined in
321 s.

## Region Boundary Check

`flow/region_check.py` was run by hand on both kept netlists with the table
of this round. It fails on 74 nets at 32 boundaries (transit) and 75 nets
at 37 boundaries (access), against 90 and 89 in the second round. The pad
slices cross register to register. The nets are listed in the floorplan
document, section 5.

## Not Checked

The timing comparison rests on seed 1, the only seed that routed with the
regions. Lower fills of the port regions were tried once on two seeds and
did not route, and no congestion map of these runs was drawn, so where the
router failed was not located. The static placer was not run with the
core region. The region test (`flow/region_test.py`) was run with 8 blocks on
both placers with the changed script and passed, but it has no case of a
strip at 70 % fill with free cells beside it, so the cause above was shown
on the full chip only. The register spacings were not read again from the
routed run with the regions.
