# Access Routing at aea5efd: Overuse by Unit and IPv6 Leaf Groups in Half Rows

Written by hand. In the release run at 4933aa2 the access image routed on
seed 1 only (`2026-12-24-2247-release-4933aa2.md`). These runs measured
where router2's overuse lies on seeds 2 to 4 of that netlist and then
placed and routed the netlist of aea5efd (the same RTL, 47,888 LUT4 against
47,834) on seeds 1 to 4 with the IPv6 leaf's check groups spread over half
rows. Every run used one thread, the static placer and the router2 settings
of `make pnr` (`PNR_SETTINGS`), with other full-chip runs and test
benches of the same machine beside them (load average 21 to 33 on 15
cores), so run times are not comparable with earlier records.

## 1 Measurement

The access netlist of 4933aa2 (the release run's copy with the settings
added) was placed and routed again on seeds 2 to 4 outside `make pnr`, with
`--router2-heatmap` and a pre-route script with the content of
`flow/place_dump.py`. On one thread the runs repeat the release runs: the
overused-wire counts agreed with the release logs at every iteration
compared (14, 64 and 20 iterations). The shares below come from
`flow/congestion.py`. Net overuse counts each net on an overused wire,
so it is about twice router2's overuse figure.

| Seed, iteration | Net overuse | IPv6 leaf nets | Lookup nets | Queue manager nets | Rows 22 to 46, X 8-88 | Lower right, X 96-127, Y 56-95 |
|---|---:|---:|---:|---:|---:|---:|
| 2, 14 (minimum 2,830 at 25) | 10,182 | 14.5 % | 26.9 % | 45.5 % | 30.6 % | 41.1 % |
| 3, 21 | 3,108 | 23.2 % | 36.3 % | 41.4 % | 46.7 % | 38.6 % |
| 3, 57 (its minimum) | 262 | 16.4 % | 22.9 % | 63.0 % | 27.5 % | 68.7 % |
| 4, 20 (minimum 3,475 at 24) | 7,436 | 16.2 % | 69.2 % | 5.6 % | 88.3 % | 4.3 % |

The two box columns give the share of the congestion map's overuse.
The overuse is on general routing around two areas. The first is the IPv6
path in the upper left half of the die. With layout H of
`constraints/ebr_access.txt` both halves of the IPv6 leaf took the same
columns, X 42 to 80, in rows 22 and 46, and the leaf's 7,659 logic cells sat
within eight rows of them. Its largest nets were the word buffer, the
registered block outputs (`row_code`), the encoders' copy of the buffer
and the decoded rows. On seed 4 the IPv6 node stores (`u_v6_l12`,
`u_v6_mid`, `u_v6_lower`), the key ring and the table window's buses
(`data_flat`, `entry`, `host_read_data`) beside the leaf made up the rest.
The second area is the lower right corner, where the queue manager's state
store, engine ports and head store were placed (12,261 logic cells in the
box on seed 3). At seed 3's minimum that corner held 69 % of the overuse,
led by the engine's push words and unpackers and the head and tail read
data.

![Congestion of seed 3 at iteration 57](2026-12-25-0530-access-s3-congestion.png)

![Congestion of seed 4 at iteration 20](2026-12-25-0530-access-s4-congestion.png)

Both maps were drawn by `flow/heatmap_png.py`. The access netlist carries
1,502 flip-flops more than that of release 1.0 (47,960 against 46,458).
Counted by cell name, the queue manager holds 748 flip-flops and 1,720 LUT4
more, the downlink 560 flip-flops more, and the lookup 1,345 LUT4 fewer and
82 flip-flops more. ABC names a LUT after one of its nets, so the LUT4
figures per unit are approximate.

## 2 Trial Layout

The trial gives each IPv6 check group its own half row in
`constraints/ebr_access.txt`: groups 0 and 1 in row 46 at X 24 to 42 and
X 84 to 100, groups 2 and 3 in row 22 at X 24 to 40 and X 84 to 102. The
IPv4 leaf keeps rows 70 and 82. The patch is
`trials/2026-12-25-ebr-access-groups.patch`.

## 3 Results

The runs used `make pnr VARIANT=access SEED=N` at aea5efd with the new
layout. The before column is the release run at 4933aa2 with layout H.

| Seed | Layout H at 4933aa2 | Groups in half rows at aea5efd | Record |
|---|---|---|---|
| 1 | routed at iteration 129 | fewest 1,239 at 41, 2,270 at 53, stopped at 54 | none |
| 2 | fewest 2,830 at 25, stopped at 30 | fewest 2,935 at 24, 4,890 at 37, stopped | `2026-12-25-0517-access-s2.md` |
| 3 | fewest 131 at 57, 6,894 at 93 | routed at iteration 146 | `2026-12-25-0515-access-s3.md` |
| 4 | fewest 3,475 at 24, stopped at 33 | fewest 3 at 215, between 3 and 31 from 155 to 290, 97 at 311, stopped | `2026-12-25-0522-access-s4.md` |

Seed 3 reached `core_clk` 56.95, `sram_clk` 124.81 and `tx_sclk` 131.49 MHz,
with `rx_sclk` 140.49, 128.01, 128.63 and 140.75 MHz on ports 0 to 3 (ports
0 and 3 met). Crossings pass, and hold fails by 72 ps on one `core_clk`
endpoint, as in the earlier records. Its worst `core_clk` groups lie inside
the queue manager's engine (9 to 10 levels, −7.56 ns).

The layout lowered the fewest overused wires on seeds 3 and 4 and routed
seed 3, which diverged before. Seed 4 came within 3 overused wires and then
stalled for more than 100 iterations before it rose. Seed 1, which routed with layout H, diverged
with it, and seed 2 diverged as before. Two of four seeds are far from a
legal route, so the layout alone does not bring the image back to four
routed seeds. Because it also loses the committed seed, the layout is kept
as a trial and layout H stays in the tree. Seed 2's map at iteration 14 and seed 3's minimum put the
remaining overuse in the queue manager's corner, which this change does not
touch.

## 4 Not Checked

Seed 1 was stopped by hand while the recipe ran, and no record was
written. Its figures come from its log. The run of release 1.0's netlist
(0c3769b) on seed 2, started for a placement to compare with, was stopped
in its refinement to free a slot, so no placement of release 1.0 was
compared. The before figures come from the netlist of 4933aa2 and the
after figures from aea5efd, so the layout's effect is not separated from
the small difference between the two netlists, and every seed ran once.
No change to the queue manager's block RAM sites or to the router settings
was run.
