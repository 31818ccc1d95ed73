# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:59 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2157 s.

This was a trial run. These files replaced the design files of the same name: `build/b-src/sram_core.sv`.

Trial: sram_core.sv without WRITE_STAGE on the read-data FIFO, with its far-side test and write-side reset through registers of their own and the queue room selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 765 s (input hash 08b9ecb985a0).

| Cell | Count |
|---|---:|
| LUT4 | 47,780 |
| CCU2C | 6,371 |
| TRELLIS_FF | 47,928 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,442 | 83,640 | 80.6 % |
| FF | TRELLIS_FF | 47,712 | 83,640 | 57.0 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 55.30 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 132.56 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 545.55 | pass |
| `$glbnet$tx_sclk` | 140.02 | 97.97 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 156.96 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 137.32 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 118.71 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 127.23 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              100504       6       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9878       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.627    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.618    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.931    1.274     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    2.214    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.306    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.347    0.889      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.416    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.252    0.831      7.14  pass
10   core_clk           I/O cells          static      8     0    5.015    2.444      none  pass
11   core_clk           sram_clk           path       12     0    1.554    0.848      7.50  pass
12   sram_clk           core_clk           path       12     0    1.317    0.712     10.00  pass
13   sram_clk           core_clk           path        8     0    1.776    0.712     10.00  pass
14   core_clk           sram_clk           path        8     0    1.512    0.712      7.50  pass
15   core_clk           sram_clk           path        3     0    1.332    0.884      7.50  pass
15   sram_clk           core_clk           path        3     0    1.272    0.867     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.997    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.988    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.577    0.884      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.745    0.712     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.540    0.717     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.840    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.662    0.926      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.670    0.728      7.14  pass
22   Host pads          core_clk           path        3     0    2.782    1.714     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    3.056    0.792    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.833    2.637      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6793 of 100504 endpoints fail, worst slack -8.082 ns
 count worst ns levels  start module -> end module
    76   -8.082     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
   340   -7.887      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   197   -7.485      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[0].u_unpack
   126   -7.259     11  u_core.u_qm.u_packer -> u_core.u_qm.u_tail
   661   -7.229     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     2   -7.145     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
    20   -7.133      9  u_core.u_qm.u_packer -> u_core.u_qm.u_tail.u_ram
   149   -7.096      9  u_core.u_downlink.g_port[1] -> u_core.u_qm.u_engine

clock sram_clk, period 7.500 ns: 3 of 2344 endpoints fail, worst slack -0.044 ns
 count worst ns levels  start module -> end module
     1   -0.044      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[23]
     1   -0.027      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[22]
     1   -0.027      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[25]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.667 ns

clock tx_sclk, period 7.142 ns: 414 of 9878 endpoints fail, worst slack -3.065 ns
 count worst ns levels  start module -> end module
   277   -3.065      5  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
    43   -1.399      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo
    35   -1.075      1  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[3].u_meta_fifo
     5   -0.868      0  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[3].u_meta_fifo.u_wr_gray_sync
    28   -0.482      2  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_data_fifo
     1   -0.358      1  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_data_fifo
     6   -0.324      4  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     5   -0.324      4  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.771 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.140 ns
 count worst ns levels  start module -> end module
     1   -0.140      6  (top) -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 36 of 3015 endpoints fail, worst slack -1.282 ns
 count worst ns levels  start module -> end module
    36   -1.282      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 78 of 3015 endpoints fail, worst slack -0.718 ns
 count worst ns levels  start module -> end module
    40   -0.718      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
    38   -0.298      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-2341-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47834 | 47780 |
| FF | 47960 | 47928 |
| EBR | 190 | 190 |
| COMB | 67516 | 67442 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 83.66 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 100.26 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 50.15 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 127.23 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 118.71 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 137.32 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 156.96 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 545.55 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 97.97 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 132.56 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.30 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0459-access-s1.png)

<!-- figures {"COMB": 67442, "EBR": 190, "FF": 47928, "LUT4": 47780, "fmax": {"$glbnet$core_clk": 55.30361557006836, "$glbnet$sram_clk": 132.5556640625, "$glbnet$sram_pin_clk": 545.5537719726562, "$glbnet$tx_sclk": 97.97198486328125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 156.96124267578125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 137.3249053955078, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 118.70845794677734, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 127.2264633178711}, "status": "routed, timing FAILED"} -->
