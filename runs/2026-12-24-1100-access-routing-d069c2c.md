# Access Routing at d069c2c: Pin File, Hot Spot and Router Step

Written by hand. These runs looked for the cause of the access image's
divergence in the release run of d069c2c
(`runs/2026-12-24-0745-release-d069c2c.md`). Every run used the access
netlist of that release run (full ABC9 script), `nextpnr-ecp5 --85k
--package CABGA554 --speed 7`, the static placer, router2 with its search
box widened by six tiles, one thread and the EBR rows of
`constraints/ebr_access.txt`, with the nextpnr options of `make pnr`, outside
`make pnr` and without run records of their own. The overuse figures are
router2's count of overused wires.

## 1 Pin File Termination

The access netlist of a4a57f5 was placed and routed on seed 1 with the pin
file of a4a57f5 (no termination) and compared with the earlier run of the
same netlist and seed with `DIFFRESISTOR=100` on the 16 LVDS inputs. The
placement is the same in both (timing cost 3,243 and wirelength 495,116 at
the last legalisation), and router2's counts agree at every iteration
compared, from 92,493 overused wires at iteration 1 to 6,982 at iteration 8.
The termination therefore changes neither placement nor routing. Seed 3 of
d069c2c with the unterminated pin file also gave the same iterations as the
release run (1,120 overused wires at iteration 18 in both).

## 2 Hot Spot

Seed 3 of d069c2c was routed again with `--router2-heatmap`. At its fewest
overused wires (984 overuse at iteration 34) the overuse lies in one area
of x 36 to 64 and y 16 to 35, around EBR row 22, with a second, smaller one
at the lower right (map below, x across, y down). It is on general routing
(H02, V02, V06 and H06 wires), not on the slices' input multiplexers.

![Congestion of seed 3 at iteration 34](2026-12-24-1100-access-s3-congestion.png)

The same placement, written with `--no-route --write`, puts 6,181 cells in
that box, 2,594 of them the IPv6 leaf's (its check groups, word buffer,
compare logic and 13 of its block RAMs, with the leaf's second half in row
22). The leaf itself spans rows 22 and 46 with its logic between them
(median y 35). This is the spot that the layout of
`constraints/ebr_access.txt` eased in `runs/2026-12-21-2330-access-routing.md`;
the image has grown around it since.

## 3 Router Step on One Placement

router2 raises the cost of a shared wire by a fixed step on each pass, 2 by
default, and adds each pass's overuse to the wire's history. In every
diverging run the total wire count rises together with the overuse after
the minimum, as nets are driven into longer detours. The written placement
of seed 3 was routed alone (`--no-pack --no-place`, the clocks given again
by a pre-route script, router seed 1 unless named) with these settings.

| Setting | Fewest overused (iteration) | Outcome |
|---|---|---|
| default (step 2, history 1) | 0 (115) | routed, 1,401,866 wires |
| `router2/currCongWeightMult=1.0` | 0 (80) | routed, 1,388,451 wires |
| same, router seed 2 | 0 (131) | routed |
| same, router seed 3 | 0 (99) | routed |
| `router2/estimateWeight=1.0` | 0 (126) | routed |
| `router2/histCongWeight=0.5` | 0 (180) | routed |
| `router2/histCongWeight=2.0` | 726 (29) | diverged, 5,212 at 46 |
| `router2/currCongWeightMult=6.0` | 1,429 (14) | diverged, 8,911 at 27 |
| `router2/alt-weights` | 1,273 (130) | stalled near 1,300 |

The same placement diverged inside the full run (placement and routing in
one process) with the default step, so for a placement this close to the
limit the outcome also rests on the router's random order. The placements
of seeds 2 and 4, routed alone in the same way, diverged with both steps,
with fewer overused wires at the minimum for the smaller step (752 against
1,292 on seed 2, 811 against 1,063 on seed 4).

## 4 Full Runs With the Smaller Step

Placement and routing in one process, as `make pnr` runs them, with
`router2/currCongWeightMult=1.0` added:

| Seed | Default step, release run | Step 1 |
|---|---|---|
| 1 | 4,544 (16), diverged | 4,060 (21), diverged, stopped at 41 |
| 2 | 1,270 (21), diverged | 523 (35), diverged, stopped at 59 |
| 3 | 492 (34), diverged | routed at iteration 98 (403 s of routing) |
| 4 | 941 (23), diverged | 615 (37), diverged, stopped at 58 |

Two transit seeds with the smaller step both routed (iterations 69 and 48),
at `core_clk` 56.79 and 57.07 MHz, `sram_clk` 109.73 and 102.21 MHz and
`tx_sclk` 143.18 and 147.71 MHz, against 55.08 / 56.15, 119.50 / 120.08 and
149.03 / 122.88 MHz with the default step in the release run. The smaller
step lowers the minimum on every access seed and routed one of four, so it
is now the default of `make pnr` (`PNR_SETTINGS`).

The HeAP placer was tried on seeds 1 to 3 with the smaller step. Its
placements carry 520,102 to 532,267 units of wirelength against 472,011 to
504,964 from the static placer, and all three diverged (fewest overused
wires 1,489, 2,756 and 1,097 at iterations 35, 28 and 36, then above
15,000 by iteration 58 to 69), so the static placer stays.

## 5 Not Checked

The runs were made outside `make pnr` and have no hold, crossing or
endpoint reports. The routed-alone runs give each clock its target without
the PLL's relations between clocks, so their timing figures are not
compared. Diverging runs were stopped by hand. No area change to the IPv6
leaf or its neighbours was tried.
