# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 17:29 UTC from commit 83172c898952, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 840 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 281 s (input hash 931acb02a617).

| Cell | Count |
|---|---:|
| LUT4 | 39,314 |
| CCU2C | 4,847 |
| TRELLIS_FF | 34,020 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,648 | 83,640 | 67.7 % |
| FF | TRELLIS_FF | 33,804 | 83,640 | 40.4 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 54.27 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 132.94 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 91.32 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 106.87 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 104.92 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 90.61 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 104.19 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71262       1       -72       228  FAIL
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8808       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2520       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2520       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2520       2       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                2520       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.543    0.713     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80    71    3.322    0.985      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.821    1.106     10.00  pass
6    rx_sclk[i]         core_clk           path       60     0    2.241    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.668    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.416    0.901      7.14  pass
8    rx_sclk[i]         core_clk           path      468     0    2.294    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    7.557    1.282      7.14  FAIL, 3 over
10   core_clk           I/O cells          static      8     0    3.230    1.825      none  pass
11   core_clk           sram_clk           path       12     0    1.523    0.846      7.50  pass
12   sram_clk           core_clk           path       12     0    1.358    0.712     10.00  pass
13   sram_clk           core_clk           path        8     0    1.333    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.874    0.876      7.50  pass
15   core_clk           sram_clk           path        3     0    1.450    1.019      7.50  pass
15   sram_clk           core_clk           path        3     0    1.374    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.938    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.572    0.848     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.267    1.019      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.959    0.870     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.744    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     8    3.237    0.852     10.00  pass
20a  core_clk           tx_sclk            path        4     2    5.714    3.251      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    2.233    0.472      7.14  pass
22   Host pads          core_clk           path        3     0    3.521    2.754     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    4.888    1.754    period  pass
```

1952 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1449-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39290 | 39314 |
| FF | 32554 | 34020 |
| EBR | 151 | 151 |
| COMB | 56538 | 56648 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 99.10 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 67.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 112.15 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 53.40 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 104.19 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 90.61 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 104.92 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 106.87 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 91.32 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 132.94 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 54.27 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1729-transit-s1.png)

<!-- figures {"COMB": 56648, "EBR": 151, "FF": 34020, "LUT4": 39314, "fmax": {"$glbnet$core_clk": 54.268192291259766, "$glbnet$sram_clk": 132.94337463378906, "$glbnet$tx_sclk": 91.32420349121094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 106.87185668945312, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 104.92078399658203, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 90.61254119873047, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 104.1883773803711}, "status": "routed, timing FAILED"} -->
