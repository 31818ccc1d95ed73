# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-22 23:11 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=transit SEED=2 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 781 s.

Baseline for the floorplan regions, second seed: same kept netlist and block RAM table, no regions

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 267 s (input hash 6f4fb058375a).

| Cell | Count |
|---|---:|
| LUT4 | 134 |
| CCU2C | 15 |
| TRELLIS_FF | 114 |
| DP16KD | 2 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,244 | 83,640 | 66.0 % |
| FF | TRELLIS_FF | 35,316 | 83,640 | 42.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 46.80 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 145.16 | pass |
| `$glbnet$tx_sclk` | 140.02 | 106.26 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 157.04 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 132.22 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 108.44 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 114.82 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71989       0        63       363  pass
sram_clk                                                2228       0        94       394  pass
tx_sclk                                                 8802       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3009       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3009       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3009       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3009       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.755    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.997    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.539    0.894     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    3.349    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.448    0.874      7.14  pass
8    rx_sclk[i]         core_clk           path      488     0    2.273    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.255    0.811      7.14  pass
10   core_clk           I/O cells          static      8     0    2.968    1.015      none  pass
11   core_clk           sram_clk           path       12     0    1.525    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.322    0.850     10.00  pass
13   sram_clk           core_clk           path        8     0    1.519    0.852     10.00  pass
14   core_clk           sram_clk           path        8     0    1.513    0.852      7.50  pass
15   core_clk           sram_clk           path        3     0    1.367    0.856      7.50  pass
15   sram_clk           core_clk           path        3     0    1.301    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.773    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.648    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.623    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.567    0.924     10.00  pass
19   tx_sclk            core_clk           path        4     0    1.319    0.713     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.776    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.626    1.098      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.408    0.565      7.14  pass
22   Host pads          core_clk           path        3     0    1.452    0.379     10.00  pass
23   reset_n, CONTROL   every domain       path       41     0    5.572    0.624    period  pass
```

256 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-2306-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 134 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 55244 | 55244 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 165.18 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 94.60 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 146.20 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.69 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 114.82 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 108.44 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 132.22 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 157.04 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 106.26 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 145.16 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 46.80 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-2311-transit-s2.png)

<!-- figures {"COMB": 55244, "EBR": 2, "FF": 114, "LUT4": 134, "fmax": {"$glbnet$core_clk": 46.8033332824707, "$glbnet$sram_clk": 145.15895080566406, "$glbnet$tx_sclk": 106.25862884521484, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 157.03517150878906, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 132.22265625, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 108.43634796142578, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 114.8237533569336}, "status": "routed, timing FAILED"} -->
