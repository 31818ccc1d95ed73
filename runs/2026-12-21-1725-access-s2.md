# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-21 17:25 UTC from commit 5eda54ceb1eb, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=14400`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: failed: exit status 143, after 4263 s.

Committed tree, seed 2, router2, four-hour limit. A first attempt on this seed with router1 was stopped after about 35 minutes of routing, with 323,907 arcs still unrouted and about 500 arcs cleared per 1,000 iterations, and its log was overwritten by this run. This run was stopped by hand in the 12th router2 iteration, with the overused wires rising from 31,972 at iteration 8 to 35,824 at iteration 11. The cause is the same as on seed 1: the density of the image.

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

The figures below compare this run with 2026-12-21-1700-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 56315 | 56315 |
| FF | 41442 | 41442 |
| EBR | 185 | 185 |
| COMB | 77223 | 77223 |
| Status | failed: exit status 143 | failed: exit status 143 |

## Report Lines

```
Info: Strict legalising 517 cells...
Info: HPWL after legalise: 642090.062500 (delta: 265106.968750)
Info: Strict legalising 74538 cells...
Info: HPWL after legalise: 752347.000000 (delta: 125813.062500)
Info: SA placement time 1174.43s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 71.84 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 77.76 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 126.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 126.01 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 95.82 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 69.71 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 43.54 MHz (FAIL at 100.00 MHz)
Info:     iter=9 wires=1505107 overused=32876 overuse=33834 archfail=NA
Info:     iter=10 wires=1513591 overused=34297 overuse=35361 archfail=NA
Info:     iter=11 wires=1520833 overused=35824 overuse=36921 archfail=NA
```

## Placement

![Placed cells](2026-12-21-1725-access-s2.png)

<!-- figures {"COMB": 77223, "EBR": 185, "FF": 41442, "LUT4": 56315, "status": "failed: exit status 143"} -->
