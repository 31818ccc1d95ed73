# Place and Route, Access Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 07:45 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=access SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2051 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 703 s (input hash 8a01eae4a450).

| Cell | Count |
|---|---:|
| LUT4 | 47,476 |
| CCU2C | 6,287 |
| TRELLIS_FF | 48,217 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,928 | 83,640 | 80.0 % |
| FF | TRELLIS_FF | 48,001 | 83,640 | 57.4 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 55.97 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 114.23 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 457.46 | pass |
| `$glbnet$tx_sclk` | 140.02 | 93.19 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 153.05 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 151.77 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 122.28 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 138.39 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101166       4       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10054       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.564    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.676    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.120    1.029     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.293    0.845     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.511    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.531    0.890      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    3.003    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    3.105    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    4.810    2.401      none  pass
11   core_clk           sram_clk           path       12     0    1.522    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.306    0.856     10.00  pass
13   sram_clk           core_clk           path        8     0    1.295    0.845     10.00  pass
14   core_clk           sram_clk           path        8     0    1.525    0.858      7.50  pass
15   core_clk           sram_clk           path        3     0    1.311    0.926      7.50  pass
15   sram_clk           core_clk           path        3     0    1.522    0.926     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.676    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.273    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.731    0.901      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.583    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.364    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.622    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.802    1.281      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.637    0.573      7.14  pass
22   Host pads          core_clk           path        3     0    3.453    2.611     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.342    0.829    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.026    3.072      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6153 of 101166 endpoints fail, worst slack -7.867 ns
 count worst ns levels  start module -> end module
   273   -7.867     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine
     9   -7.843     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_link
    45   -7.574     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine.u_cmd
    11   -7.387     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core
     1   -7.193     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[3].u_sched
    14   -7.101     10  u_core.u_downlink.g_port[2].u_sched -> u_core
    16   -7.052     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine.g_port[1].u_unpack
    72   -6.733     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[1].u_unpack

clock sram_clk, period 7.500 ns: 25 of 2344 endpoints fail, worst slack -1.254 ns
 count worst ns levels  start module -> end module
    15   -1.254      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     6   -0.840      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data
     4   -0.450      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.314 ns

clock tx_sclk, period 7.142 ns: 64 of 10054 endpoints fail, worst slack -3.589 ns
 count worst ns levels  start module -> end module
     2   -3.589      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
    53   -1.697      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx
     6   -0.671      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     2   -0.250      5  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx
     1   -0.179      0  u_core.u_downlink.g_port[0] -> (top)

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.608 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.553 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 86 of 3015 endpoints fail, worst slack -1.036 ns
 count worst ns levels  start module -> end module
    49   -1.036      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
    37   -0.831      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 3 of 3015 endpoints fail, worst slack -0.084 ns
 count worst ns levels  start module -> end module
     3   -0.084      3  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0655-access-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47476 | 47476 |
| FF | 48217 | 48217 |
| EBR | 190 | 190 |
| COMB | 66928 | 66928 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 100.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 97.21 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 49.80 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 138.39 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 122.28 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 151.77 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 153.05 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 457.46 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 93.19 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 114.23 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.97 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0745-access-s3.png)

<!-- figures {"COMB": 66928, "EBR": 190, "FF": 48217, "LUT4": 47476, "fmax": {"$glbnet$core_clk": 55.9691047668457, "$glbnet$sram_clk": 114.2334976196289, "$glbnet$sram_pin_clk": 457.4565124511719, "$glbnet$tx_sclk": 93.18795776367188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 153.0456085205078, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 151.76809692382812, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 122.27928161621094, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 138.38916015625}, "status": "routed, timing FAILED"} -->
