# Floorplan Regions and Block RAM Table on the Full Chip

Written by hand. These runs tried the floorplan of the floorplan document on
both images: the shell regions of `constraints/regions.tsv`, held by
`flow/floorplan.py`, and every block RAM locked by
`constraints/ebr_table.txt`. They ran on commit aeb39b8 plus the floorplan
change (`flow/floorplan.py`, `flow/ebr_rows.py`, `flow/regions.py`,
`flow/region_check.py`, `flow/route_delay.py`, `mk/flow.mk`, the two tables,
and the register stages of `rtl/shell/router_core.sv` and
`rtl/shell/router_top.sv`), from a clone of the repository with those files
copied in. The netlists were synthesized with the shell modules kept
(`FLOORPLAN=1`): access 47,180 LUT4, 41,227 flip-flops and 190 DP16KD,
transit 39,966 LUT4, 33,069 flip-flops and 151 DP16KD, in 468 s and 345 s.
Every run used one thread, router2 and a search box widened by six tiles.

## Placement With the Regions

No run with the regions reached routing. The results are given in the
following table.

| Run | Placer | Result |
|---|---|---|
| Transit seeds 1 and 2 | HeAP, default limit | Stopped in the first iteration: no legal site for a carry cell, because the row for `router_top` also took the packer's `$nextpnr_CCU2C_…` cells and filled the upper right region to 289 % |
| Transit seed 1, access seed 1 | HeAP, default limit, row fixed | Stopped in the first iteration after 85 s and 502 s: no legal site for a held flip-flop of `uplink_rx` (transit) and of `downlink_tx` (access) |
| Transit seeds 1 and 2, access seed 1 | HeAP, no attempt limit | Stopped by hand after 14 minutes: transit seed 2 at iteration 7 (the seventh took 293 s), access without a finished iteration |
| Transit seed 1, access seed 14 | Static | Stopped by hand after 89 and 88 minutes in the final strict legalisation (`Strict legalising 57477 cells...`, `Strict legalising 67923 cells...`), see below |
| Access seed 18 | Static | Stopped by hand after 49 minutes in the same step, to free a core |

By a reading of the placer's source, the static placer's strict legaliser searches random sites in a radius
around each cell's solver position, and the radius grows by one tile only
after ten failed tries per tile of radius. Its global placement does not see
the regions, so a held cell whose solver position lies far from its region
needs on the order of five times the square of that distance in tries, and
every site it takes in a crowded region rips up a free cell, which is
legalised again. The 12,300 held logic cells of either image make this step
run for more than an hour, where the same netlists without regions left
the whole placement, refinement included, within 10 to 12 minutes. The HeAP placer's legaliser found no site within its 10,000 tries
for held flip-flops with their own clock and reset sets, and
`--placer-heap-cell-placement-timeout` left that limit at 10,000 for every
value other than 0 on these netlists.

A run of the 8-block region test showed that the HeAP refinement also moves
a held cell out of its region (runs/floorplan-regions.md). The floorplan
script now moves such cells back before routing, which that test passed
with both placers.

## Block RAM Table Without Regions

To see the block RAM table alone, the same kept netlists were placed with
the static placer and `EBR_SPEC=constraints/ebr_table.txt`, which locks every
block RAM and holds no logic. The results are given in the following table,
against the runs without the table at aeb39b8 (flattened netlists, access
leaves only held by `constraints/ebr_access.txt`).

| Figure | Access s14, aeb39b8 | Access s14, table | Transit s1, aeb39b8 | Transit s1, table |
|---|---:|---:|---:|---:|
| Logic cells | 67,648 (80.9 %) | 68,396 (81.8 %) | 56,538 (67.6 %) | 57,278 (68.5 %) |
| Routed | yes | no, stopped at iteration 24 | yes | yes, in 920 s |
| Lowest overuse (iteration) | 0 (153) | 2,639 (17), 4,777 at 24 | 0 | 0 (106) |
| `core_clk` MHz | 52.87 | - | 50.04 | 47.29 |
| `sram_clk` MHz | 92.17 | - | 84.98 | 100.29 |
| `tx_sclk` MHz | 80.42 | - | 83.58 | 116.60 |
| Worst `rx_sclk` MHz | 90.77 | - | 89.70 | 109.69 |

On the transit image the table put the port FIFOs beside their pins and the
SRAM blocks inside the SRAM core. `sram_clk` rose by 18 %, `tx_sclk` by
40 % and the four `rx_sclk` by 3 to 41 %, while `core_clk` fell by 5 %. Its limiting path in the run with the table
has 18.4 ns of routing in 21.2 ns, from
`u_core.g_bus[2].u_unit_stage.addr` at X49 Y27 to
`u_core.u_uplink.reg_rdata` at X65 Y8. The register bus stages of the seven
units carry the same address and write data, and synthesis merged them into
one copy (one 16-bit `addr` register in all of `g_bus[*].u_unit_stage`), so
one register drives every unit across the die. Both netlists of the
comparison differ by more than the table (kept modules, the register stages
of the boundaries), and each figure is from one seed. The record of this
run is `2026-12-22-1741-transit-s1.md`. Seed 2 with the table
(`2026-12-22-1758-transit-s2.md`) routed in 927 s with `core_clk` 46.51,
`sram_clk` 100.77, `tx_sclk` 117.73 and the worst `rx_sclk` 109.34 MHz.

```
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 109.69 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 116.60 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 100.29 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 47.29 MHz (FAIL at 100.00 MHz)
```

![Transit placement with the block RAM table](2026-12-22-1741-transit-s1.png)

The access run with the table was stopped by hand while its overuse rose,
which also stopped its record script.

## Routed Delay Against Distance

`flow/route_delay.py` read the routed netlists of the two runs without
regions at aeb39b8 (access seed 14, transit seed 1) and of the transit run
with the table (seed 1). Its tables and the spacings that follow from them
are in the floorplan document, section 4. The last lines for the run with
the table were:

```
route_delay: spacing core_clk: 5.00 ns of routing at 58 tiles
route_delay: spacing sram_clk: 3.75 ns of routing at 44 tiles
route_delay: spacing port SCLK: 3.57 ns of routing at 40 tiles
```

The lines of the access run without regions were:

```
route_delay: 144551 connections of nets with at most 4 loads
    tiles    count  median ns   p90 ns   max ns
  40-49        516       3.13     4.07     7.36
  50-59        291       3.71     4.87     7.09
  60-69        158       4.26     6.11     8.37
  70-79         60       5.36     6.74     7.88
```

## Not Checked

No image was placed and routed with the regions, so the regions' effect on
timing is not known, and the check after routing has not run on a full
netlist. The spacings were derived from runs without regions. The script
printed its spacing lines only for the run with the table; for the two runs
at aeb39b8 the same interpolation was applied by hand to its tables. The access image
was run with the table on seed 14 only. The HeAP placer was not tried
with `--placer-heap-no-ctrl-set` or a lower density target.
