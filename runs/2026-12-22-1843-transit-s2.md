# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-22 18:43 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 909 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 275 s (input hash 6087d8ce86bc).

| Cell | Count |
|---|---:|
| LUT4 | 38,767 |
| CCU2C | 4,239 |
| TRELLIS_FF | 34,944 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,509 | 83,640 | 65.2 % |
| FF | TRELLIS_FF | 34,728 | 83,640 | 41.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 51.48 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 132.93 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 93.41 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 115.06 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 128.02 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 109.29 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 112.65 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71033       1       -72       228  FAIL
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8472       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.642    0.706     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.338    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.168    1.290     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    1.895    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.127    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.835    0.851      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    1.665    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    7.264    1.244      7.14  FAIL, 6 over
10   core_clk           I/O cells          static      8     0    3.576    1.909      none  pass
11   core_clk           sram_clk           path       12     0    1.529    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.294    0.849     10.00  pass
13   sram_clk           core_clk           path        8     0    1.619    0.717     10.00  pass
14   core_clk           sram_clk           path        8     0    1.553    0.874      7.50  pass
15   core_clk           sram_clk           path        3     0    1.765    0.874      7.50  pass
15   sram_clk           core_clk           path        3     0    2.291    0.895     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.433    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.869    0.848     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.126    0.900      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.570    0.852     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.283    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.774    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.177    1.283      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    3.507    0.861      7.14  pass
22   Host pads          core_clk           path        3     0    4.336    3.188     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    7.158    1.023    period  FAIL, 2 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1842-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38767 | 38767 |
| FF | 34944 | 34944 |
| EBR | 151 | 151 |
| COMB | 54509 | 54509 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 137.53 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 97.38 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 111.36 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 46.51 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 112.65 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 109.29 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 128.02 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 115.06 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 93.41 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 132.93 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 51.48 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1843-transit-s2.png)

<!-- figures {"COMB": 54509, "EBR": 151, "FF": 34944, "LUT4": 38767, "fmax": {"$glbnet$core_clk": 51.48005294799805, "$glbnet$sram_clk": 132.9257049560547, "$glbnet$tx_sclk": 93.41429138183594, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 115.06156158447266, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 128.0245819091797, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 109.28961944580078, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 112.65067291259766}, "status": "routed, timing FAILED"} -->
