# Access Routing Congestion, Seed 1

Written by hand. This run looked for the cause of the access image's
failure to route. Commit 14d0f21 (queue manager, access lookup, SRAM
controller and downlink reworked) was synthesized with the full ABC9 script
(46,809 LUT4, 190 DP16KD) and placed once, and the saved placement was then
routed with router2 and its congestion maps.

```
make flow-pack VARIANT=access SYNTH_PROFILE=full
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <synth>.json --lpf constraints/router.lpf \
  --placer static --seed 1 --threads 3 --no-route --write placed.json --placed-svg placed.svg
nextpnr-ecp5 ... --json placed.json --no-pack --no-place --router router2 --threads 3 \
  --router2-heatmap <prefix>
python3 flow/heatmap_png.py <prefix>_congestion_by_coordinate_6.csv 2026-12-21-1845-access-s1-congestion.png
```

The placement took 785 s of annealing and used 67,301 of 83,640 logic
cells (80 %) and 190 of 208 EBR (91 %). nextpnr keeps its settings in the
written netlist, so the first routing attempt ran router1 in spite of the
`--router router2` option. The `router` attribute of the saved netlist was
changed to `router2` before the runs below.

## 1 Result

The placement was routed twice side by side, and a heap placement of the
same netlist was run as a third attempt. None converged while it was
watched, as the following table shows.

| Attempt | Iteration | Overused wires |
|---|---:|---:|
| Static placement, router2 | 7 | 23,238 |
| Static placement, router2 `--router2-alt-weights` | 8 | 25,998 |
| Heap placement, router2 | 6 | 28,083 |

The alternate weights and the heap placement were stopped after those
iterations to free the machine. The earlier run of nearly the same netlist
(`2026-12-21-1816-access-s1.md`) had its minimum at iteration 8 and rose
after it.

## 2 Cause

The congestion map of iteration 6 is below, with x across and y down.
Overuse is concentrated in one block of the die, x from about 64 to 125 and
y from about 60 to 95, the lower right corner.

![Congestion at iteration 6](2026-12-21-1845-access-s1-congestion.png)

The placed netlist was read back to find which unit owns the cells there.
Of the cells placed in that corner, 84.7 % belong to the access lookup,
8.0 % to the queue manager and 4.0 % to the ingress. The lookup's 25,373
cells have their centroid at (81.9, 75.2). The congestion per net tells the
same story: the lookup's nets carry 17,669 of about 26,000 overuse units,
led by the IPv6 leaf's four entry groups, its SECDED decoders and the
high-fanout controls of the table window (the host write flag, the command
flag and the write data word) that reach every block of the leaf.

The access lookup therefore routes poorly because its logic and its wide
block-RAM words are placed densely in one corner, not because the whole
device is full. The fix is in the lookup's structure: register the
table-window controls and write data near each group of blocks so that no
single net spans the leaf, register the leaf rows at the block outputs
(DP16KD output registers) so the decode logic can spread, and hold the
lookup in a floorplan region sized for its cells. None of these has been
made yet.

## 3 Not Checked

The congestion maps were taken at iteration 6, before router2 had settled,
and only for the static placement. No run went on long enough to show
whether it would ever converge. Timing after placement (core_clk 37.33 MHz,
sram_clk 74.65 MHz, tx_sclk 63.47 MHz) is given for the record only.

![Placed cells](2026-12-21-1845-access-s1-placed.png)
