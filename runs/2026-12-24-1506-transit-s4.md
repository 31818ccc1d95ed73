# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-24 15:06 UTC from commit 3d8b58f1c172, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 952 s.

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
| `$glbnet$core_clk` | 100.00 | 55.73 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 110.44 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 584.45 | pass |
| `$glbnet$tx_sclk` | 140.02 | 135.30 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 133.89 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 162.13 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 140.04 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 130.19 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74730       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.355    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.832    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.315    1.097     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.423    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.301    0.870     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.320    0.877      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.995    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.250    0.792      7.14  pass
10   core_clk           I/O cells          static      8     0    5.662    1.837      none  pass
11   core_clk           sram_clk           path       12     0    1.529    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.411    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.314    0.870     10.00  pass
14   core_clk           sram_clk           path        8     0    1.286    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.277    0.713      7.50  pass
15   sram_clk           core_clk           path        3     0    1.417    0.877     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.758    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.829    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.792    0.864      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.793    0.888     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.698    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.539    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.355    0.856      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.533    0.777      7.14  pass
22   Host pads          core_clk           path        3     0    3.598    2.292     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.804    0.641    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.909    2.142      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6275 of 74730 endpoints fail, worst slack -7.944 ns
 count worst ns levels  start module -> end module
    91   -7.944     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_head.u_ram
    18   -7.824     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_head
   353   -7.624     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine
   967   -7.106     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   257   -7.100      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
    39   -6.660     10  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_packer
     4   -6.281     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_downlink.g_port[3].u_sched
     8   -6.086     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_downlink.g_port[0].u_sched

clock sram_clk, period 7.500 ns: 36 of 2222 endpoints fail, worst slack -1.555 ns
 count worst ns levels  start module -> end module
     1   -1.555      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     1   -1.551      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     8   -1.396      3  u_core.u_sram.u_sram_core.u_read_data -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -1.318      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]
     1   -0.933      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]
     1   -0.885      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
    15   -0.712      4  u_core.u_sram.u_sram_core.u_read_data -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.700      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[31]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.789 ns

clock tx_sclk, period 7.142 ns: 11 of 9550 endpoints fail, worst slack -0.249 ns
 count worst ns levels  start module -> end module
     4   -0.249      2  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     7   -0.135      2  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_data_fifo.g_block.g_cell[1]

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 4 of 3002 endpoints fail, worst slack -0.327 ns
 count worst ns levels  start module -> end module
     4   -0.327      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.974 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.001 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 62 of 3002 endpoints fail, worst slack -0.539 ns
 count worst ns levels  start module -> end module
    34   -0.539      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
    28   -0.375      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-1506-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41257 | 41257 |
| FF | 36825 | 36825 |
| EBR | 151 | 151 |
| COMB | 58749 | 58749 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 115.13 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.52 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 53.98 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 130.19 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 140.04 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 162.13 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 133.89 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 584.45 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 135.30 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 110.44 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.73 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-1506-transit-s4.png)

<!-- figures {"COMB": 58749, "EBR": 151, "FF": 36825, "LUT4": 41257, "fmax": {"$glbnet$core_clk": 55.72893524169922, "$glbnet$sram_clk": 110.43621826171875, "$glbnet$sram_pin_clk": 584.4535522460938, "$glbnet$tx_sclk": 135.29969787597656, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 133.88673400878906, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 162.12710571289062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 140.03640747070312, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 130.19137573242188}, "status": "routed, timing FAILED"} -->
