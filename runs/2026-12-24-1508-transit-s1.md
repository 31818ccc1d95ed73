# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 15:08 UTC from commit 3d8b58f1c172, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1048 s.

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
| `$glbnet$core_clk` | 100.00 | 59.18 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 117.70 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 592.77 | pass |
| `$glbnet$tx_sclk` | 140.02 | 132.80 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 121.01 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 104.95 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 103.83 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 111.73 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74730       2       -72       228  FAIL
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
1    rx_sclk[i]         core_clk           path       40     0    1.561    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.569    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.585    0.950     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.460    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.554    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.283    0.713      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.819    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.460    0.845      7.14  pass
10   core_clk           I/O cells          static      8     0    3.734    1.670      none  pass
11   core_clk           sram_clk           path       12     0    1.369    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.302    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.326    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.500    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.321    0.717      7.50  pass
15   sram_clk           core_clk           path        3     0    1.375    0.712     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.755    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.818    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.830    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.807    0.858     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.333    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.421    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.973    1.707      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.326    0.750      7.14  pass
22   Host pads          core_clk           path        3     0    4.470    2.547     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.057    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.660    2.831      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6455 of 74730 endpoints fail, worst slack -6.898 ns
 count worst ns levels  start module -> end module
  1216   -6.898     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   180   -6.720     10  u_core.g_bus[6].u_unit_stage -> u_core.u_qm
    18   -6.220     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
   108   -6.128     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
    14   -6.103     10  u_core.u_qm.u_engine -> u_core
   284   -6.078     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack
    72   -6.050      9  u_core.u_sram -> u_core.u_qm.u_packer
     7   -5.975     10  u_core.u_qm.u_engine -> u_core.u_qm.u_tail.u_ram

clock sram_clk, period 7.500 ns: 30 of 2222 endpoints fail, worst slack -0.996 ns
 count worst ns levels  start module -> end module
    22   -0.996      2  (top) -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.739      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[8]
     1   -0.733      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[7]
     1   -0.249      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[5]
     1   -0.249      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[6]
     1   -0.123      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[10]
     1   -0.123      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[9]
     1   -0.071      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[1]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.813 ns

clock tx_sclk, period 7.142 ns: 35 of 9550 endpoints fail, worst slack -0.388 ns
 count worst ns levels  start module -> end module
    35   -0.388      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 62 of 3002 endpoints fail, worst slack -1.122 ns
 count worst ns levels  start module -> end module
    38   -1.122      3  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx
    24   -0.889      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 127 of 3002 endpoints fail, worst slack -2.386 ns
 count worst ns levels  start module -> end module
    77   -2.386      4  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx
    50   -1.183      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 115 of 3002 endpoints fail, worst slack -2.489 ns
 count worst ns levels  start module -> end module
    97   -2.489      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
    17   -0.450      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.425      0  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 83 of 3002 endpoints fail, worst slack -1.808 ns
 count worst ns levels  start module -> end module
    64   -1.808      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
    19   -0.345      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-1508-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41257 | 41257 |
| FF | 36825 | 36825 |
| EBR | 151 | 151 |
| COMB | 58749 | 58749 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 122.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 106.43 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.01 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 111.73 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 103.83 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 104.95 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 121.01 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 592.77 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 132.80 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 117.70 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.18 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-1508-transit-s1.png)

<!-- figures {"COMB": 58749, "EBR": 151, "FF": 36825, "LUT4": 41257, "fmax": {"$glbnet$core_clk": 59.1786003112793, "$glbnet$sram_clk": 117.70244598388672, "$glbnet$sram_pin_clk": 592.7681884765625, "$glbnet$tx_sclk": 132.8021240234375, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 121.00677490234375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 104.95381927490234, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 103.83138275146484, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 111.73184967041016}, "status": "routed, timing FAILED"} -->
