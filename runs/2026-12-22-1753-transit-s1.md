# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 17:53 UTC from commit 8cdcba2f217b, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 871 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 270 s (input hash 9ccf1a2b4b2f).

| Cell | Count |
|---|---:|
| LUT4 | 39,341 |
| CCU2C | 4,767 |
| TRELLIS_FF | 35,100 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,519 | 83,640 | 67.6 % |
| FF | TRELLIS_FF | 34,884 | 83,640 | 41.7 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 48.54 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 115.46 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 105.15 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 106.36 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 120.16 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 109.03 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 124.56 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               72482       2       -72       228  FAIL
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8472       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.613    0.849     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.773    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.294    1.422     10.00  pass
6    rx_sclk[i]         core_clk           path       60     0    2.923    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.503    0.717      7.14  pass
8    rx_sclk[i]         core_clk           path      468     0    2.410    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    6.145    1.446      7.14  pass
10   core_clk           I/O cells          static      8     0    3.585    1.903      none  pass
11   core_clk           sram_clk           path       12     0    1.509    0.848      7.50  pass
12   sram_clk           core_clk           path       12     0    1.281    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.755    0.712     10.00  pass
14   core_clk           sram_clk           path        8     0    2.150    1.231      7.50  pass
15   core_clk           sram_clk           path        3     0    1.529    0.924      7.50  pass
15   sram_clk           core_clk           path        3     0    1.092    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.238    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.828    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.983    0.901      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.871    0.856     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.650    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.497    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.809    0.852      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    3.034    0.567      7.14  pass
22   Host pads          core_clk           path        3     0    2.849    1.689     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    7.361    1.536    period  FAIL, 3 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1729-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39314 | 39341 |
| FF | 34020 | 35100 |
| EBR | 151 | 151 |
| COMB | 56648 | 56519 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 114.13 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 109.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 101.73 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.75 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 124.56 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 109.03 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 120.16 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 106.36 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 105.15 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 115.46 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 48.54 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1753-transit-s1.png)

<!-- figures {"COMB": 56519, "EBR": 151, "FF": 35100, "LUT4": 39341, "fmax": {"$glbnet$core_clk": 48.5436897277832, "$glbnet$sram_clk": 115.4601058959961, "$glbnet$tx_sclk": 105.1524658203125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 106.36034393310547, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 120.1634292602539, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 109.02747344970703, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 124.56402587890625}, "status": "routed, timing FAILED"} -->
