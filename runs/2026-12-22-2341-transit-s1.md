# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 23:41 UTC from commit aad0c54e0063 with these files modified: constraints/crossings.tsv, constraints/regions.tsv, flow/floorplan.py, flow/ooc_clocks.py, flow/regions.py, rtl/downlink/downlink.sv, rtl/downlink/downlink_rewrite.sv, rtl/downlink/downlink_sched.sv, rtl/downlink/downlink_tx.sv, rtl/ingress/ingress.sv, rtl/qm/qm.sv, rtl/qm/qm_engine.sv, rtl/qm/qm_unpack.sv, rtl/shell/router_core.sv, rtl/shell/router_top.sv, rtl/sram/sram_clkout.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_pad_slice.sv, rtl/uplink/link_lane_rx.sv, rtl/uplink/uplink.sv, rtl/uplink/uplink_port.sv, rtl/uplink/uplink_rx.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 670 s.

trial of the port and SRAM pin clock changes before the engine rework

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 231 s (input hash aaf39b92494a).

| Cell | Count |
|---|---:|
| LUT4 | 38,027 |
| CCU2C | 4,372 |
| TRELLIS_FF | 35,277 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,145 | 83,640 | 64.7 % |
| FF | TRELLIS_FF | 35,061 | 83,640 | 41.9 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 51.77 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 113.33 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 655.31 | pass |
| `$glbnet$tx_sclk` | 140.02 | 92.00 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 140.06 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 140.45 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 145.01 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 126.98 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71201       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       143       443  pass
tx_sclk                                                 9142       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.585    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.582    0.715      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.075    1.287     10.00  pass
6    rx_sclk[i]         core_clk           path      104     0    2.588    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.306    0.777     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.531    0.852      7.14  pass
8    rx_sclk[i]         core_clk           path      424     0    2.218    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    3.041    0.852      7.14  pass
10   core_clk           I/O cells          static      8     0    4.435    2.162      none  pass
11   core_clk           sram_clk           path       12     0    1.166    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.526    0.848     10.00  pass
13   sram_clk           core_clk           path        8     0    1.337    0.712     10.00  pass
14   core_clk           sram_clk           path        8     0    1.305    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    1.337    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.134    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.757    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.780    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.531    0.866      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.337    0.706     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.570    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.566    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.600    1.075      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.365    0.853      7.14  pass
22   Host pads          core_clk           path        3     0    3.086    2.077     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    3.079    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.323    2.519      7.50  pass
```

## Change

The figures below compare this run with 2026-12-22-2311-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 38027 |
| FF | 114 | 35277 |
| EBR | 2 | 151 |
| COMB | 55244 | 54145 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 106.79 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.52 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 50.17 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 126.98 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 145.01 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 140.45 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 140.06 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 655.31 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 92.00 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 113.33 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 51.77 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-2341-transit-s1.png)

<!-- figures {"COMB": 54145, "EBR": 151, "FF": 35277, "LUT4": 38027, "fmax": {"$glbnet$core_clk": 51.76787567138672, "$glbnet$sram_clk": 113.32728576660156, "$glbnet$sram_pin_clk": 655.3079833984375, "$glbnet$tx_sclk": 91.99632263183594, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 140.0560302734375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 140.44944763183594, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 145.0115966796875, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 126.98412322998047}, "status": "routed, timing FAILED"} -->
