# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-24 22:37 UTC from commit 8703d5b31165, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1859 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 518 s (input hash 64d6c5b413fb).

| Cell | Count |
|---|---:|
| LUT4 | 40,660 |
| CCU2C | 5,079 |
| TRELLIS_FF | 36,709 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,638 | 83,640 | 66.5 % |
| FF | TRELLIS_FF | 36,493 | 83,640 | 43.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 54.24 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 133.89 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 613.12 | pass |
| `$glbnet$tx_sclk` | 140.02 | 158.23 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 150.81 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 151.38 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 140.39 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 140.43 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74494       1       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.564    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.580    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.868    1.084     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.704    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.102    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.287    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.505    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.651    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    6.806    1.936      none  pass
11   core_clk           sram_clk           path       12     0    1.299    0.851      7.50  pass
12   sram_clk           core_clk           path       12     0    1.516    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.791    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.496    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.870      7.50  pass
15   sram_clk           core_clk           path        3     0    1.300    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.762    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.984    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.832    0.861      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.997    0.861     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.495    0.713     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.631    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.868    1.272      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.408    0.633      7.14  pass
22   Host pads          core_clk           path        3     0    4.371    3.323     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.716    0.796    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.809    3.106      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6076 of 74494 endpoints fail, worst slack -8.438 ns
 count worst ns levels  start module -> end module
   656   -8.438     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   353   -7.525      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
   350   -7.320     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine
   322   -7.273      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
    18   -7.043      9  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_head
    14   -6.767     10  u_core.u_downlink.g_port[3].u_sched -> u_core
    62   -6.539     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine.u_cmd
    12   -6.385     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_sram.u_sram_core

clock sram_clk, period 7.500 ns: 0 of 2222 endpoints fail, worst slack 0.031 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.869 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.822 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.511 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.536 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.019 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.021 ns
```

## Change

The figures below compare this run with 2026-12-24-2052-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40937 | 40660 |
| FF | 36806 | 36709 |
| EBR | 151 | 151 |
| COMB | 56995 | 55638 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 136.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 117.48 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 53.60 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 140.43 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 140.39 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 151.38 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 150.81 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 613.12 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 158.23 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 133.89 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 54.24 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2237-transit-s3.png)

<!-- figures {"COMB": 55638, "EBR": 151, "FF": 36709, "LUT4": 40660, "fmax": {"$glbnet$core_clk": 54.235816955566406, "$glbnet$sram_clk": 133.88673400878906, "$glbnet$sram_pin_clk": 613.1207885742188, "$glbnet$tx_sclk": 158.22784423828125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 150.8068084716797, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 151.37753295898438, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 140.39028930664062, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 140.42971801757812}, "status": "routed, timing FAILED"} -->
