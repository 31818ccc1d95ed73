# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 18:41 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 795 s.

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
| `$glbnet$core_clk` | 100.00 | 50.10 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 131.67 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 86.90 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 104.34 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 109.47 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 111.79 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 97.87 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71033       2       -72       228  FAIL
sram_clk                                                2128       0        94       394  pass
tx_sclk                                                 8472       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2580       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2580       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): FAILED.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.754    0.706     10.00  pass
2    rx_sclk[i]         core_clk           path        0     0        -        -     10.00  NOT FOUND
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.897    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.213    1.074     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.445    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.299    0.845     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.458    0.848      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.175    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       12     0    7.327    1.337      7.14  FAIL, 1 over
10   core_clk           I/O cells          static      8     0    3.796    2.171      none  pass
11   core_clk           sram_clk           path       12     0    1.783    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.331    0.717     10.00  pass
13   sram_clk           core_clk           path        8     0    1.528    0.870     10.00  pass
14   core_clk           sram_clk           path        8     0    1.851    0.852      7.50  pass
15   core_clk           sram_clk           path        3     0    1.562    0.903      7.50  pass
15   sram_clk           core_clk           path        3     0    3.189    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.988    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.745    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.357    0.921      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.595    0.862     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.883    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.561    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.406    1.474      7.14  pass
21   Credit pad         rx_sclk[i]         path        0     0        -        -      7.14  NOT FOUND
21   Credit pad         tx_sclk            path        4     0    1.827    0.990      7.14  pass
22   Host pads          core_clk           path        3     0    2.511    1.439     10.00  pass
23   reset_n, CONTROL   every domain       path       12     0    7.669    0.824    period  FAIL, 3 over
```

2012 register inputs take data from another domain outside every listed crossing, as listed in `cdc.txt`.

## Change

The figures below compare this run with 2026-12-22-1758-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 121 | 38767 |
| FF | 101 | 34944 |
| EBR | 2 | 151 |
| COMB | 57278 | 54509 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 78.57 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 98.57 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 94.15 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.18 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 97.87 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 111.79 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 109.47 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 104.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 86.90 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 131.67 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.10 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1841-transit-s1.png)

<!-- figures {"COMB": 54509, "EBR": 151, "FF": 34944, "LUT4": 38767, "fmax": {"$glbnet$core_clk": 50.10271072387695, "$glbnet$sram_clk": 131.6655731201172, "$glbnet$tx_sclk": 86.90362548828125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 104.34056854248047, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 109.46907043457031, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 111.79430389404297, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 97.86650848388672}, "status": "routed, timing FAILED"} -->
