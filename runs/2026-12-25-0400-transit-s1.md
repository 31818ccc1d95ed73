# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:00 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1420 s.

sram_core.sv changed in the working tree: the read-data FIFO's far-side flag and write-side reset pass through registers of their own, and the command queue room is selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 492 s (input hash 959984001778).

| Cell | Count |
|---|---:|
| LUT4 | 40,772 |
| CCU2C | 5,095 |
| TRELLIS_FF | 37,195 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,944 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,979 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 56.63 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 106.34 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 641.44 | pass |
| `$glbnet$tx_sclk` | 140.02 | 129.87 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 145.79 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 155.45 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 123.59 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 135.34 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74587       1       -72       228  FAIL
sram_clk                                                2420       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.582    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.553    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.263    0.873     10.00  pass
6    rx_sclk[i]         core_clk           path       39     0    2.559    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.848     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.288    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      489     0    2.202    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.202    0.829      7.14  pass
10   core_clk           I/O cells          static      8     0    5.051    1.939      none  pass
11   core_clk           sram_clk           path       12     0    1.305    0.852      7.50  pass
12   sram_clk           core_clk           path       12     0    1.273    0.845     10.00  pass
13   sram_clk           core_clk           path        8     0    1.298    0.854     10.00  pass
14   core_clk           sram_clk           path        8     0    1.557    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.504    0.889      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.850     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.551    0.717      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.833    0.848     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.372    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.417    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.429    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.582    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.375    1.053      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.118    0.738      7.14  pass
22   Host pads          core_clk           path        3     0    4.035    3.053     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.561    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.723    2.774      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5782 of 74587 endpoints fail, worst slack -7.659 ns
 count worst ns levels  start module -> end module
    68   -7.659     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    16   -7.620     10  u_core.u_qm.u_engine -> u_core
    14   -7.386     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
    20   -6.692      9  u_core.u_qm.u_head -> u_core.u_downlink.g_port[2].u_rewrite
   543   -6.691     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     1   -6.672     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
     7   -6.572      6  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_ops
     7   -6.572      6  u_core.u_qm.u_engine -> u_core.u_qm.u_state.u_ram

clock sram_clk, period 7.500 ns: 14 of 2420 endpoints fail, worst slack -1.904 ns
 count worst ns levels  start module -> end module
     1   -1.904      7  u_core.u_sram.u_sram_core.u_read_data.g_write_stage -> u_core.u_sram.u_sram_core.u_read_data.g_write_stage
     2   -0.938      2  u_core.u_sram.u_sram_core.u_read_data.g_write_stage -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.257      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[28]
     1   -0.255      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[29]
     4   -0.194      4  u_core.u_sram.u_sram_core.u_read_data.g_write_stage -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.130      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[32]
     1   -0.086      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.082      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.941 ns

clock tx_sclk, period 7.142 ns: 9 of 9850 endpoints fail, worst slack -0.558 ns
 count worst ns levels  start module -> end module
     9   -0.558      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.283 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.709 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 11 of 3015 endpoints fail, worst slack -0.949 ns
 count worst ns levels  start module -> end module
    11   -0.949      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 7 of 3015 endpoints fail, worst slack -0.247 ns
 count worst ns levels  start module -> end module
     7   -0.247      3  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0026-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40772 |
| FF | 37115 | 37195 |
| EBR | 151 | 151 |
| COMB | 55815 | 55944 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 119.47 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 102.82 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.24 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 135.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 123.59 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 155.45 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 145.79 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 641.44 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 129.87 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 106.34 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.63 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0400-transit-s1.png)

<!-- figures {"COMB": 55944, "EBR": 151, "FF": 37195, "LUT4": 40772, "fmax": {"$glbnet$core_clk": 56.62834548950195, "$glbnet$sram_clk": 106.33772277832031, "$glbnet$sram_pin_clk": 641.4368286132812, "$glbnet$tx_sclk": 129.87013244628906, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 145.79383850097656, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 155.44847106933594, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 123.59412384033203, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 135.33631896972656}, "status": "routed, timing FAILED"} -->
