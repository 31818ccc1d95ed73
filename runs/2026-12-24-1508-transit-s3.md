# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-24 15:08 UTC from commit 3d8b58f1c172, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1041 s.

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
| `$glbnet$core_clk` | 100.00 | 57.94 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 116.88 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 703.23 | pass |
| `$glbnet$tx_sclk` | 140.02 | 122.04 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 125.71 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 158.13 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 116.65 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 129.35 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74730       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.496    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.552    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.951    1.280     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    3.231    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.526    0.856      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.647    0.715     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.940    1.015      7.14  pass
10   core_clk           I/O cells          static      8     0    5.074    2.011      none  pass
11   core_clk           sram_clk           path       12     0    1.548    0.712      7.50  pass
12   sram_clk           core_clk           path       12     0    1.516    0.851     10.00  pass
13   sram_clk           core_clk           path        8     0    1.092    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.286    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.299    0.717      7.50  pass
15   sram_clk           core_clk           path        3     0    1.374    0.926     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.786    0.851      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.835    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    3.160    0.889      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.354    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.388    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.331    0.706     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.052    0.904      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.232    0.603      7.14  pass
22   Host pads          core_clk           path        3     0    4.127    2.991     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.293    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.187    2.730      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5909 of 74730 endpoints fail, worst slack -7.259 ns
 count worst ns levels  start module -> end module
  1306   -7.259     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    91   -6.505      9  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
   407   -6.413     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
    72   -6.036     11  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_packer
     7   -6.021      9  u_core.u_qm.u_engine -> u_core.u_qm.u_tail.u_ram
    18   -5.974     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
     2   -5.773     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
   194   -5.616     11  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_tail.u_ram

clock sram_clk, period 7.500 ns: 20 of 2222 endpoints fail, worst slack -1.056 ns
 count worst ns levels  start module -> end module
     8   -1.056      3  u_core.u_sram.u_sram_core.u_read_data -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     4   -0.886      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data
     1   -0.810      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]
     1   -0.762      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]
     1   -0.577      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
     1   -0.529      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[31]
     1   -0.088      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     1   -0.075      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.078 ns

clock tx_sclk, period 7.142 ns: 25 of 9550 endpoints fail, worst slack -1.052 ns
 count worst ns levels  start module -> end module
    18   -1.052      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo.g_block.g_cell[1]
     5   -0.211      2  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_data_fifo
     1   -0.157      4  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     1   -0.095      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 32 of 3002 endpoints fail, worst slack -0.813 ns
 count worst ns levels  start module -> end module
    32   -0.813      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.818 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 143 of 3002 endpoints fail, worst slack -1.431 ns
 count worst ns levels  start module -> end module
    58   -1.431      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
    85   -1.296      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 39 of 3002 endpoints fail, worst slack -0.589 ns
 count worst ns levels  start module -> end module
    30   -0.589      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
     9   -0.589      0  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx.u_reader_frames_sync
```

## Change

The figures below compare this run with 2026-12-24-1506-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41257 | 41257 |
| FF | 36825 | 36825 |
| EBR | 151 | 151 |
| COMB | 58749 | 58749 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 123.18 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.22 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.28 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 129.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 116.65 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 158.13 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 125.71 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 703.23 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 122.04 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 116.88 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 57.94 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-1508-transit-s3.png)

<!-- figures {"COMB": 58749, "EBR": 151, "FF": 36825, "LUT4": 41257, "fmax": {"$glbnet$core_clk": 57.94078063964844, "$glbnet$sram_clk": 116.8770523071289, "$glbnet$sram_pin_clk": 703.23486328125, "$glbnet$tx_sclk": 122.04051208496094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 125.70709991455078, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 158.12777709960938, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 116.64527893066406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 129.34938049316406}, "status": "routed, timing FAILED"} -->
