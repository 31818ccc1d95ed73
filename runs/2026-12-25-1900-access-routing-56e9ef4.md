# Access Routing at 56e9ef4: Queue Manager Hot Spot and Block RAM Sites

Written by hand. In the release run at 56e9ef4 the access image diverged
on all four seeds (`2026-12-25-1505-release-56e9ef4.md`). These runs
looked for the cause and tried three changes on the access netlist of that
run, with the router2 settings of `make pnr` (`PNR_SETTINGS`) added, one
thread, the static placer and router2. They were run outside `make pnr`,
with other runs beside them, and have no run records, hold or crossing
reports of their own. The overuse figures are router2's count of overused
wires, and the wirelength is the placer's figure at its last legalisation.

## 1 Where the Overuse Lies

Seeds 1 and 4 were placed and routed again with `--router2-heatmap` and a
pre-route script with the content of `flow/place_dump.py`. Both repeated
the release run's counts at every iteration compared. The shares in the
table below come from `flow/congestion.py`.

| Seed, iteration | Net overuse | Box | Share of the map | Logic cells in the box, leading units |
|---|---:|---|---:|---|
| 1, 36 (its fewest, 844) | 1,692 | X 96-127, Y 56-95 | 79.2 % | 12,145: queue manager state 15 %, engine 14 %, three engine ports about 8 % each, head store 8 % |
| 1, 36 | | X 8-88, Y 22-46 (IPv6 band) | 10.8 % | 20,264: IPv6 leaf 31 % |
| 4, 195 (stall) | 48 | X 98-118, Y 20-39 | 83.3 % | 4,663: queue manager 26 %, state 19 %, link store 19 %, tail store 10 %, counters 8 % |

At seed 1's minimum the nets with most overuse are the queue manager's
reset copy (fan-out 7,224) and the engine's head word, port and tail-ready
logic. The overuse lies on general routing (H02 and V02 first, then the
tiles' local wires, V06 and H06). Seed 4 stayed between 5 and 40 overused
wires from pass 108 to pass 320, nearly all in the queue manager's state and
link logic below EBR row 22. The IPv6 band, the hot spot of earlier
netlists, now holds a tenth of the overuse.

![Congestion of seed 1 at iteration 36](2026-12-25-1900-access-s1-congestion.png)

## 2 Routing Without Timing Weight

As nextpnr's source reads, router2 scales a wire's sharing and history
costs by one minus the square of the arc's criticality, floored at 0.05,
so arcs near the worst `core_clk` slack see a twentieth of them. To test
whether the engine's critical arcs hold the corner's wires, the placements
of seeds 1 to 4 were written with `--no-route --write` and routed in a
second process, with the clock constraints given again by a pre-route
script, once timing-driven and once with `--no-tmdriv`.

| Seed | Routed alone, timing-driven | Routed alone, `--no-tmdriv` |
|---|---|---|
| 1 | fewest 1,314 at 30, 13,048 at 86 | fewest 1,127 at 30, 13,270 at 88 |
| 2 | fewest 4,933 at 19, stopped | not run |
| 3 | fewest 5,297 at 22, stopped | not run |
| 4 | routed at pass 123 | routed at pass 111 |

Seed 4 routed both ways, at `core_clk` 53.36 and 53.02 MHz, `sram_clk`
101.32 and 132.35 MHz and `tx_sclk` 133.62 and 133.39 MHz, which shows that
its placement can be routed and that the stall of the release run rests on
the router's net order. Placement and routing together with `--no-tmdriv`
diverged on all four seeds (fewest 871, 839, 5,638 and 4,743 overused
wires). The timing weight is therefore not the cause.

## 3 Two Groups of Placements

The placements fall into two groups by wirelength, as given below.

| Seed | Release run at 56e9ef4 | `--no-tmdriv` |
|---|---:|---:|
| 1 | 467,738 | 465,238 |
| 2 | 512,280 | 464,759 |
| 3 | 528,650 | 521,180 |
| 4 | 471,240 | 513,804 |

Against seed 1, seed 2 carries its 44,573 units more on many units: uplink
port 2 (+5,673), the queue manager's tail store (+4,362), downlink port 2
(+3,369), the head store (+3,365), downlink port 0 (+3,299), the ingress
output store (+3,274) and the state store (+2,977), counted as half-perimeter
wirelength from the written placements. Each of these units owns block
RAMs that the EBR table leaves to the placer.

## 4 Block RAM Sites Locked

Two trial tables locked block RAMs to the sites they took in the seed-4
placement, after the leaf lines of `constraints/ebr_access.txt`: table E
the queue manager's and the SRAM controller's 39 blocks, table F every one
of the 80 blocks outside the lookup. Each was placed and routed on all four
seeds, with the results given below.

| Seed | Table E wirelength | Table E outcome | Table F wirelength | Table F outcome |
|---|---:|---|---:|---|
| 1 | 500,771 | fewest 284 at 59, 724 at 76, stopped | 460,053 | routed at pass 185 |
| 2 | 497,933 | fewest 467 at 40, 1,773 at 63, stopped | 458,795 | routed at pass 102 |
| 3 | 499,104 | fewest 336 at 52, 780 at 63, stopped | 463,489 | fewest 29 at 96, 2,248 at 156, stopped |
| 4 | 508,436 | fewest 372 at 47, 1,915 at 77, stopped | 463,426 | routed at pass 145 |

With table F the routed seeds reached the clocks below, in MHz.

| Seed | `core_clk` | `sram_clk` | `tx_sclk` | `rx_sclk`, ports 0 to 3 |
|---|---:|---:|---:|---|
| 1 | 59.52 | 117.10 | 129.42 | 164.99, 161.84, 165.32, 125.20 |
| 2 | 63.60 | 111.79 | 121.42 | 164.37, 159.34, 115.51, 138.93 |
| 4 | 64.78 | 110.73 | 140.10 | 171.23, 162.13, 153.75, 134.17 |

Locking the queue manager alone moves the other units' blocks and gives
longer placements, while locking all 80 gives every seed a placement in
the short group and routes three of four. Table F became the generated
part of `constraints/ebr_access.txt` (written by `flow/ebr_sites.py` from
the seed-4 dump), and the release run of that commit repeats these runs.
The worst `sram_clk` path of seed 4 runs from the SRAM command FIFO's read
pointer to its distributed RAM, 6.24 ns of route across 16 columns and 19
rows.

## 5 Not Checked

The clock constraints of the routed-alone runs were given by script from
the clock periods, not read from the packed design, and their timing
figures are not compared with in-process runs. Every seed of every table
ran once. The transit image keeps its table and was not placed again for
these trials. Locking the lookup's other 27 block RAMs was not tried.
