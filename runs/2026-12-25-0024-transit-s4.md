# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 00:24 UTC from commit d572dcf4bdb9, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1455 s.

This was a trial run. These files replaced the design files of the same name: `rtl/sram/sram_core.sv` as at 8703d5b, which `trials/2026-12-25-sram-core-fifo-options.patch` gives when applied at d572dcf.

Trial: rtl/sram/sram_core.sv of 8703d5b in place of the tree's, to separate the sram_clk loss of 4933aa2 from placement.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 549 s (input hash 9038bd9d9c0b).

| Cell | Count |
|---|---:|
| LUT4 | 40,683 |
| CCU2C | 5,077 |
| TRELLIS_FF | 37,115 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,815 | 83,640 | 66.7 % |
| FF | TRELLIS_FF | 36,899 | 83,640 | 44.1 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 58.51 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 116.90 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 498.75 | pass |
| `$glbnet$tx_sclk` | 140.02 | 127.83 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 154.54 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 151.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 130.16 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 141.96 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74595       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.338    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.091    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.808    1.241     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.798    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.306    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    2.397    0.870      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.296    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.659    0.850      7.14  pass
10   core_clk           I/O cells          static      8     0    5.089    1.492      none  pass
11   core_clk           sram_clk           path       12     0    1.566    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.999    0.846     10.00  pass
13   sram_clk           core_clk           path        8     0    1.289    0.717     10.00  pass
14   core_clk           sram_clk           path        8     0    1.509    0.846      7.50  pass
15   core_clk           sram_clk           path        3     0    1.793    0.857      7.50  pass
15   sram_clk           core_clk           path        3     0    1.607    1.031     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.614    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.829    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.580    0.852      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.268    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.456    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.604    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.596    1.041      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.845    0.425      7.14  pass
22   Host pads          core_clk           path        3     0    3.065    1.886     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.866    0.809    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.467    2.997      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5120 of 74595 endpoints fail, worst slack -7.091 ns
 count worst ns levels  start module -> end module
   230   -7.091      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   204   -6.862      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[2].u_unpack
     4   -5.653     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[0].u_sched
     6   -5.632     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[1].u_sched
     2   -5.615     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[3].u_sched
   466   -5.600      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
   243   -5.547     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine
    41   -5.486     10  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink

clock sram_clk, period 7.500 ns: 25 of 2222 endpoints fail, worst slack -1.054 ns
 count worst ns levels  start module -> end module
    15   -1.054      5  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     8   -0.718      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.284      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data
     1   -0.252      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.495 ns

clock tx_sclk, period 7.142 ns: 40 of 9850 endpoints fail, worst slack -0.681 ns
 count worst ns levels  start module -> end module
    20   -0.681      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo
    20   -0.554      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.671 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.521 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 12 of 3015 endpoints fail, worst slack -0.541 ns
 count worst ns levels  start module -> end module
     6   -0.541      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.347      6  (top) -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane
     2   -0.335      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane
     3   -0.331      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.098 ns
```

## Change

The figures below compare this run with 2026-12-25-0024-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40683 |
| FF | 37115 | 37115 |
| EBR | 151 | 151 |
| COMB | 55815 | 55815 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 122.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.13 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 58.99 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 141.96 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 130.16 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 151.03 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 154.54 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 498.75 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 127.83 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 116.90 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.51 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0024-transit-s4.png)

<!-- figures {"COMB": 55815, "EBR": 151, "FF": 37115, "LUT4": 40683, "fmax": {"$glbnet$core_clk": 58.51033020019531, "$glbnet$sram_clk": 116.90437316894531, "$glbnet$sram_pin_clk": 498.7530822753906, "$glbnet$tx_sclk": 127.82820129394531, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 154.53561401367188, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 151.0345916748047, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 130.15748596191406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 141.96478271484375}, "status": "routed, timing FAILED"} -->
