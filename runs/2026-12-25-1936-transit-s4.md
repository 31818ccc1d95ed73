# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 19:36 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1650 s.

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
| `$glbnet$core_clk` | 100.00 | 64.48 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 142.01 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 714.29 | pass |
| `$glbnet$tx_sclk` | 140.02 | 157.31 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 168.89 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 165.89 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 174.40 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 171.91 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       2       -72       228  FAIL
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    2.190    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.746    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.260    1.357     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    2.047    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.056    0.713     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.760    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.767    0.804      7.14  pass
10   core_clk           I/O cells          static      8     0    3.858    2.492      none  pass
11   core_clk           sram_clk           path       12     0    1.583    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    2.004    0.852     10.00  pass
13   sram_clk           core_clk           path        8     0    1.533    0.850     10.00  pass
14   core_clk           sram_clk           path        8     0    1.094    0.777      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.855      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.848     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.867    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.977    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.593    0.884      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.578    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.394    0.917     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.600    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.954    0.900      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.548    0.986      7.14  pass
22   Host pads          core_clk           path        3     0    3.043    1.973     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.590    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.637    0.808      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5275 of 75992 endpoints fail, worst slack -5.509 ns
 count worst ns levels  start module -> end module
    32   -5.509     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine.u_cmd
   468   -5.162      9  u_core.g_bus[6].u_unit_stage -> u_core.u_qm
    16   -4.845      9  u_core.u_qm.u_packer -> u_core.u_qm.u_link
    14   -4.833     10  u_core.u_downlink.g_port[0].u_sched -> u_core
    11   -4.618     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram.u_sram_core
   324   -4.606     10  u_core.u_qm.u_packer -> u_core.u_qm.u_link.u_ram
     1   -4.399     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram.u_sram_core.u_cmd
    71   -4.327     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[2].u_unpack

clock sram_clk, period 7.500 ns: 0 of 2387 endpoints fail, worst slack 0.458 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.100 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 0.785 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.221 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.114 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.408 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.325 ns
```

## Change

The figures below compare this run with 2026-12-25-1933-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39927 | 39927 |
| FF | 36988 | 36988 |
| EBR | 151 | 151 |
| COMB | 54683 | 54683 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 132.26 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 102.45 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 61.53 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 171.91 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 174.40 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 165.89 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 168.89 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 714.29 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 157.31 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 142.01 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 64.48 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1936-transit-s4.png)

<!-- figures {"COMB": 54683, "EBR": 151, "FF": 36988, "LUT4": 39927, "fmax": {"$glbnet$core_clk": 64.47869110107422, "$glbnet$sram_clk": 142.00511169433594, "$glbnet$sram_pin_clk": 714.2857055664062, "$glbnet$tx_sclk": 157.30691528320312, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 168.89039611816406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 165.8925018310547, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 174.3983154296875, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 171.90992736816406}, "status": "routed, timing FAILED"} -->
