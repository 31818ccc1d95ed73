# Floorplan Regions and the Static Placer

Written by hand. In the first round the static placer did not finish strict
legalisation of a 49,219-cell netlist within 25 minutes with the shell regions
on (25,659 cells held), and the HeAP placer stopped with no legal site for a
LUT whose flip-flop had no region. The regions were therefore switched off by
default (`FLOORPLAN=0`), and `FLOORPLAN=1` now requires `PLACER=heap`.

## Test

`flow/region_test.py` generates 64 independent blocks (5,953 LUT4 and 6,144
flip-flops after synthesis), holds blocks 0 to 15 in a strip at the left edge
through `flow/floorplan.py`, and places each case out of context with one
thread and seed 1. The results are below.

| Case | Strip | Result | Time | Held cells | Outside after routing |
|---|---|---|---:|---:|---:|
| static, no regions | none | finished | 149 s | 0 | - |
| static, regions | x 1-12 | legalised at once, routed | 265 s | 8,469 | 1 |
| static, regions, `DI` joins only | x 1-12 | legalised at once, routed | 265 s | 8,469 | 1 |
| static, regions | x 1-3 | spreading did not converge, stopped by hand | about 360 s | 8,469 | - |
| HeAP, no regions | none | finished | 204 s | 0 | - |
| HeAP, regions, 4 blocks | x 1-12 | finished | 10 s | 213 | 0 |
| HeAP, regions, 64 blocks | x 1-12 | routed | 432 s | 8,469 | not checked |

The first HeAP run with 64 blocks and the first static run with regions ended
in an error of the check after routing, which read cells by name from a map
that the nextpnr Python binding does not index that way. The check now builds
its own table and reports the cells it finds outside. The 64-block HeAP case
was not repeated for lack of time.

## Findings

The static placer legalised the held cells of the 12-tile strip at once, so
the distance from the die centre to a region is not what stopped the first
round. It did leave one held cell outside its region, which the check after
routing caught, so the static placer is not used with regions.

A quarter of the blocks put 8,469 of the 16,635 logic cells (51 %) into the
strip. By name, 5,521 of the 13,342 block cells of the synthesized netlist
match blocks 0 to 15 (41 %), because ABC9 and `autoname` name a LUT after one
of the nets that it drives or reads, which for a shared XOR tree is often the
lowest-numbered block. The packer then splits each carry cell into two logic
cells and the grouping adds the partners of every held cell. Removing the
flip-flop bypass input `M` from the grouping did not change the count. With
the 3-tile strip the held cells exceed its 2,256 LUT sites and the static
placer kept spreading at 30 % overlap instead of stopping with an error.

The likely cause of the first-round stall is the same over-fill. The upper
right region held 15,491 cells in 30 by 45 tiles (10,800 LUT sites), far more
than uplinks 2 and 3 and the host contain. This was not shown on the full
netlist, because no netlist with the real shell fitted the device until this
round. The next step is to assign cells by their source hierarchy rather than
by name, and to run `make pnr FLOORPLAN=1 PLACER=heap` on a netlist that fits.

## Second Round

Written by hand. The regions now hold cells by instance path from a netlist
with the shell modules kept (`SYNTH_KEEP`), sized to about 70 % of their LUT
sites (floorplan document), on aeb39b8 with the floorplan change.

The HeAP placer did not finish on the full netlists. With the default
attempt limit it stopped in its first legalisation with no legal site for a
held flip-flop (transit: `u_core.u_uplink.g_port[0].u_port.u_rx.u_reader_sync.stable_TRELLIS_FF_Q`,
access: a `downlink_tx` flip-flop). `--placer-heap-cell-placement-timeout`
sets the limit to max(10,000, cells² / N), and the printed limit stayed at
10,000 for every N tried, so on these netlists only N = 0 (no limit) raised
it. With no limit, transit seed 2 reached iteration 7 in 15 minutes, the
seventh iteration alone taking 293 s, and the access image had not finished
its first iteration after 14 minutes. These runs were stopped by hand.

A first full run also put 15,170 logic cells into the upper right region
(289 %), because its row for the cells of `router_top` matched the names
that the packer makes up (`$nextpnr_CCU2C_…`). That row now skips them.

The region test was repeated with 8 blocks. The HeAP placer also moved one
held LUT one tile outside the strip (X13 against X 1 to 12) in its
refinement, which the check after routing caught. The script now moves such
cells back before routing, and both placers then passed the check:

| Case | Result | Time | Held | Moved back | Outside after routing |
|---|---|---:|---:|---:|---:|
| static, regions | finished | 21 s | 765 | 0 | 0 |
| HeAP, regions | finished | 15 s | 765 | 1 | 0 |

The full-chip runs therefore use the static placer with the regions
(`runs/2026-12-22-1615-floorplan.md`).

## Not Checked

The 64-block region test was not repeated with the repair step.
