# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 21:57 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--placer-heap-cell-placement-timeout 0' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1107 s.

Floorplan regions, free cells held in the core region, SRAM pad regions open to the core logic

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
| `$glbnet$core_clk` | 100.00 | 45.38 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 149.79 | pass |
| `$glbnet$tx_sclk` | 140.02 | 123.03 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 144.82 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 136.84 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 142.65 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 132.94 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71989       0        94       394  pass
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
1    rx_sclk[i]         core_clk           path       40     0    2.194    0.941     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.458    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.511    1.794     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    3.651    0.894     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    2.966    1.088     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.554    1.079      7.14  pass
8    rx_sclk[i]         core_clk           path      488     0    3.723    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.547    1.064      7.14  pass
10   core_clk           I/O cells          static      8     0    3.640    1.070      none  pass
11   core_clk           sram_clk           path       12     0    1.892    0.901      7.50  pass
12   sram_clk           core_clk           path       12     0    1.559    0.867     10.00  pass
13   sram_clk           core_clk           path        8     0    1.911    1.056     10.00  pass
14   core_clk           sram_clk           path        8     0    1.978    0.901      7.50  pass
15   core_clk           sram_clk           path        3     0    2.219    1.469      7.50  pass
15   sram_clk           core_clk           path        3     0    1.600    1.030     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.523    1.021      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.633    0.926     10.00  pass
18   core_clk           tx_sclk            path        8     0    3.366    1.545      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.350    1.072     10.00  pass
19   tx_sclk            core_clk           path        4     0    1.886    1.463     10.00  pass
20   tx_sclk            core_clk           path       20     0    2.658    1.129     10.00  pass
20a  core_clk           tx_sclk            path        4     0    3.386    2.182      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.412    0.782      7.14  pass
22   Host pads          core_clk           path        3     0    1.464    0.752     10.00  pass
23   reset_n, CONTROL   every domain       path       41     0    9.099    0.826    period  FAIL, 6 over
```

256 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-2136-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 134 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 55244 | 55244 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 184.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 134.28 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 146.41 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.14 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 132.94 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 142.65 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 136.84 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 144.82 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 123.03 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 149.79 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 45.38 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-2157-transit-s1.png)

<!-- figures {"COMB": 55244, "EBR": 2, "FF": 114, "LUT4": 134, "fmax": {"$glbnet$core_clk": 45.37822723388672, "$glbnet$sram_clk": 149.79029846191406, "$glbnet$tx_sclk": 123.031494140625, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 144.8225860595703, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 136.8363494873047, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 142.65335083007812, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 132.94337463378906}, "status": "routed, timing FAILED"} -->
