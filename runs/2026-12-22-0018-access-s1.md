# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 00:18 UTC from commit 1df7f780e26d, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=7200 PNR_FLAGS='--router2-heatmap build/heat/h'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: stopped by a signal, exit status 143, after 2067 s (the result line first written here named the pre-place script's last progress line; the record script has been corrected).

committed tree 1df7f78, leaf EBR rows locked

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 614 s (input hash 9bfd694a5203).

| Cell | Count |
|---|---:|
| LUT4 | 46,888 |
| CCU2C | 5,765 |
| TRELLIS_FF | 40,720 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 68,134 | 83,640 | 81.5 % |
| FF | TRELLIS_FF | 40,504 | 83,640 | 48.4 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1816-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46809 | 46888 |
| FF | 40617 | 40720 |
| EBR | 190 | 190 |
| COMB | 67241 | 68134 |
| Status | failed: exit status 143 | failed: ebr_rows: 24 blocks into row 82, X35 to X89 |

## Report Lines

```
Info: Strict legalising 439 cells...
Info: HPWL after legalise: 471255.468750 (delta: 98881.906250)
Info: Strict legalising 66784 cells...
Info: HPWL after legalise: 541672.000000 (delta: 83001.437500)
Info: SA placement time 754.19s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 104.23 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 76.14 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 109.19 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 117.32 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 62.27 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 75.45 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 39.81 MHz (FAIL at 100.00 MHz)
Info:         wrote congestion-by-coordinate heatmap to build/heat/h_congestion_by_coordinate_21.csv.
Info:         wrote congestion-by-net heatmap to build/heat/h_congestion_by_net_21.csv.
Info:     iter=21 wires=1321281 overused=3413 overuse=3437 archfail=NA
```

## Placement

![Placed cells](2026-12-22-0018-access-s1.png)

<!-- figures {"COMB": 68134, "EBR": 190, "FF": 40720, "LUT4": 46888, "status": "failed: ebr_rows: 24 blocks into row 82, X35 to X89"} -->

## Note

Added by hand. The run was stopped after router2's iteration 21. Its
overused wires fell to 2,971 at iteration 18 and then rose (3,413 at
iteration 21). The same netlist with the IPv6 leaf split over rows 46 and
22 reached 270; see `2026-12-21-2330-access-routing.md`.
