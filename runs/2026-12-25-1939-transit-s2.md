# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 19:39 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1822 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 458 s (input hash d3e8c4831f9b).

| Cell | Count |
|---|---:|
| LUT4 | 39,927 |
| CCU2C | 4,913 |
| TRELLIS_FF | 36,988 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,683 | 83,640 | 65.4 % |
| FF | TRELLIS_FF | 36,772 | 83,640 | 44.0 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 63.06 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 130.50 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 718.91 | pass |
| `$glbnet$tx_sclk` | 140.02 | 147.86 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 157.90 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 163.61 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 149.28 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 175.10 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       0        63       363  pass
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.319    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.094    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.617    1.111     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.916    0.856     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.870     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.869    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.733    0.810      7.14  pass
10   core_clk           I/O cells          static      8     0    4.227    2.363      none  pass
11   core_clk           sram_clk           path       12     0    1.524    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.288    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.513    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.309    0.845      7.50  pass
15   core_clk           sram_clk           path        3     0    1.355    0.877      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.850     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.583    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.763    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.806    0.844      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.541    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.132    0.858     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.375    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.869    1.283      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.344    1.625      7.14  pass
22   Host pads          core_clk           path        3     0    4.041    3.023     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.727    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.799    0.850      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5273 of 75992 endpoints fail, worst slack -5.859 ns
 count worst ns levels  start module -> end module
    11   -5.859     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_sram.u_sram_core
    14   -5.677     10  u_core.u_downlink.g_port[1].u_sched -> u_core
    32   -5.486     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine.u_cmd
     1   -5.409     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_sram.u_sram_core.u_cmd
   139   -5.222      9  u_core.u_qm.u_state -> u_core.u_sram
    14   -5.187      7  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_link.u_ram
   119   -5.068     10  u_core.u_qm.u_engine.u_cmd -> u_core.u_qm.u_engine
     5   -4.993     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[2].u_sched

clock sram_clk, period 7.500 ns: 1 of 2387 endpoints fail, worst slack -0.163 ns
 count worst ns levels  start module -> end module
     1   -0.163      0  (top) -> u_core.u_sram.u_sram_core.g_lane[0]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.109 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 0.379 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.809 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.030 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.443 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.431 ns
```

## Change

The figures below compare this run with 2026-12-25-1937-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39927 | 39927 |
| FF | 36988 | 36988 |
| EBR | 151 | 151 |
| COMB | 54683 | 54683 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 159.16 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 116.90 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.70 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 175.10 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 149.28 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 163.61 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 157.90 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 718.91 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 147.86 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 130.50 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 63.06 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1939-transit-s2.png)

<!-- figures {"COMB": 54683, "EBR": 151, "FF": 36988, "LUT4": 39927, "fmax": {"$glbnet$core_clk": 63.0556755065918, "$glbnet$sram_clk": 130.4971923828125, "$glbnet$sram_pin_clk": 718.9072265625, "$glbnet$tx_sclk": 147.86337280273438, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 157.90304565429688, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 163.61256408691406, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 149.27601623535156, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 175.10067749023438}, "status": "routed, timing FAILED"} -->
