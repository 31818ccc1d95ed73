# Place and Route, Access Variant, Seed 14

Written by flow/run_record.py on 2026-12-22 19:43 UTC from commit 3e7745df8787, work tree clean.
Command: `make pnr VARIANT=access SEED=14 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1084 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 296 s (input hash 60cbd7f89e8d).

| Cell | Count |
|---|---:|
| LUT4 | 46,508 |
| CCU2C | 5,204 |
| TRELLIS_FF | 45,477 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,308 | 83,640 | 79.3 % |
| FF | TRELLIS_FF | 45,261 | 83,640 | 54.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 43.45 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 130.80 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 93.48 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 111.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 140.02 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 86.13 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 101.65 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               97285       0        63       363  pass
sram_clk                                                2224       0        94       394  pass
tx_sclk                                                 8802       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2970       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2970       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.594    0.717     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.623    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.817    1.039     10.00  pass
6    rx_sclk[i]         core_clk           path       56     0    2.539    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.337    0.856      7.14  pass
8    rx_sclk[i]         core_clk           path      472     0    3.128    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.323    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    3.753    2.308      none  pass
11   core_clk           sram_clk           path       12     0    1.323    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.561    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.327    0.857     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.858      7.50  pass
15   core_clk           sram_clk           path        3     0    1.076    0.850      7.50  pass
15   sram_clk           core_clk           path        3     0    1.371    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.039    0.851      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.825    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.375    1.033      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.878    0.901     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.347    0.944     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.912    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.238    0.712      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.525    0.605      7.14  pass
22   Host pads          core_clk           path        3     0    4.464    2.857     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    5.581    0.822    period  pass
```

## Change

The figures below compare this run with 2026-12-22-1916-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46629 | 46508 |
| FF | 45426 | 45477 |
| EBR | 190 | 190 |
| COMB | 66463 | 66308 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 138.01 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 76.94 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 99.55 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 40.75 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 101.65 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 86.13 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 140.02 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 111.05 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 93.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 130.80 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 43.45 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1943-access-s14.png)

<!-- figures {"COMB": 66308, "EBR": 190, "FF": 45477, "LUT4": 46508, "fmax": {"$glbnet$core_clk": 43.451812744140625, "$glbnet$sram_clk": 130.804443359375, "$glbnet$tx_sclk": 93.48416137695312, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 111.0494155883789, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 140.0167999267578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 86.12522888183594, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 101.64667510986328}, "status": "routed, timing FAILED"} -->
