# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-23 00:32 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 679 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 201 s (input hash 7426d8bcc861).

| Cell | Count |
|---|---:|
| LUT4 | 38,053 |
| CCU2C | 4,371 |
| TRELLIS_FF | 35,287 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,159 | 83,640 | 64.8 % |
| FF | TRELLIS_FF | 35,071 | 83,640 | 41.9 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 48.52 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 126.04 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 603.50 | pass |
| `$glbnet$tx_sclk` | 140.02 | 96.39 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 156.69 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 146.76 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 112.66 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 132.63 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71219       1       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       133       433  pass
tx_sclk                                                 9142       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.511    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.587    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.978    1.039     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.012    0.856     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.414    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.563    0.882      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.706    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.242    0.847      7.14  pass
10   core_clk           I/O cells          static      8     0    4.051    2.240      none  pass
11   core_clk           sram_clk           path       12     0    1.309    0.851      7.50  pass
12   sram_clk           core_clk           path       12     0    1.322    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.541    0.870     10.00  pass
14   core_clk           sram_clk           path        8     0    1.296    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.070    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.823    1.032     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.831    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.795    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.052    0.858      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.547    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.862    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.761    0.712     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.892    1.102      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.396    0.603      7.14  pass
22   Host pads          core_clk           path        3     0    3.715    2.146     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.487    0.849    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.857    2.600      7.50  pass
```

## Change

The figures below compare this run with 2026-12-22-2341-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38027 | 38053 |
| FF | 35277 | 35287 |
| EBR | 151 | 151 |
| COMB | 54145 | 54159 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 106.79 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.52 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 48.19 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 132.63 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 112.66 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 146.76 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 156.69 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 603.50 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 96.39 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 126.04 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 48.52 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-23-0032-transit-s1.png)

<!-- figures {"COMB": 54159, "EBR": 151, "FF": 35287, "LUT4": 38053, "fmax": {"$glbnet$core_clk": 48.52013397216797, "$glbnet$sram_clk": 126.03982543945312, "$glbnet$sram_pin_clk": 603.5003051757812, "$glbnet$tx_sclk": 96.38554382324219, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 156.69068908691406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 146.7566680908203, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 112.6633529663086, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 132.62599182128906}, "status": "routed, timing FAILED"} -->
