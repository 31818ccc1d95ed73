# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 17:00 UTC from commit 5eda54ceb1eb, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=14400`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: failed: exit status 143, after 5506 s.

Committed tree, seed 1, router2, four-hour limit. The run was stopped by hand after 5,506 s, in the 22nd router2 iteration. The overused wires fell to 22,722 at iteration 9 and then rose every iteration, to 42,131 at iteration 21, so the router was not converging. The cause is the density of the image, 92.3 % of the logic cells, with the queue manager and the access lookup about 11,800 and 5,300 LUT4 above their estimates. The next run placed an image with both units reduced.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 784 s (input hash d1b1ef45ba45).

| Cell | Count |
|---|---:|
| LUT4 | 56,315 |
| CCU2C | 5,984 |
| TRELLIS_FF | 41,442 |
| DP16KD | 185 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 77,223 | 83,640 | 92.3 % |
| FF | TRELLIS_FF | 41,442 | 83,640 | 49.5 % |
| EBR | DP16KD | 185 | 208 | 88.9 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1455-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 55974 | 56315 |
| FF | 41075 | 41442 |
| EBR | 185 | 185 |
| COMB | 76836 | 77223 |
| Status | stopped at the wall-clock limit of 3600 s | failed: exit status 143 |

## Report Lines

```
Info: Strict legalising 517 cells...
Info: HPWL after legalise: 574480.812500 (delta: 179847.500000)
Info: Strict legalising 74538 cells...
Info: HPWL after legalise: 696876.000000 (delta: 131937.500000)
Info: SA placement time 1476.95s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 80.92 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 74.53 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 132.89 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 108.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 80.00 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 72.37 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 37.27 MHz (FAIL at 100.00 MHz)
Info:     iter=19 wires=1543178 overused=37594 overuse=38756 archfail=NA
Info:     iter=20 wires=1549376 overused=39755 overuse=41061 archfail=NA
Info:     iter=21 wires=1554953 overused=42131 overuse=43481 archfail=NA
```

## Placement

![Placed cells](2026-12-21-1700-access-s1.png)

<!-- figures {"COMB": 77223, "EBR": 185, "FF": 41442, "LUT4": 56315, "status": "failed: exit status 143"} -->
