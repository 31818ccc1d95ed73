# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 07:46 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2098 s.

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
| `$glbnet$core_clk` | 100.00 | 56.50 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 104.33 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 435.16 | pass |
| `$glbnet$tx_sclk` | 140.02 | 120.35 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 153.96 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 144.20 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 117.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 137.12 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101166       4       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10054       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       2       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.555    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.594    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.751    0.941     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.523    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.130    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.598    0.852      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.942    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.148    0.846      7.14  pass
10   core_clk           I/O cells          static      8     0    4.842    2.680      none  pass
11   core_clk           sram_clk           path       12     0    1.512    0.851      7.50  pass
12   sram_clk           core_clk           path       12     0    1.582    0.850     10.00  pass
13   sram_clk           core_clk           path        8     0    1.526    0.926     10.00  pass
14   core_clk           sram_clk           path        8     0    1.599    0.712      7.50  pass
15   core_clk           sram_clk           path        3     0    1.546    1.014      7.50  pass
15   sram_clk           core_clk           path        3     0    1.515    0.889     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.574    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.071    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.979    0.706      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.826    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.845    0.846     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.604    0.777     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.030    1.026      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.403    0.551      7.14  pass
22   Host pads          core_clk           path        3     0    2.217    1.715     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.672    0.803    period  pass
24   sram_clk           sram_pin_clk       path        6     0    6.018    3.628      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6358 of 101166 endpoints fail, worst slack -7.698 ns
 count worst ns levels  start module -> end module
   121   -7.698     10  u_core.u_qm.u_packer -> u_core.u_sram
    80   -7.628     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
    14   -7.588      9  u_core.u_qm.u_packer -> u_core
     5   -7.392     10  u_core.u_qm.u_packer -> u_core.u_downlink.g_port[0].u_sched
    31   -7.261      9  u_core.u_qm.u_packer -> u_core.u_qm.u_tail.u_ram
     6   -7.087      9  u_core.u_qm.u_packer -> u_core.u_qm.u_head.u_ram
    11   -7.057     10  u_core.u_qm.u_packer -> u_core.u_qm.u_tail
     6   -6.679      9  u_core.u_qm.u_packer -> u_core.u_sram.u_sram_core

clock sram_clk, period 7.500 ns: 26 of 2344 endpoints fail, worst slack -2.085 ns
 count worst ns levels  start module -> end module
     1   -2.085      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
     1   -1.250      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[28]
    15   -1.101      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     1   -1.060      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[27]
     1   -0.734      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[31]
     1   -0.638      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.638      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     1   -0.405      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.202 ns

clock tx_sclk, period 7.142 ns: 32 of 10054 endpoints fail, worst slack -1.167 ns
 count worst ns levels  start module -> end module
     1   -1.167      3  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx
    18   -0.958      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     5   -0.334      4  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
     1   -0.062      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     6   -0.045      0  u_core.u_downlink.g_port[2] -> u_core.u_downlink.g_port[2].u_tx
     1   -0.021      0  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.647 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.207 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 56 of 3015 endpoints fail, worst slack -1.376 ns
 count worst ns levels  start module -> end module
    55   -1.376      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.662      6  (top) -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 15 of 3015 endpoints fail, worst slack -0.151 ns
 count worst ns levels  start module -> end module
    15   -0.151      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0745-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47476 | 47476 |
| FF | 48217 | 48217 |
| EBR | 190 | 190 |
| COMB | 66928 | 66928 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 80.36 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.34 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 47.93 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 137.12 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 117.40 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 144.20 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 153.96 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 435.16 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 120.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 104.33 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.50 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0746-access-s2.png)

<!-- figures {"COMB": 66928, "EBR": 190, "FF": 48217, "LUT4": 47476, "fmax": {"$glbnet$core_clk": 56.50355911254883, "$glbnet$sram_clk": 104.32968139648438, "$glbnet$sram_pin_clk": 435.1609802246094, "$glbnet$tx_sclk": 120.35142517089844, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 153.96458435058594, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 144.19610595703125, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 117.39845275878906, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 137.11778259277344}, "status": "routed, timing FAILED"} -->
