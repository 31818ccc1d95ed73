# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-23 01:08 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 894 s.

regions on with the port reworks of 442f53d

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 186 s (input hash 21ad9e288b90).

| Cell | Count |
|---|---:|
| LUT4 | 138 |
| CCU2C | 15 |
| TRELLIS_FF | 114 |
| DP16KD | 2 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,960 | 83,640 | 65.7 % |
| FF | TRELLIS_FF | 35,600 | 83,640 | 42.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 50.83 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 133.67 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 770.42 | pass |
| `$glbnet$tx_sclk` | 140.02 | 95.04 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 145.24 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 134.61 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 166.06 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 169.12 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               72139       0        94       394  pass
sram_clk                                                2226       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9170       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3041       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    2.117    0.926     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.859    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.554    1.322     10.00  pass
6    rx_sclk[i]         core_clk           path       76     0    3.822    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    2.153    1.216     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    2.132    0.991      7.14  pass
8    rx_sclk[i]         core_clk           path      456     0    4.132    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.856    0.834      7.14  pass
10   core_clk           I/O cells          static      8     0    3.152    1.282      none  pass
11   core_clk           sram_clk           path       12     0    2.225    0.852      7.50  pass
12   sram_clk           core_clk           path       12     0    1.602    1.048     10.00  pass
13   sram_clk           core_clk           path        8     0    1.535    0.879     10.00  pass
14   core_clk           sram_clk           path        8     0    1.809    1.037      7.50  pass
15   core_clk           sram_clk           path        3     0    2.840    1.918      7.50  pass
15   sram_clk           core_clk           path        3     0    1.880    1.041     10.00  pass
16   core_clk           tx_sclk            path       60     0    3.642    0.940      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.952    0.899     10.00  pass
18   core_clk           tx_sclk            path        8     0    4.083    1.252      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.605    0.941     10.00  pass
19   tx_sclk            core_clk           path        4     0    2.070    1.041     10.00  pass
20   tx_sclk            core_clk           path       20     0    2.378    0.936     10.00  pass
20a  core_clk           tx_sclk            path        4     0    3.857    2.730      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.500    0.546      7.14  pass
22   Host pads          core_clk           path        3     0    1.225    0.481     10.00  pass
23   reset_n, CONTROL   every domain       path       41     0    5.940    0.662    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.145    1.274      7.50  pass
```

256 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-2341-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38027 | 138 |
| FF | 35277 | 114 |
| EBR | 151 | 2 |
| COMB | 54145 | 54960 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 94.40 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 154.13 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.46 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 169.12 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 166.06 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 134.61 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 145.24 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 770.42 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 95.04 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 133.67 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.83 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-23-0108-transit-s1.png)

<!-- figures {"COMB": 54960, "EBR": 2, "FF": 114, "LUT4": 138, "fmax": {"$glbnet$core_clk": 50.825923919677734, "$glbnet$sram_clk": 133.67196655273438, "$glbnet$sram_pin_clk": 770.416015625, "$glbnet$tx_sclk": 95.0389633178711, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 145.24327087402344, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 134.6076202392578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 166.0577850341797, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 169.11888122558594}, "status": "routed, timing FAILED"} -->
