# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 23:14 UTC from commit ebf562a93213, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=7200 PNR_FLAGS='--router2-heatmap build/heat/h'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: failed: exit status 143, after 2660 s.

committed tree ebf562a

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 627 s (input hash b4c82e915d2a).

| Cell | Count |
|---|---:|
| LUT4 | 46,911 |
| CCU2C | 5,845 |
| TRELLIS_FF | 40,944 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 68,237 | 83,640 | 81.6 % |
| FF | TRELLIS_FF | 40,728 | 83,640 | 48.7 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1816-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46809 | 46911 |
| FF | 40617 | 40944 |
| EBR | 190 | 190 |
| COMB | 67241 | 68237 |
| Status | failed: exit status 143 | failed: exit status 143 |

## Report Lines

```
Info: Strict legalising 522 cells...
Info: HPWL after legalise: 531705.625000 (delta: 183777.375000)
Info: Strict legalising 67091 cells...
Info: HPWL after legalise: 596558.000000 (delta: 76390.937500)
Info: SA placement time 695.93s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 113.53 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 72.23 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 118.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 124.58 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 92.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 68.48 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 37.09 MHz (FAIL at 100.00 MHz)
Info:         wrote congestion-by-coordinate heatmap to build/heat/h_congestion_by_coordinate_19.csv.
Info:         wrote congestion-by-net heatmap to build/heat/h_congestion_by_net_19.csv.
Info:     iter=19 wires=1363365 overused=14225 overuse=14451 archfail=NA
```

## Placement

![Placed cells](2026-12-21-2314-access-s1.png)

<!-- figures {"COMB": 68237, "EBR": 190, "FF": 40944, "LUT4": 46911, "status": "failed: exit status 143"} -->

## Note

Added by hand. The run was stopped after router2's iteration 19. Its
overused wires fell to 9,307 at iteration 12 and then rose every iteration
(14,225 at iteration 19), so it would not have converged. The congestion
map and the follow-up runs are in `2026-12-21-2330-access-routing.md`.
