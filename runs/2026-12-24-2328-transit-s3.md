# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-24 23:28 UTC from commit 4933aa29df60, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1592 s.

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
| `$glbnet$core_clk` | 100.00 | 50.64 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 94.34 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 464.25 | pass |
| `$glbnet$tx_sclk` | 140.02 | 154.82 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 139.49 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 126.31 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 163.88 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 156.64 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       1       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.332    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.790    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.623    0.881     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.764    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.374    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.531    0.858      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.198    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.557    0.624      7.14  pass
10   core_clk           I/O cells          static      8     0    4.465    2.070      none  pass
11   core_clk           sram_clk           path       12     0    2.010    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.513    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.299    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.287    0.850      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.859      7.50  pass
15   sram_clk           core_clk           path        3     0    1.300    0.848     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.555    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.887    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.820    0.858      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.417    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.413    0.850     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.576    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.780    1.041      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.535    1.072      7.14  pass
22   Host pads          core_clk           path        3     0    2.438    1.876     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.996    0.810    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.564    3.062      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6351 of 74591 endpoints fail, worst slack -9.746 ns
 count worst ns levels  start module -> end module
    77   -9.746     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_packer
   119   -8.881     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_tail
     4   -8.288     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_downlink.g_port[0].u_sched
    28   -8.270      9  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_tail.u_ram
    12   -8.231      9  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram.u_sram_core
    28   -8.073      9  u_core.u_downlink.g_port[0].u_sched -> u_core
   912   -8.048     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    12   -7.818      9  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_head.u_ram

clock sram_clk, period 7.500 ns: 14 of 2416 endpoints fail, worst slack -3.100 ns
 count worst ns levels  start module -> end module
     1   -3.100      7  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.679      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd
     4   -0.595      0  u_core.u_sram.u_slice_a_left.g_stage[2].u_reset -> (top)
     7   -0.573      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.110      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.346 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.683 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.027 ns
 count worst ns levels  start module -> end module
     1   -0.027      5  (top) -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 4 of 3015 endpoints fail, worst slack -0.775 ns
 count worst ns levels  start module -> end module
     2   -0.775      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> (top)
     2   -0.007      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.040 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.758 ns
```

## Change

The figures below compare this run with 2026-12-24-2328-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40779 | 40779 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 55915 | 55915 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 144.91 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 102.76 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 40.26 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 156.64 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 163.88 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 126.31 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 139.49 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 464.25 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 154.82 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 94.34 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.64 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2328-transit-s3.png)

<!-- figures {"COMB": 55915, "EBR": 151, "FF": 37195, "LUT4": 40779, "fmax": {"$glbnet$core_clk": 50.643165588378906, "$glbnet$sram_clk": 94.3396224975586, "$glbnet$sram_pin_clk": 464.2525329589844, "$glbnet$tx_sclk": 154.82272338867188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 139.48947143554688, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 126.31047058105469, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 163.8806915283203, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 156.6416015625}, "status": "routed, timing FAILED"} -->
