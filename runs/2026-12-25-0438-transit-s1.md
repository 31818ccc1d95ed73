# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:38 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1389 s.

This was a trial run. These files replaced the design files of the same name: `build/b-src/sram_core.sv`.

Trial: sram_core.sv without WRITE_STAGE on the read-data FIFO, with its far-side test and write-side reset through registers of their own and the queue room selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 520 s (input hash 33bf50447803).

| Cell | Count |
|---|---:|
| LUT4 | 40,831 |
| CCU2C | 5,074 |
| TRELLIS_FF | 37,161 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,959 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,945 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 60.07 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 132.36 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 639.80 | pass |
| `$glbnet$tx_sclk` | 140.02 | 127.75 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 131.67 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 153.82 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 137.55 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 137.29 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74587       0        94       394  pass
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.527    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.578    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.142    1.342     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    2.675    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.083    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.780    0.846      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.847    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.081    0.833      7.14  pass
10   core_clk           I/O cells          static      8     0    5.151    1.997      none  pass
11   core_clk           sram_clk           path       12     0    1.327    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.166    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.062    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.874      7.50  pass
15   sram_clk           core_clk           path        3     0    1.287    0.865     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.532    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.751    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.357    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.526    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.535    0.858     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.643    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.623    1.222      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.085    1.218      7.14  pass
22   Host pads          core_clk           path        3     0    3.796    2.562     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.239    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.631    2.911      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5107 of 74587 endpoints fail, worst slack -6.646 ns
 count worst ns levels  start module -> end module
     2   -6.646     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched
   710   -6.544     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    12   -6.444     11  u_core.u_qm.u_engine -> u_core.u_qm.u_meta_a
     2   -6.400     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
     2   -6.333     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
   187   -6.037      8  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack
    14   -5.955     11  u_core.u_qm.u_engine -> u_core
     2   -5.840     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched

clock sram_clk, period 7.500 ns: 3 of 2344 endpoints fail, worst slack -0.055 ns
 count worst ns levels  start module -> end module
     1   -0.055      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[26]
     1   -0.021      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[28]
     1   -0.018      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[29]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.937 ns

clock tx_sclk, period 7.142 ns: 35 of 9850 endpoints fail, worst slack -0.686 ns
 count worst ns levels  start module -> end module
    35   -0.686      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 16 of 3015 endpoints fail, worst slack -0.453 ns
 count worst ns levels  start module -> end module
    16   -0.453      5  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.641 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.128 ns
 count worst ns levels  start module -> end module
     1   -0.128      3  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 6 of 3015 endpoints fail, worst slack -0.142 ns
 count worst ns levels  start module -> end module
     6   -0.142      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0400-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40772 | 40831 |
| FF | 37195 | 37161 |
| EBR | 151 | 151 |
| COMB | 55944 | 55959 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 117.04 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 113.69 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.56 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 137.29 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 137.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 153.82 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 131.67 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 639.80 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 127.75 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 132.36 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 60.07 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0438-transit-s1.png)

<!-- figures {"COMB": 55959, "EBR": 151, "FF": 37161, "LUT4": 40831, "fmax": {"$glbnet$core_clk": 60.074493408203125, "$glbnet$sram_clk": 132.3626708984375, "$glbnet$sram_pin_clk": 639.7952880859375, "$glbnet$tx_sclk": 127.74655151367188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 131.6655731201172, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 153.82249450683594, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 137.55157470703125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 137.28720092773438}, "status": "routed, timing FAILED"} -->
