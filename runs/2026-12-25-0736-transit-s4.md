# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 07:36 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1544 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 504 s (input hash b408623e5286).

| Cell | Count |
|---|---:|
| LUT4 | 40,440 |
| CCU2C | 4,999 |
| TRELLIS_FF | 37,455 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,376 | 83,640 | 66.2 % |
| FF | TRELLIS_FF | 37,239 | 83,640 | 44.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 59.41 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 133.89 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 625.00 | pass |
| `$glbnet$tx_sclk` | 140.02 | 157.83 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 143.80 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 163.80 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 155.93 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 167.31 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75259       4       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.306    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.895    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.987    1.085     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.523    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.288    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.302    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.672    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.775    1.002      7.14  pass
10   core_clk           I/O cells          static      8     0    4.495    2.596      none  pass
11   core_clk           sram_clk           path       12     0    1.314    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.645    0.712     10.00  pass
13   sram_clk           core_clk           path        8     0    1.328    0.867     10.00  pass
14   core_clk           sram_clk           path        8     0    1.166    0.846      7.50  pass
15   core_clk           sram_clk           path        3     0    1.287    0.851      7.50  pass
15   sram_clk           core_clk           path        3     0    1.371    1.023     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.633    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.793    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.642    0.856      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.543    0.712     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.717    0.845     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.613    0.706     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.277    1.095      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.727    1.183      7.14  pass
22   Host pads          core_clk           path        3     0    2.708    2.159     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.589    0.620    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.462    2.062      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5233 of 75259 endpoints fail, worst slack -6.832 ns
 count worst ns levels  start module -> end module
    28   -6.832      9  u_core.u_qm.u_packer -> u_core
    32   -6.832      9  u_core.u_qm.u_packer -> u_core.u_qm.u_tail.u_ram
     8   -6.145      9  u_core.u_qm.u_packer -> u_core.u_qm.u_head.u_ram
   122   -6.020     11  u_core.u_qm.u_packer -> u_core.u_sram
    14   -5.961     10  u_core.u_downlink.g_port[1].u_sched -> u_core
    11   -5.961     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_sram.u_sram_core
    12   -5.896      9  u_core.u_qm.u_packer -> u_core.u_sram.u_sram_core
    64   -5.867     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine.u_cmd

clock sram_clk, period 7.500 ns: 0 of 2344 endpoints fail, worst slack 0.031 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.900 ns

clock tx_sclk, period 7.142 ns: 0 of 10026 endpoints fail, worst slack 0.806 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.188 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.037 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.729 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.165 ns
```

## Change

The figures below compare this run with 2026-12-25-0735-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40440 | 40440 |
| FF | 37455 | 37455 |
| EBR | 151 | 151 |
| COMB | 55376 | 55376 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 144.80 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 92.98 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.25 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 167.31 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 155.93 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 163.80 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 143.80 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 625.00 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 157.83 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 133.89 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.41 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0736-transit-s4.png)

<!-- figures {"COMB": 55376, "EBR": 151, "FF": 37455, "LUT4": 40440, "fmax": {"$glbnet$core_clk": 59.41064453125, "$glbnet$sram_clk": 133.88673400878906, "$glbnet$sram_pin_clk": 625, "$glbnet$tx_sclk": 157.82827758789062, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 143.8021240234375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 163.8001708984375, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 155.93325805664062, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 167.30801391601562}, "status": "routed, timing FAILED"} -->
