# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-23 00:39 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1079 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 290 s (input hash d980bc964a55).

| Cell | Count |
|---|---:|
| LUT4 | 46,460 |
| CCU2C | 5,578 |
| TRELLIS_FF | 45,995 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,222 | 83,640 | 80.4 % |
| FF | TRELLIS_FF | 45,779 | 83,640 | 54.7 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 49.10 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 130.14 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 623.44 | pass |
| `$glbnet$tx_sclk` | 140.02 | 95.95 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 149.52 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 159.06 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 114.30 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 126.26 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               97809       4       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9170       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.553    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.773    0.715      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.315    1.097     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.653    0.845     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.192    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.326    0.863      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.629    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.755    0.825      7.14  pass
10   core_clk           I/O cells          static      8     0    4.302    2.482      none  pass
11   core_clk           sram_clk           path       12     0    1.546    0.852      7.50  pass
12   sram_clk           core_clk           path       12     0    1.533    0.870     10.00  pass
13   sram_clk           core_clk           path        8     0    1.930    0.877     10.00  pass
14   core_clk           sram_clk           path        8     0    1.332    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.092    0.717      7.50  pass
15   sram_clk           core_clk           path        3     0    2.168    0.853     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.313    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.874    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.030    0.856      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.829    0.879     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.514    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.522    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.658    0.950      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.110    0.417      7.14  pass
22   Host pads          core_clk           path        3     0    4.283    3.024     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.798    0.829    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.527    2.571      7.50  pass
```

## Change

The figures below compare this run with 2026-12-22-2257-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 46460 |
| FF | 114 | 45995 |
| EBR | 2 | 190 |
| COMB | 66951 | 67222 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 88.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.36 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 46.23 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 126.26 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 114.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 159.06 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 149.52 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 623.44 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 95.95 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 130.14 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 49.10 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-23-0039-access-s2.png)

<!-- figures {"COMB": 67222, "EBR": 190, "FF": 45995, "LUT4": 46460, "fmax": {"$glbnet$core_clk": 49.10385513305664, "$glbnet$sram_clk": 130.1405487060547, "$glbnet$sram_pin_clk": 623.44140625, "$glbnet$tx_sclk": 95.95087432861328, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 149.5215301513672, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 159.05836486816406, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 114.29878234863281, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 126.26262664794922}, "status": "routed, timing FAILED"} -->
