# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 21:51 UTC from commit aad0c54e0063 with these files modified: constraints/crossings.tsv, flow/ooc_clocks.py, rtl/downlink/downlink_tx.sv, rtl/shell/router_core.sv, rtl/shell/router_top.sv, rtl/sram/sram_clkout.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_pad_slice.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 972 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 298 s (input hash 299a7ea589df).

| Cell | Count |
|---|---:|
| LUT4 | 38,981 |
| CCU2C | 4,258 |
| TRELLIS_FF | 35,027 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,777 | 83,640 | 65.5 % |
| FF | TRELLIS_FF | 34,811 | 83,640 | 41.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 49.10 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 124.42 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 687.76 | pass |
| `$glbnet$tx_sclk` | 140.02 | 89.94 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 120.67 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 126.90 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 111.32 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 89.75 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71057       3       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 8846       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2970       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2970       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.648    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.809    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.350    0.712     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.174    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.355    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.128    0.849      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.664    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.232    0.797      7.14  pass
10   core_clk           I/O cells          static      8     0    3.548    1.958      none  pass
11   core_clk           sram_clk           path       12     0    1.307    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.832    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.595    0.877     10.00  pass
14   core_clk           sram_clk           path        8     0    1.493    0.849      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.844      7.50  pass
15   sram_clk           core_clk           path        3     0    2.973    1.038     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.613    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.828    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.727    0.852      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.603    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    2.991    0.846     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.532    0.777     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.801    1.283      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.226    1.219      7.14  pass
22   Host pads          core_clk           path        3     0    3.082    2.072     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.705    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.422    2.394      7.50  pass
```

## Change

The figures below compare this run with 2026-12-22-1936-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39032 | 38981 |
| FF | 34996 | 35027 |
| EBR | 151 | 151 |
| COMB | 55022 | 54777 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 102.66 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.81 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.46 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 89.75 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 111.32 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 126.90 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 120.67 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 687.76 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 89.94 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 124.42 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 49.10 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-2151-transit-s1.png)

<!-- figures {"COMB": 54777, "EBR": 151, "FF": 35027, "LUT4": 38981, "fmax": {"$glbnet$core_clk": 49.099029541015625, "$glbnet$sram_clk": 124.4245376586914, "$glbnet$sram_pin_clk": 687.7579345703125, "$glbnet$tx_sclk": 89.9442367553711, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 120.67093658447266, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 126.90354919433594, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 111.3213882446289, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 89.75048828125}, "status": "routed, timing FAILED"} -->
