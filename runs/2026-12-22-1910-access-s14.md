# Place and Route, Access Variant, Seed 14

Written by flow/run_record.py on 2026-12-22 19:10 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=access SEED=14 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1239 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 367 s (input hash 9bcc377cd21e).

| Cell | Count |
|---|---:|
| LUT4 | 46,629 |
| CCU2C | 5,215 |
| TRELLIS_FF | 45,426 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,463 | 83,640 | 79.5 % |
| FF | TRELLIS_FF | 45,210 | 83,640 | 54.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 47.86 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 112.28 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 88.44 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 134.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 127.96 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 109.81 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 117.34 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               97265       3       -72       228  FAIL
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8500       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.754    0.715     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.099    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.040    1.143     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.703    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.317    0.867     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.420    1.023      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.880    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    7.498    1.293      7.14  FAIL, 6 over
10   core_clk           I/O cells          static      8     0    4.105    1.979      none  pass
11   core_clk           sram_clk           path       12     0    1.845    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.544    0.858     10.00  pass
13   sram_clk           core_clk           path        8     0    1.285    0.712     10.00  pass
14   core_clk           sram_clk           path        8     0    1.549    0.926      7.50  pass
15   core_clk           sram_clk           path        3     0    1.806    1.087      7.50  pass
15   sram_clk           core_clk           path        3     0    1.569    0.882     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.107    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.003    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.117    1.030      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.790    0.852     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.694    0.874     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.790    0.712     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.842    1.086      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    1.468    0.479      7.14  pass
22   Host pads          core_clk           path        3     0    3.621    1.470     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0   11.209    0.875    period  FAIL, 6 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1857-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46629 | 46629 |
| FF | 45426 | 45426 |
| EBR | 190 | 190 |
| COMB | 66463 | 66463 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 138.29 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 81.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 98.57 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 42.46 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 117.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 109.81 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 127.96 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 134.05 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 88.44 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 112.28 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 47.86 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1910-access-s14.png)

<!-- figures {"COMB": 66463, "EBR": 190, "FF": 45426, "LUT4": 46629, "fmax": {"$glbnet$core_clk": 47.86292266845703, "$glbnet$sram_clk": 112.28385162353516, "$glbnet$tx_sclk": 88.44078826904297, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 134.0482635498047, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 127.95905303955078, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 109.8056411743164, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 117.34334564208984}, "status": "routed, timing FAILED"} -->
