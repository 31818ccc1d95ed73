# Access Netlist of 56e9ef4 with the IPv6 Leaf Groups in Half Rows

Written by hand. All four access seeds of the run at 56e9ef4 diverged
(`2026-12-25-1505-release-56e9ef4.md`). The same access netlist (that run's
build, with the router2 settings of `make pnr`) was placed and routed
outside `make pnr` on seeds 1 to 4 with the trial table of
`trials/2026-12-25-ebr-access-groups.patch`, which gives each IPv6 leaf
check group its own half row, with one thread, the static placer and a
pre-route dump. The runs shared the machine with the tail of the release
run, a full-rate run and the CI set.

## 1 Results

| Seed | Layout of the tree at 56e9ef4: placer wirelength, fewest overused (iteration) | Half rows: placer wirelength, fewest overused (iteration) | Half rows: last iteration seen |
|---|---|---|---|
| 1 | 467,738, 844 (36) | 503,457, 5,274 (26) | 5,363 at 27 |
| 2 | 512,280, 4,687 (24) | 492,761, 846 (46) | 4,425 at 68 |
| 3 | 528,650, 5,130 (26) | 491,366, 802 (46) | 2,823 at 63 |
| 4 | 471,240, 5 (205) | 494,833, 355 (59) | 4,226 at 89 |

Every seed diverged with the half rows too and was stopped by hand. The
layout lowers the fewest overused wires on seeds 2 and 3, whose placements
were poor with the tree's table, and raises them on seeds 1 and 4, as at
aea5efd. It does not bring the access image back to routing, so the tree's
table stays.

## 2 Not Checked

No seed routed, so there is no clock figure. The runs have no records of
their own, and the location of the overuse was not mapped.
