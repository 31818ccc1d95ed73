# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-22 18:41 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 798 s.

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
| `$glbnet$core_clk` | 100.00 | 51.70 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 125.25 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 100.20 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 117.27 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 124.53 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 115.21 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 112.49 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71033       0        94       394  pass
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8472       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.355    0.845     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.858    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.854    0.940     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.754    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.287    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.813    0.855      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.533    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    7.018    1.346      7.14  pass
10   core_clk           I/O cells          static      8     0    4.311    2.070      none  pass
11   core_clk           sram_clk           path       12     0    1.332    0.717      7.50  pass
12   sram_clk           core_clk           path       12     0    1.513    0.844     10.00  pass
13   sram_clk           core_clk           path        8     0    1.556    0.894     10.00  pass
14   core_clk           sram_clk           path        8     0    2.367    1.251      7.50  pass
15   core_clk           sram_clk           path        3     0    1.633    1.240      7.50  pass
15   sram_clk           core_clk           path        3     0    2.165    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.813    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.536    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.186    0.926      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.349    0.877     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.355    0.844     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.543    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.868    1.079      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    1.580    0.573      7.14  pass
22   Host pads          core_clk           path        3     0    3.846    2.550     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    8.598    1.243    period  FAIL, 4 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1841-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38767 | 38767 |
| FF | 34944 | 34944 |
| EBR | 151 | 151 |
| COMB | 54509 | 54509 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 138.89 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 95.59 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 111.88 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.91 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 112.49 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 115.21 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 124.53 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 117.27 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 100.20 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 125.25 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 51.70 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1841-transit-s4.png)

<!-- figures {"COMB": 54509, "EBR": 151, "FF": 34944, "LUT4": 38767, "fmax": {"$glbnet$core_clk": 51.700965881347656, "$glbnet$sram_clk": 125.25049591064453, "$glbnet$tx_sclk": 100.20040893554688, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 117.2745361328125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 124.53300476074219, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 115.20736694335938, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 112.48593139648438}, "status": "routed, timing FAILED"} -->
