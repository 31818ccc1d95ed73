# Access Routing: Table Window, Region and EBR Rows

Written by hand. These runs looked for a way to make router2 converge on the
access image. Each full-chip run used `nextpnr-ecp5 --85k --package CABGA554
--speed 7`, the static placer, router2, seed 1 and three threads (two for the
EBR-row trials), on a netlist from the full ABC9 script, with
`--router2-heatmap` for the congestion maps. The overuse figures are
router2's count of overused wires.

## 1 Lookup Proxy

A run of the lookup alone shows the same fault within minutes. The lookup
is synthesized out of context and held by `flow/floorplan.py` in a box at
the lower right of the die that gives its logic cells the full chip's
density (x 56 to 125, y 60 to 94, about 80 %), then placed with HeAP and
routed with router2. The results are given in the following table.

| Lookup | LUT4 | Box | Iteration 8 | Lowest | Outcome |
|---|---:|---|---:|---|---|
| Commit 4bc58c3 | 11,604 | 80 % | 15,458 | 14,893 (7) | diverges |
| Commit 4bc58c3 | 11,604 | 58 % | 7,407 | 7,407 (8) | diverges |
| Leaf window data tied off (a bound, not a design) | 8,662 | 80 % | 2,997 | 1,716 (22) | diverges |
| Commit ba01434 (TBL_DATA streamed to the leaves) | 10,718 | 80 % | 4,144 | 3,005 (17) | diverges |
| Commit 1df7f78 (IPv4 keys from the key ring) | 10,734 | 80 % | 4,228 | 1,766 (19) | diverges |

In the first row the table window's nets (the 1,128-bit write data and
read-back of the leaves, the TBL_DATA select) carried 38 % of the overuse
and the IPv6 leaf 26 %.

## 2 Full Chip

The full-chip runs are given in the following table.

| Run | Netlist | Placement | Lowest overuse (iteration) | Outcome |
|---|---|---|---|---|
| `2026-12-21-1845-access-s1.md` | 14d0f21 | free | 20,436 (8) | diverges |
| A | 4bc58c3, leaf window data tied off, 44,411 LUT4 | free | 12,042 (10) | diverges |
| B | A, lookup in a region at 60 % and the rest outside it | static placer, regions | 14,826 (8) | stopped at 9 |
| C | ebf562a, 46,911 LUT4, 81.6 % (`2026-12-21-2314-access-s1.md`) | free | 9,307 (12) | diverges, stopped at 19 |
| D | C | IPv6 leaf in EBR row 46, IPv4 leaf in row 70 | 4,508 (14) | diverges |
| E | C | as D, and the lookup's other 27 blocks spread along row 82 | 7,861 (15) | stopped while falling slowly |
| F | C | as D, with the IPv4 leaf's second check group in row 82 | 2,267 (18) | diverges |
| G | 1df7f78, 46,888 LUT4, 81.5 % (`2026-12-22-0018-access-s1.md`) | as F | 2,971 (18) | diverges, stopped at 21 |
| G2 | G, seed 2 | as F | 5,722 (13) | diverges, stopped at 17 |
| H | G | as F, with the IPv6 leaf's groups 2 and 3 in row 22 | 270 (31) | diverges, 1,104 at 67, stopped |
| H2 | G, seed 2 | as H | 2,215 (19) | stopped at 19 while falling |
| H3, H4 | G, seeds 3 and 4 | as H | 1,303 (21), 1,287 (42) | diverge |
| H5 | G, seed 1, `--router2-alt-weights` | as H | 5,579 (24) | stopped while falling slowly |
| J | G, a second placement with H's settings, saved and routed alone | as H | 63 (91) | diverges, 2,261 at 146, stopped |
| J2 | J's placement, routed with timing-driven routing off (`--no-tmdriv`) | as H | 166 (about 45) | diverges, 4,285 at 84 |
| L | G, seeds 5 to 10 | as H | 34 (100), 1,105 (28), 1,555 (26), 1,591 (22), 456 (31), 127 (42) | diverge, seed 5 at 404 by 150 |
| K | G | as H, with the IPv6 leaf's halves moved apart, row 46 at the left third and row 22 at the right third (a copy of `flow/ebr_rows.py` with those two modes) | 818 (32) | diverges |

Run B first failed in HeAP, which found no legal site for a LUT RAM cell:
`flow/floorplan.py` joined every LUT RAM into one group through the
packer's constant driver, so the group's vote put the lookup's LUT RAMs
outside its region. The script now skips the constant drivers. HeAP then
found no legal site for a downlink cell in the rest of the die at 83 %, and
the static placer with the regions gave more overuse than no regions.

Without constraints the placer puts both leaf stores in the two lowest EBR
rows, so their block outputs, decoders and buffers share the lower left
of the die with the rest of the lookup. Run C's map (iteration 12) shows
it. The lookup carried 64 % of the overuse, the IPv6 leaf alone 35 %, and
the queue manager's readers 25 %.

![Congestion of run C at iteration 12](2026-12-21-2314-access-s1-congestion.png)

Locking the leaves' blocks to rows 46, 70 and 82 (run F) cut the lowest
overuse by three quarters. The lookup still carries 83 % of what is left,
led by the IPv4 leaf's buffer and block outputs and the table window's
TBL_DATA words, in the lower middle of the die (map at iteration 18).

![Congestion of run F at iteration 18](2026-12-21-2330-access-ebr-rows-congestion.png)

Splitting the IPv6 leaf as well, so that each leaf's two halves sit in two
rows and the four rows each hold one half (run H), took the minimum to 270
overused wires at iteration 31, after which router2 again rose slowly.
Run J placed the same netlist again with the same seed and settings, wrote
the placement and routed it alone; the static placer gave a different
placement, and router2 reached 63 overused wires at iteration 91 before it
rose again. Routing it with four threads and with one gave the same iterations.
The last overuse sat in the IPv6 leaf's lower half in row 46 (its buffer,
decoded rows, key and group-0 decoder) and in the ingress beside it. Seed 5
came closest, with 34 overused wires at iteration 100, 40 of whose 68
overuse units were on the IPv6 leaf's nets (map below), before router2 rose
again.

![Congestion of seed 5 at iteration 100](2026-12-22-0130-access-s5-congestion.png)
Layout H is committed as `constraints/ebr_access.txt` and applied by
`flow/ebr_rows.py` in every access run of `make pnr`.

## 3 Router Search Box

router2 routes each net only inside the bounding box of its pins widened by
a margin, three tiles unless the netlist's settings say otherwise. In the
runs above the last overused wires sat in a few tiles around the IPv6 leaf
in row 46, and the same few nets took turns on them until the history cost
drove them into longer detours and the count rose again. A wider box lets
those nets leave the crowded tiles. The margin has no command-line option,
so `flow/pnr_settings.py` now adds it to a copy of the netlist, and `make
pnr` uses six tiles (`PNR_SETTINGS`). The runs are given in the following
table. Runs M and M2 reloaded placement J and routed it alone, with three
threads.

| Run | Netlist | Placement | Margin | Lowest overuse (iteration) | Outcome |
|---|---|---|---:|---|---|
| J | 1df7f78 | J | 3 | 63 (91) | diverges |
| M | 1df7f78 | J | 6 | 0 (129) | routed in 700 s |
| M2 | 1df7f78 | J, clocks added by a pre-route script | 6 | 0 (115) | routed in 658 s |
| M3 | 1df7f78 | J | 12 | 12 (103) | stopped at 104 while between 12 and 26 |
| N | 60495d7, seeds 1 to 3, three threads | new | 6 | 283 (40), 1,222 (22), 2,846 (18) | diverge |
| N2 | 60495d7, seeds 4 to 9, one thread | new | 6 | 251, 1,998, 13 (115), 1,017, 3 (131), 124 | diverge; seed 8 stayed between 3 and 45 from iteration 100 to 260 |
| P | 48fd5a5, seeds 10 to 19, one thread | new | 6 | 125, 11,155, 166, 2,278, 0, 1,090, 64, 1, 0, 164 | seeds 14 and 18 routed (`2026-12-22-0511-access-s14.md`, `…-0513-access-s18.md`); the others diverged or were stopped |
| P2 | 48fd5a5, seeds 20 to 27, one thread | new | 6 | 443, 36 (154), 7,653, 1,249, 2,855, 1,154, 1,383, 406 | diverge |

Run M2 had no clock constraints from the packer, because the reloaded
netlist skips packing, so a pre-route script gave each clock its target;
its figures were `core_clk` 45.21 MHz, `sram_clk` 93.99, `tx_sclk` 70.42
and the worst `rx_sclk` 75.30 MHz. The margin of six brought two of the
twenty-seven placements of the later netlists to a legal route, against none of
the placements of section 2, which all had a margin of three. The outcome still depends on
the placement, and a change anywhere in the netlist can move it.

On one thread the static placer is repeatable: a second placement of seed
10 gave the same wirelength at both legalisations and at every refinement
step. With three threads it is not (runs J and H above). `make pnr`
therefore runs on one thread unless `PNR_THREADS` says otherwise.

## 4 Not Checked

Every run but C and G was made outside `make pnr`, with its nextpnr options, on
copies of the tree, so they have no run record of their own, and their
timing after placement is not given. Layouts other than F and H were run
on one seed only. The runs used two or three threads each, several side by
side. The proxy's group figures move by a few hundred wires between
placements of the same netlist, and the full-chip minimum moved from 34 to
2,215 between seeds of one layout.

Runs M, M2 and M3 were made outside `make pnr` and have no record of their
own. The runs of N, N2, P and P2 that diverged were stopped by hand, which also
stopped their record script, so only the two routed seeds have records; the
minima above come from their logs. No placement of N or N2 was routed again
with a wider margin.
