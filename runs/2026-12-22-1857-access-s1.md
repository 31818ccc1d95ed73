# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 18:57 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1286 s.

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
| `$glbnet$core_clk` | 100.00 | 37.97 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 120.77 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 90.94 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 112.96 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 105.08 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 107.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 101.86 | FAIL |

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
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.596    0.712     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.813    0.848      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.082    1.285     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.586    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.637    0.874     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.302    0.873      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.037    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0   10.439    1.332      7.14  FAIL, 6 over
10   core_clk           I/O cells          static      8     0    3.455    2.196      none  pass
11   core_clk           sram_clk           path       12     0    1.530    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.586    0.878     10.00  pass
13   sram_clk           core_clk           path        8     0    1.540    0.848     10.00  pass
14   core_clk           sram_clk           path        8     0    1.627    0.889      7.50  pass
15   core_clk           sram_clk           path        3     0    1.877    0.874      7.50  pass
15   sram_clk           core_clk           path        3     0    2.015    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.060    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.347    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.301    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.829    0.857     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.997    0.706     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.567    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.936    1.019      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    2.694    1.218      7.14  pass
22   Host pads          core_clk           path        3     0    2.277    1.674     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    9.772    0.645    period  FAIL, 5 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1457-access-s14.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46444 | 46629 |
| FF | 40720 | 45426 |
| EBR | 190 | 190 |
| COMB | 67648 | 66463 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 134.25 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 84.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 100.98 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 36.93 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 101.86 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 107.40 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 105.08 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 112.96 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 90.94 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 120.77 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 37.97 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1857-access-s1.png)

<!-- figures {"COMB": 66463, "EBR": 190, "FF": 45426, "LUT4": 46629, "fmax": {"$glbnet$core_clk": 37.96651077270508, "$glbnet$sram_clk": 120.77294921875, "$glbnet$tx_sclk": 90.9421615600586, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 112.95606231689453, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 105.07512664794922, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 107.39984893798828, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 101.8641128540039}, "status": "routed, timing FAILED"} -->
