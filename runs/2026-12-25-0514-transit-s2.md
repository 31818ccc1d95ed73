# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 05:14 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/downlink/downlink_tx.sv.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1451 s.

framer and FIFO read-side reset copies, load-only prefetch words with a one-hot byte pick

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 1162 s (input hash 797af4e89787).

| Cell | Count |
|---|---:|
| LUT4 | 40,682 |
| CCU2C | 5,102 |
| TRELLIS_FF | 37,286 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,870 | 83,640 | 66.8 % |
| FF | TRELLIS_FF | 37,070 | 83,640 | 44.3 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 53.27 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 112.54 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 585.14 | pass |
| `$glbnet$tx_sclk` | 140.02 | 160.57 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 122.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 148.19 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 130.33 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 135.70 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74597       2       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.556    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.615    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.388    0.849     10.00  pass
6    rx_sclk[i]         core_clk           path      100     0    1.794    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.290    0.851     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.289    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      428     0    2.000    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.284    0.839      7.14  pass
10   core_clk           I/O cells          static      8     0    5.795    2.439      none  pass
11   core_clk           sram_clk           path       12     0    1.166    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.306    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.323    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.513    0.848      7.50  pass
15   core_clk           sram_clk           path        3     0    1.299    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.056    0.706     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.524    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.585    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.820    0.870      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.596    0.851     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.171    0.870     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.856    0.852     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.582    1.101      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.149    1.393      7.14  pass
22   Host pads          core_clk           path        3     0    2.977    2.133     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.015    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.898    1.451      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5762 of 74597 endpoints fail, worst slack -8.774 ns
 count worst ns levels  start module -> end module
     2   -8.774     11  u_core.u_qm.u_packer -> u_core.u_downlink.g_port[0].u_sched
   118   -8.569     11  u_core.u_qm.u_packer -> u_core.u_qm.u_tail
    77   -8.386     11  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
    28   -7.238      9  u_core.u_qm.u_packer -> u_core
    12   -7.153      9  u_core.u_qm.u_packer -> u_core.u_qm.u_link.u_ram
    14   -7.046     10  u_core.u_qm.u_engine -> u_core
    48   -6.991     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    11   -6.991     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core

clock sram_clk, period 7.500 ns: 9 of 2416 endpoints fail, worst slack -1.386 ns
 count worst ns levels  start module -> end module
     3   -1.386      6  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.863      0  u_core.u_sram.u_slice_a_left.g_stage[1].g_control.u_addr -> u_core.u_sram.u_slice_a_left.g_stage[2].g_control.u_addr
     4   -0.603      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.058      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.791 ns

clock tx_sclk, period 7.142 ns: 0 of 10026 endpoints fail, worst slack 0.914 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 14 of 3015 endpoints fail, worst slack -1.028 ns
 count worst ns levels  start module -> end module
    14   -1.028      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.394 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 46 of 3015 endpoints fail, worst slack -0.531 ns
 count worst ns levels  start module -> end module
    32   -0.531      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane
    13   -0.333      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane
     1   -0.173      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> (top)

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 3 of 3015 endpoints fail, worst slack -0.227 ns
 count worst ns levels  start module -> end module
     1   -0.227      6  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
     2   -0.191      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0443-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40682 | 40682 |
| FF | 37286 | 37286 |
| EBR | 151 | 151 |
| COMB | 55870 | 55870 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 157.38 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 76.35 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 41.20 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 135.70 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 130.33 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 148.19 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 122.40 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 585.14 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 160.57 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 112.54 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 53.27 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0514-transit-s2.png)

<!-- figures {"COMB": 55870, "EBR": 151, "FF": 37286, "LUT4": 40682, "fmax": {"$glbnet$core_clk": 53.26515197753906, "$glbnet$sram_clk": 112.53657531738281, "$glbnet$sram_pin_clk": 585.1375122070312, "$glbnet$tx_sclk": 160.565185546875, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 122.39901733398438, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 148.19204711914062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 130.32711791992188, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 135.70362854003906}, "status": "routed, timing FAILED"} -->
