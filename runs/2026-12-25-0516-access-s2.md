# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 05:16 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2048 s.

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
| `$glbnet$core_clk` | 100.00 | 56.72 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 127.19 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 453.51 | pass |
| `$glbnet$tx_sclk` | 140.02 | 116.10 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 137.08 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 144.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 107.43 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 123.85 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              100504       2       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9878       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.564    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.630    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.559    1.086     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    2.360    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.884    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.098    0.848      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.699    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.240    0.804      7.14  pass
10   core_clk           I/O cells          static      8     0    5.055    2.440      none  pass
11   core_clk           sram_clk           path       12     0    1.286    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.334    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.370    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.368    0.856      7.50  pass
15   core_clk           sram_clk           path        3     0    1.070    0.849      7.50  pass
15   sram_clk           core_clk           path        3     0    1.332    1.031     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.818    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.788    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.576    0.879      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.291    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.469    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.773    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.769    1.077      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.680    0.565      7.14  pass
22   Host pads          core_clk           path        3     0    4.117    3.043     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.316    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.798    3.129      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6396 of 100504 endpoints fail, worst slack -7.632 ns
 count worst ns levels  start module -> end module
    14   -7.632      9  u_core.u_qm.u_engine -> u_core
   126   -7.387     11  u_core.u_qm.u_packer -> u_core.u_qm.u_tail
    11   -7.108      9  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
    14   -7.101      9  u_core.u_qm.u_engine -> u_core.u_qm.u_tail.u_ram
    76   -7.028     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
  1053   -6.999      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    57   -6.898      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
     1   -6.879      9  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd

clock sram_clk, period 7.500 ns: 20 of 2344 endpoints fail, worst slack -0.362 ns
 count worst ns levels  start module -> end module
    15   -0.362      3  u_core.u_sram.u_sram_core.u_read_data.u_rd_ready_sync -> u_core.u_sram.u_sram_core.u_read_data
     4   -0.226      2  u_core.u_sram.u_sram_core.u_read_data.u_rd_ready_sync -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.118      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[23]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.295 ns

clock tx_sclk, period 7.142 ns: 250 of 9878 endpoints fail, worst slack -1.471 ns
 count worst ns levels  start module -> end module
    20   -1.471      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_meta_fifo
   206   -1.264      5  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
    13   -0.551      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
     4   -0.414      5  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     7   -0.191      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.153 ns
 count worst ns levels  start module -> end module
     1   -0.153      6  (top) -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.199 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 63 of 3015 endpoints fail, worst slack -2.166 ns
 count worst ns levels  start module -> end module
    45   -2.166      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
    17   -2.046      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.915      6  (top) -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 11 of 3015 endpoints fail, worst slack -0.932 ns
 count worst ns levels  start module -> end module
    11   -0.932      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0459-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47780 | 47780 |
| FF | 47928 | 47928 |
| EBR | 190 | 190 |
| COMB | 67442 | 67442 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 96.29 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 106.54 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.26 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 123.85 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 107.43 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 144.03 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 137.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 453.51 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 116.10 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 127.19 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.72 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0516-access-s2.png)

<!-- figures {"COMB": 67442, "EBR": 190, "FF": 47928, "LUT4": 47780, "fmax": {"$glbnet$core_clk": 56.715065002441406, "$glbnet$sram_clk": 127.19409942626953, "$glbnet$sram_pin_clk": 453.5147399902344, "$glbnet$tx_sclk": 116.10356903076172, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 137.08018493652344, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 144.02996826171875, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 107.4344711303711, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 123.85433959960938}, "status": "routed, timing FAILED"} -->
