# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-23 00:33 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 728 s.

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
| `$glbnet$core_clk` | 100.00 | 49.74 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 132.26 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 707.71 | pass |
| `$glbnet$tx_sclk` | 140.02 | 93.48 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 130.86 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 103.80 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 110.35 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 116.35 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71219       0        63       363  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9142       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.607    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.797    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.867    1.082     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.245    0.844     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.604    0.926     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.285    0.855      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.875    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.570    1.016      7.14  pass
10   core_clk           I/O cells          static      8     0    2.896    1.834      none  pass
11   core_clk           sram_clk           path       12     0    1.558    0.717      7.50  pass
12   sram_clk           core_clk           path       12     0    1.532    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.516    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.287    0.864      7.50  pass
15   sram_clk           core_clk           path        3     0    1.915    1.048     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.773    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.575    0.851     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.803    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.636    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.366    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.587    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.222    1.094      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.153    1.065      7.14  pass
22   Host pads          core_clk           path        3     0    2.331    1.405     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    3.337    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.786    2.793      7.50  pass
```

## Change

The figures below compare this run with 2026-12-23-0033-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38053 | 38053 |
| FF | 35287 | 35287 |
| EBR | 151 | 151 |
| COMB | 54159 | 54159 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 102.89 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 94.31 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 49.64 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 116.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 110.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 103.80 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 130.86 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 707.71 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 93.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 132.26 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 49.74 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-23-0033-transit-s4.png)

<!-- figures {"COMB": 54159, "EBR": 151, "FF": 35287, "LUT4": 38053, "fmax": {"$glbnet$core_clk": 49.7413444519043, "$glbnet$sram_clk": 132.2576446533203, "$glbnet$sram_pin_clk": 707.714111328125, "$glbnet$tx_sclk": 93.47541809082031, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 130.8557891845703, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 103.7990493774414, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 110.35091400146484, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 116.34671020507812}, "status": "routed, timing FAILED"} -->
