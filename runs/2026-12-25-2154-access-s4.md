# Place and Route, Access Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 21:54 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=access SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2175 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 683 s (input hash 8b73aec7a440).

| Cell | Count |
|---|---:|
| LUT4 | 47,203 |
| CCU2C | 6,221 |
| TRELLIS_FF | 47,800 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,513 | 83,640 | 79.5 % |
| FF | TRELLIS_FF | 47,584 | 83,640 | 56.9 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 59.28 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 145.39 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 715.82 | pass |
| `$glbnet$tx_sclk` | 140.02 | 137.27 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 158.63 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 168.72 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 168.69 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 130.26 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       4        -5       295  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.358    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.604    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.102    1.230     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.818    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.121    0.706     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    2.340    0.712      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.184    0.829      7.14  pass
10   core_clk           I/O cells          static      8     0    6.334    2.495      none  pass
11   core_clk           sram_clk           path       12     0    1.996    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.286    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.502    0.848     10.00  pass
14   core_clk           sram_clk           path        8     0    1.310    0.852      7.50  pass
15   core_clk           sram_clk           path        3     0    1.764    1.032      7.50  pass
15   sram_clk           core_clk           path        3     0    1.351    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.022    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.431    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.175    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.013    0.712     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.649    0.944     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.648    0.852     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.053    0.882      7.14  pass
21   Credit pad         tx_sclk            path        4     0    5.385    1.726      7.14  pass
22   Host pads          core_clk           path        3     0    3.500    2.154     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.612    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.823    1.019      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6942 of 101945 endpoints fail, worst slack -6.868 ns
 count worst ns levels  start module -> end module
    33   -6.868      8  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_engine.u_cmd
   208   -6.069      7  u_core.u_qm.u_engine.g_port[0].u_unpack -> u_core.u_qm.u_engine
    11   -6.015      8  u_core.u_downlink.g_port[0] -> u_core.u_sram.u_sram_core
   232   -5.860      9  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_engine
    14   -5.756      8  u_core.u_downlink.g_port[0] -> u_core
     1   -5.721      8  u_core.u_downlink.g_port[0] -> u_core.u_sram.u_sram_core.u_cmd
     5   -5.648      9  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_sched
    71   -5.624     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[3].u_unpack

clock sram_clk, period 7.500 ns: 0 of 2423 endpoints fail, worst slack 0.622 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.103 ns

clock tx_sclk, period 7.142 ns: 4 of 10134 endpoints fail, worst slack -0.143 ns
 count worst ns levels  start module -> end module
     3   -0.143      4  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     1   -0.054      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.838 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.215 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.214 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 5 of 2239 endpoints fail, worst slack -0.535 ns
 count worst ns levels  start module -> end module
     2   -0.535      4  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
     3   -0.218      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
```

## Change

The figures below compare this run with 2026-12-25-2153-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47203 | 47203 |
| FF | 47800 | 47800 |
| EBR | 190 | 190 |
| COMB | 66513 | 66513 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 122.19 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 109.28 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 52.38 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 130.26 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 168.69 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 168.72 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 158.63 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 715.82 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 137.27 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 145.39 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.28 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2154-access-s4.png)

<!-- figures {"COMB": 66513, "EBR": 190, "FF": 47800, "LUT4": 47203, "fmax": {"$glbnet$core_clk": 59.283851623535156, "$glbnet$sram_clk": 145.39111328125, "$glbnet$sram_pin_clk": 715.8196411132812, "$glbnet$tx_sclk": 137.2683563232422, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 158.6294403076172, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 168.71942138671875, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 168.6909637451172, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 130.25921630859375}, "status": "routed, timing FAILED"} -->
