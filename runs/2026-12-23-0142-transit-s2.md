# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-23 01:42 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 866 s.

regions on, seed 2, at 442f53d's design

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
| `$glbnet$core_clk` | 100.00 | 42.66 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 130.31 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 630.12 | pass |
| `$glbnet$tx_sclk` | 140.02 | 110.84 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 163.19 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 139.68 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 172.09 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 170.77 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               72139       0        94       394  pass
sram_clk                                                2226       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9170       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3041       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3041       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    2.131    0.852     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.902    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.660    1.581     10.00  pass
6    rx_sclk[i]         core_clk           path       76     0    4.301    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    2.563    0.712     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.610    1.064      7.14  pass
8    rx_sclk[i]         core_clk           path      456     0    4.132    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.565    1.259      7.14  pass
10   core_clk           I/O cells          static      8     0    2.977    1.070      none  pass
11   core_clk           sram_clk           path       12     0    1.878    1.079      7.50  pass
12   sram_clk           core_clk           path       12     0    1.837    1.037     10.00  pass
13   sram_clk           core_clk           path        8     0    1.530    0.874     10.00  pass
14   core_clk           sram_clk           path        8     0    1.540    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    2.690    1.589      7.50  pass
15   sram_clk           core_clk           path        3     0    1.624    1.065     10.00  pass
16   core_clk           tx_sclk            path       60     0    4.321    0.941      7.14  pass
17   tx_sclk            core_clk           path       60     0    3.517    1.125     10.00  pass
18   core_clk           tx_sclk            path        8     0    4.259    1.088      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.482    1.299     10.00  pass
19   tx_sclk            core_clk           path        4     0    2.697    1.242     10.00  pass
20   tx_sclk            core_clk           path       20     0    2.113    1.125     10.00  pass
20a  core_clk           tx_sclk            path        4     0    4.394    2.400      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.152    0.415      7.14  pass
22   Host pads          core_clk           path        3     0    1.419    0.578     10.00  pass
23   reset_n, CONTROL   every domain       path       41     0    5.453    0.830    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.171    0.875      7.50  pass
```

256 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-23-0108-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 138 | 138 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 54960 | 54960 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 88.47 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 154.13 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.48 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 170.77 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 172.09 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 139.68 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 163.19 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 630.12 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 110.84 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 130.31 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 42.66 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-23-0142-transit-s2.png)

<!-- figures {"COMB": 54960, "EBR": 2, "FF": 114, "LUT4": 138, "fmax": {"$glbnet$core_clk": 42.66029739379883, "$glbnet$sram_clk": 130.3101348876953, "$glbnet$sram_pin_clk": 630.1196899414062, "$glbnet$tx_sclk": 110.84016418457031, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 163.1853790283203, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 139.68431091308594, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 172.08741760253906, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 170.76502990722656}, "status": "routed, timing FAILED"} -->
