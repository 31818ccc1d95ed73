# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 15:17 UTC from commit 3d8b58f1c172, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1560 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 481 s (input hash f0545a663ae8).

| Cell | Count |
|---|---:|
| LUT4 | 49,548 |
| CCU2C | 6,098 |
| TRELLIS_FF | 47,467 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 71,704 | 83,640 | 85.7 % |
| FF | TRELLIS_FF | 47,251 | 83,640 | 56.5 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 56.41 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 134.66 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 597.73 | pass |
| `$glbnet$tx_sclk` | 140.02 | 111.98 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 152.70 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 167.17 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 120.66 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 135.76 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101247       1       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       143       443  pass
tx_sclk                                                 9578       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.889    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.862    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.338    1.242     10.00  pass
6    rx_sclk[i]         core_clk           path      500     0    2.900    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.337    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.574    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path       28     0    1.862    0.713     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.118    0.843      7.14  pass
10   core_clk           I/O cells          static      8     0    5.359    2.690      none  pass
11   core_clk           sram_clk           path       12     0    1.300    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.588    0.844     10.00  pass
13   sram_clk           core_clk           path        8     0    1.762    0.918     10.00  pass
14   core_clk           sram_clk           path        8     0    2.171    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.851      7.50  pass
15   sram_clk           core_clk           path        3     0    2.130    1.063     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.999    0.844      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.820    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.677    1.075      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.989    1.033     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.256    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.822    0.706     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.184    1.033      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.734    0.568      7.14  pass
22   Host pads          core_clk           path        3     0    6.006    3.311     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.004    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.672    2.207      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 7863 of 101247 endpoints fail, worst slack -7.727 ns
 count worst ns levels  start module -> end module
   967   -7.727     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    77   -7.604     10  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_packer
     2   -7.518      9  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched
    46   -7.424     10  u_core.u_qm.u_tail.u_ram -> u_core.u_qm
    91   -7.334      9  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
   268   -7.298     10  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_tail.u_ram
    28   -7.193      8  u_core.u_qm.u_tail.u_ram -> u_core
    10   -7.183      8  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_head.u_ram

clock sram_clk, period 7.500 ns: 0 of 2222 endpoints fail, worst slack 0.074 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.827 ns

clock tx_sclk, period 7.142 ns: 384 of 9578 endpoints fail, worst slack -1.788 ns
 count worst ns levels  start module -> end module
   122   -1.788      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo.g_block.g_cell[1]
    22   -1.732      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_meta_fifo
    18   -1.599      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
    46   -1.574      0  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_data_fifo.g_block.g_cell[1]
    16   -0.951      5  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx
    55   -0.766      2  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_data_fifo.g_block.g_cell[1]
     6   -0.766      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
    42   -0.666      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.593 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 1.160 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 14 of 3002 endpoints fail, worst slack -1.146 ns
 count worst ns levels  start module -> end module
    14   -1.146      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 14 of 3002 endpoints fail, worst slack -0.224 ns
 count worst ns levels  start module -> end module
     4   -0.224      3  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
    10   -0.039      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-23-0641-access-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47761 | 49548 |
| FF | 46458 | 47467 |
| EBR | 190 | 190 |
| COMB | 68939 | 71704 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 96.81 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 106.32 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 49.58 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 135.76 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 120.66 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 167.17 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 152.70 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 597.73 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 111.98 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 134.66 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.41 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-1517-access-s1.png)

<!-- figures {"COMB": 71704, "EBR": 190, "FF": 47467, "LUT4": 49548, "fmax": {"$glbnet$core_clk": 56.41112518310547, "$glbnet$sram_clk": 134.66200256347656, "$glbnet$sram_pin_clk": 597.7286376953125, "$glbnet$tx_sclk": 111.9820785522461, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 152.695068359375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 167.1681671142578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 120.6563720703125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 135.75889587402344}, "status": "routed, timing FAILED"} -->
