# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-22 19:36 UTC from commit 3e7745df8787, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 742 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 211 s (input hash 84140642623a).

| Cell | Count |
|---|---:|
| LUT4 | 39,032 |
| CCU2C | 4,342 |
| TRELLIS_FF | 34,996 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,022 | 83,640 | 65.8 % |
| FF | TRELLIS_FF | 34,780 | 83,640 | 41.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 52.87 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 131.06 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 98.27 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 123.79 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 125.14 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 99.31 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 113.73 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71055       0        94       394  pass
sram_clk                                                2224       0        94       394  pass
tx_sclk                                                 8774       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2970       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.566    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.867    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.655    1.183     10.00  pass
6    rx_sclk[i]         core_clk           path      408     0    2.205    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.585    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.293    0.712      7.14  pass
8    rx_sclk[i]         core_clk           path      120     0    2.106    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.192    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    3.628    1.589      none  pass
11   core_clk           sram_clk           path       12     0    1.299    0.852      7.50  pass
12   sram_clk           core_clk           path       12     0    1.809    0.858     10.00  pass
13   sram_clk           core_clk           path        8     0    1.352    0.717     10.00  pass
14   core_clk           sram_clk           path        8     0    1.307    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.329    0.853      7.50  pass
15   sram_clk           core_clk           path        3     0    3.304    1.202     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.798    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.607    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    3.711    0.860      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.325    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.630    0.870     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.582    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.637    1.241      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.870    1.188      7.14  pass
22   Host pads          core_clk           path        3     0    2.763    1.624     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    7.703    0.824    period  FAIL, 1 over
```

## Change

The figures below compare this run with 2026-12-22-1935-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39032 | 39032 |
| FF | 34996 | 34996 |
| EBR | 151 | 151 |
| COMB | 55022 | 55022 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 132.36 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 115.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 89.44 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.49 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 113.73 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 99.31 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 125.14 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 123.79 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 98.27 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 131.06 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 52.87 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1936-transit-s4.png)

<!-- figures {"COMB": 55022, "EBR": 151, "FF": 34996, "LUT4": 39032, "fmax": {"$glbnet$core_clk": 52.87368392944336, "$glbnet$sram_clk": 131.0615997314453, "$glbnet$tx_sclk": 98.27044677734375, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 123.79301452636719, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 125.14077758789062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 99.31472778320312, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 113.72682189941406}, "status": "routed, timing FAILED"} -->
