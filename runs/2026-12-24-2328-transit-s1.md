# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 23:28 UTC from commit 4933aa29df60, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1588 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 483 s (input hash 944b97270fb5).

| Cell | Count |
|---|---:|
| LUT4 | 40,779 |
| CCU2C | 5,079 |
| TRELLIS_FF | 37,195 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,915 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,979 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 58.84 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 112.06 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 406.50 | pass |
| `$glbnet$tx_sclk` | 140.02 | 131.58 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 129.63 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 145.52 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 111.10 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 148.57 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       2       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.641    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.559    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.579    1.088     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.999    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.083    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.361    0.851      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    1.901    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.931    1.025      7.14  pass
10   core_clk           I/O cells          static      8     0    5.177    3.592      none  pass
11   core_clk           sram_clk           path       12     0    1.491    0.850      7.50  pass
12   sram_clk           core_clk           path       12     0    1.302    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.553    0.858     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.852      7.50  pass
15   core_clk           sram_clk           path        3     0    1.293    0.845      7.50  pass
15   sram_clk           core_clk           path        3     0    1.336    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.833    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.758    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.500    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.547    0.862     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.614    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.619    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.643    0.970      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.817    0.565      7.14  pass
22   Host pads          core_clk           path        3     0    3.158    2.345     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.809    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.927    2.325      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5405 of 74591 endpoints fail, worst slack -6.995 ns
 count worst ns levels  start module -> end module
     6   -6.995     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
     2   -6.971     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
   574   -6.735      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
     2   -6.288     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
     6   -6.284     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched
   227   -6.250      9  u_core.u_qm.u_engine.g_port[0].u_unpack -> u_core.u_qm.u_engine
   384   -5.818     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   230   -5.361      8  u_core.u_qm.u_engine.g_port[0].u_unpack -> u_core.u_qm.u_engine.g_port[0].u_unpack

clock sram_clk, period 7.500 ns: 17 of 2416 endpoints fail, worst slack -1.424 ns
 count worst ns levels  start module -> end module
     4   -1.424      7  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.998      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.993      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     1   -0.760      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]
     1   -0.538      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
     1   -0.538      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]
     1   -0.117      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd
     2   -0.107      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.040 ns

clock tx_sclk, period 7.142 ns: 12 of 9850 endpoints fail, worst slack -0.458 ns
 count worst ns levels  start module -> end module
    12   -0.458      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 18 of 3015 endpoints fail, worst slack -0.572 ns
 count worst ns levels  start module -> end module
    17   -0.572      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx
     1   -0.225      6  (top) -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.270 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 117 of 3015 endpoints fail, worst slack -1.859 ns
 count worst ns levels  start module -> end module
     4   -1.859      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane
   108   -1.422      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     5   -1.127      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.411 ns
```

## Change

The figures below compare this run with 2026-12-24-2327-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40779 | 40779 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 55915 | 55915 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 118.09 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 108.74 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 50.36 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 148.57 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 111.10 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 145.52 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 129.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 406.50 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 131.58 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 112.06 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.84 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2328-transit-s1.png)

<!-- figures {"COMB": 55915, "EBR": 151, "FF": 37195, "LUT4": 40779, "fmax": {"$glbnet$core_clk": 58.8408317565918, "$glbnet$sram_clk": 112.057373046875, "$glbnet$sram_pin_clk": 406.5040588378906, "$glbnet$tx_sclk": 131.57894897460938, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 129.63442993164062, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 145.51803588867188, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 111.09876251220703, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 148.5663299560547}, "status": "routed, timing FAILED"} -->
