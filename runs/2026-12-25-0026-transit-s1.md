# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 00:26 UTC from commit d572dcf4bdb9, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1553 s.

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
| `$glbnet$core_clk` | 100.00 | 61.61 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 134.99 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 596.30 | pass |
| `$glbnet$tx_sclk` | 140.02 | 143.37 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 141.12 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 135.34 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 112.73 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 110.63 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74595       2       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.417    0.717     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.700    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.921    1.082     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.522    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.563    0.712     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.361    0.712      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.585    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    3.938    0.624      7.14  pass
10   core_clk           I/O cells          static      8     0    3.742    2.295      none  pass
11   core_clk           sram_clk           path       12     0    1.333    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.374    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.372    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.324    0.844      7.50  pass
15   core_clk           sram_clk           path        3     0    1.087    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.288    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.606    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.981    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.752    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.289    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.467    0.870     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.623    0.706     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.586    0.953      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.066    0.567      7.14  pass
22   Host pads          core_clk           path        3     0    3.317    2.133     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.529    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.037    2.569      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5229 of 74595 endpoints fail, worst slack -6.230 ns
 count worst ns levels  start module -> end module
    14   -6.230     11  u_core.u_qm.u_engine -> u_core
   100   -6.230     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
     1   -6.230     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
    11   -6.223     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
   589   -6.186      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
   166   -5.441      8  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[1].u_unpack
   804   -5.434     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    96   -5.283     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_decision

clock sram_clk, period 7.500 ns: 0 of 2222 endpoints fail, worst slack 0.092 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.823 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.167 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.056 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.247 ns
 count worst ns levels  start module -> end module
     1   -0.247      6  (top) -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 116 of 3015 endpoints fail, worst slack -1.729 ns
 count worst ns levels  start module -> end module
   116   -1.729      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 203 of 3015 endpoints fail, worst slack -1.897 ns
 count worst ns levels  start module -> end module
   153   -1.897      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
    22   -0.794      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
    21   -0.705      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
     1   -0.475      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> (top)
     6   -0.268      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port
```

## Change

The figures below compare this run with 2026-12-25-0025-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40683 |
| FF | 37115 | 37115 |
| EBR | 151 | 151 |
| COMB | 55815 | 55815 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 156.03 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 109.63 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.77 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 110.63 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 112.73 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 135.34 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 141.12 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 596.30 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 143.37 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 134.99 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.61 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0026-transit-s1.png)

<!-- figures {"COMB": 55815, "EBR": 151, "FF": 37115, "LUT4": 40683, "fmax": {"$glbnet$core_clk": 61.614295959472656, "$glbnet$sram_clk": 134.98919677734375, "$glbnet$sram_pin_clk": 596.3029174804688, "$glbnet$tx_sclk": 143.36917114257812, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 141.1233367919922, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 135.33631896972656, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 112.72686004638672, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 110.6317138671875}, "status": "routed, timing FAILED"} -->
