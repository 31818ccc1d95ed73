# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 21:24 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 640 s.

Baseline for the floorplan regions: same kept netlist and block RAM table, no regions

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
| `$glbnet$core_clk` | 100.00 | 50.00 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 128.65 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 125.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 145.92 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 151.75 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 107.62 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 130.98 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71989       0        63       363  pass
sram_clk                                                2228       0        94       394  pass
tx_sclk                                                 8802       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3009       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3009       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3009       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3009       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.806    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.338    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.838    1.092     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    3.151    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.074    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.404    0.852      7.14  pass
8    rx_sclk[i]         core_clk           path      488     0    2.136    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.105    0.813      7.14  pass
10   core_clk           I/O cells          static      8     0    3.083    1.256      none  pass
11   core_clk           sram_clk           path       12     0    1.525    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.360    0.857     10.00  pass
13   sram_clk           core_clk           path        8     0    1.299    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.535    0.849      7.50  pass
15   core_clk           sram_clk           path        3     0    1.511    0.924      7.50  pass
15   sram_clk           core_clk           path        3     0    1.163    0.874     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.002    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.627    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.519    0.849      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.544    0.850     10.00  pass
19   tx_sclk            core_clk           path        4     0    1.092    0.848     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.351    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.464    1.506      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.253    0.565      7.14  pass
22   Host pads          core_clk           path        3     0    1.193    0.782     10.00  pass
23   reset_n, CONTROL   every domain       path       41     0    7.207    0.641    period  FAIL, 3 over
```

256 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1936-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39032 | 134 |
| FF | 34996 | 114 |
| EBR | 151 | 2 |
| COMB | 55022 | 55244 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 154.08 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 104.42 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 132.40 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 42.74 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 130.98 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 107.62 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 151.75 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 145.92 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 125.05 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 128.65 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.00 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-2124-transit-s1.png)

<!-- figures {"COMB": 55244, "EBR": 2, "FF": 114, "LUT4": 134, "fmax": {"$glbnet$core_clk": 49.997501373291016, "$glbnet$sram_clk": 128.6504669189453, "$glbnet$tx_sclk": 125.04689025878906, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 145.92149353027344, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 151.7450714111328, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 107.61946105957031, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 130.97576904296875}, "status": "routed, timing FAILED"} -->
