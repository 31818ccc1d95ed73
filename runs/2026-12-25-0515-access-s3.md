# Place and Route, Access Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 05:15 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, flow/congestion.py, flow/place_dump.py.
Command: `make pnr VARIANT=access SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 4009 s.

EBR rows with each IPv6 leaf check group in its own half row

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 681 s (input hash 5c6d79843884).

| Cell | Count |
|---|---:|
| LUT4 | 47,888 |
| CCU2C | 6,382 |
| TRELLIS_FF | 47,960 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,570 | 83,640 | 80.8 % |
| FF | TRELLIS_FF | 47,744 | 83,640 | 57.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 56.95 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 124.81 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 531.91 | pass |
| `$glbnet$tx_sclk` | 140.02 | 131.49 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 140.49 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 128.01 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 128.63 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 140.75 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              100504       1       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9878       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.790    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.043    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.943    1.161     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.366    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.567    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.338    0.889      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    3.366    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.576    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    5.097    3.040      none  pass
11   core_clk           sram_clk           path       12     0    1.450    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.556    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.372    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.295    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.328    0.867      7.50  pass
15   sram_clk           core_clk           path        3     0    1.271    0.857     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.768    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.216    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.092    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.592    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.564    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.899    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.876    1.037      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.267    0.567      7.14  pass
22   Host pads          core_clk           path        3     0    3.320    2.237     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.738    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.743    2.783      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 7681 of 100504 endpoints fail, worst slack -7.559 ns
 count worst ns levels  start module -> end module
    17   -7.559      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
   947   -7.469     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   398   -7.033      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[0].u_unpack
   130   -6.614     10  u_core.u_downlink.g_port[3] -> u_core.u_qm.u_engine.u_cmd
   137   -6.531      8  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   229   -6.523      8  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
    36   -6.411     11  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
   225   -6.340      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack

clock sram_clk, period 7.500 ns: 1 of 2416 endpoints fail, worst slack -0.512 ns
 count worst ns levels  start module -> end module
     1   -0.512      6  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.620 ns

clock tx_sclk, period 7.142 ns: 54 of 9878 endpoints fail, worst slack -0.463 ns
 count worst ns levels  start module -> end module
     7   -0.463      2  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_data_fifo
     6   -0.358      0  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[3].u_meta_fifo
    30   -0.324      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     9   -0.267      4  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
     2   -0.254      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.024 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 58 of 3015 endpoints fail, worst slack -0.670 ns
 count worst ns levels  start module -> end module
    50   -0.670      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx
     1   -0.449      6  (top) -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane
     5   -0.183      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane
     1   -0.162      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane
     1   -0.141      6  (top) -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 24 of 3015 endpoints fail, worst slack -0.632 ns
 count worst ns levels  start module -> end module
    24   -0.632      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.037 ns
```

## Change

The figures below compare this run with 2026-12-24-2341-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47834 | 47888 |
| FF | 47960 | 47960 |
| EBR | 190 | 190 |
| COMB | 67516 | 67570 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 109.67 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 101.71 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.54 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 140.75 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 128.63 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 128.01 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 140.49 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 531.91 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 131.49 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 124.81 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.95 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0515-access-s3.png)

<!-- figures {"COMB": 67570, "EBR": 190, "FF": 47960, "LUT4": 47888, "fmax": {"$glbnet$core_clk": 56.95085144042969, "$glbnet$sram_clk": 124.81278228759766, "$glbnet$sram_pin_clk": 531.9149169921875, "$glbnet$tx_sclk": 131.492431640625, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 140.48890686035156, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 128.00819396972656, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 128.6339111328125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 140.74595642089844}, "status": "routed, timing FAILED"} -->
