# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-24 15:06 UTC from commit 3d8b58f1c172, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 947 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 299 s (input hash 3b14717f21cd).

| Cell | Count |
|---|---:|
| LUT4 | 41,257 |
| CCU2C | 4,888 |
| TRELLIS_FF | 36,825 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 58,749 | 83,640 | 70.2 % |
| FF | TRELLIS_FF | 36,609 | 83,640 | 43.8 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 52.19 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 124.66 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 610.50 | pass |
| `$glbnet$tx_sclk` | 140.02 | 127.16 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 131.49 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 146.28 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 137.29 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 154.15 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74730       1       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.351    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.766    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.065    1.082     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.395    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.309    0.851     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.370    0.870      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.954    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    1.824    0.803      7.14  pass
10   core_clk           I/O cells          static      8     0    4.620    2.690      none  pass
11   core_clk           sram_clk           path       12     0    1.295    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.302    0.717     10.00  pass
13   sram_clk           core_clk           path        8     0    1.302    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.314    0.846      7.50  pass
15   core_clk           sram_clk           path        3     0    1.299    0.873      7.50  pass
15   sram_clk           core_clk           path        3     0    1.600    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.283    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.774    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.916    0.856      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.337    0.862     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.204    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.397    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.620    1.106      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.007    0.997      7.14  pass
22   Host pads          core_clk           path        3     0    3.625    2.787     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.717    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.860    2.523      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5927 of 74730 endpoints fail, worst slack -9.160 ns
 count worst ns levels  start module -> end module
     4   -9.160      1  u_core.u_lookup.g_transit.u_label.u_maint -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[12]
     4   -8.933      1  u_core.u_lookup.g_transit.u_label.u_maint -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[11]
     7   -8.472      1  u_core.u_lookup.g_transit.u_label.u_maint -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[10]
    10   -6.872     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
    12   -6.607      1  u_core.u_lookup.g_transit.u_label.u_maint -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[8]
    91   -6.497     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
     3   -6.387      1  u_core.u_lookup.g_transit.u_label.u_maint -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[0]
     4   -6.382      8  u_core.u_downlink.g_port[2] -> u_core.u_downlink.g_port[2].u_sched

clock sram_clk, period 7.500 ns: 14 of 2222 endpoints fail, worst slack -0.522 ns
 count worst ns levels  start module -> end module
     1   -0.522      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.522      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     8   -0.461      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.289      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]
     1   -0.063      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[29]
     1   -0.056      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
     1   -0.056      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.862 ns

clock tx_sclk, period 7.142 ns: 27 of 9550 endpoints fail, worst slack -0.722 ns
 count worst ns levels  start module -> end module
    24   -0.722      0  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     3   -0.624      3  u_core.u_downlink.g_port[0].u_data_fifo -> u_core.u_downlink.g_port[0].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 15 of 3002 endpoints fail, worst slack -0.463 ns
 count worst ns levels  start module -> end module
    15   -0.463      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.306 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3002 endpoints fail, worst slack -0.142 ns
 count worst ns levels  start module -> end module
     1   -0.142      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.655 ns
```

## Change

The figures below compare this run with 2026-12-24-0811-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40537 | 41257 |
| FF | 36632 | 36825 |
| EBR | 151 | 151 |
| COMB | 57461 | 58749 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 122.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 108.44 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.51 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 154.15 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 137.29 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 146.28 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 131.49 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 610.50 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 127.16 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 124.66 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 52.19 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-1506-transit-s2.png)

<!-- figures {"COMB": 58749, "EBR": 151, "FF": 36825, "LUT4": 41257, "fmax": {"$glbnet$core_clk": 52.19206619262695, "$glbnet$sram_clk": 124.65718841552734, "$glbnet$sram_pin_clk": 610.5006103515625, "$glbnet$tx_sclk": 127.16175079345703, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 131.492431640625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 146.2843780517578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 137.28720092773438, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 154.1544647216797}, "status": "routed, timing FAILED"} -->
