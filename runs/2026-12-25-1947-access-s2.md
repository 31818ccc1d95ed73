# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 19:47 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2311 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 664 s (input hash b9eca8b11b13).

| Cell | Count |
|---|---:|
| LUT4 | 47,106 |
| CCU2C | 6,236 |
| TRELLIS_FF | 47,788 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,448 | 83,640 | 79.4 % |
| FF | TRELLIS_FF | 47,572 | 83,640 | 56.9 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 63.60 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 111.79 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 533.05 | pass |
| `$glbnet$tx_sclk` | 140.02 | 121.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 164.37 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 159.34 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 115.51 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 138.93 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       2       -72       228  FAIL
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0       133       433  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.393    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.774    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.831    1.083     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.834    0.864     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.397    0.874     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.877    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.510    0.813      7.14  pass
10   core_clk           I/O cells          static      8     0    5.410    2.549      none  pass
11   core_clk           sram_clk           path       12     0    1.529    0.712      7.50  pass
12   sram_clk           core_clk           path       12     0    1.371    0.849     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.309    0.856      7.50  pass
15   core_clk           sram_clk           path        3     0    1.848    0.863      7.50  pass
15   sram_clk           core_clk           path        3     0    1.562    0.895     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.014    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.983    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.556    0.874      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.372    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.759    0.717     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.784    0.849     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.129    1.134      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.791    2.322      7.14  pass
22   Host pads          core_clk           path        3     0    2.901    2.055     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.654    0.648    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.510    0.829      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6904 of 101945 endpoints fail, worst slack -5.723 ns
 count worst ns levels  start module -> end module
   287   -5.723     10  u_core.u_qm.u_engine.u_cmd -> u_core.u_qm.u_engine
     2   -5.623      8  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[3].u_rewrite
     5   -5.524      8  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[0].u_sched
   263   -5.484     10  u_core.u_qm -> u_core.u_qm.u_link.u_ram
    11   -5.294      8  u_core.u_qm.u_engine.u_cmd -> u_core.u_sram.u_sram_core
    32   -5.264      8  u_core.u_qm.u_engine.u_cmd -> u_core.u_qm.u_engine.u_cmd
     3   -5.259      8  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[3].u_sched
    96   -5.195      7  u_core -> u_core.u_lookup.g_access.u_nexthop.u_ram.g_dual

clock sram_clk, period 7.500 ns: 15 of 2387 endpoints fail, worst slack -1.445 ns
 count worst ns levels  start module -> end module
    13   -1.445      2  u_core.u_sram.u_sram_core.u_cmd -> u_core.u_sram.u_sram_core.u_cmd
     1   -0.210      0  u_core.u_sram.u_slice_a_left.g_stage[1].g_control.u_addr -> u_core.u_sram.u_slice_a_left.g_stage[2].g_control.u_addr
     1   -0.160      0  u_core.u_sram.u_slice_a_left.g_stage[2].g_control.u_addr -> (top)

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.624 ns

clock tx_sclk, period 7.142 ns: 41 of 10134 endpoints fail, worst slack -1.094 ns
 count worst ns levels  start module -> end module
    33   -1.094      0  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[3].u_meta_fifo
     7   -1.094      0  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[3].u_meta_fifo.u_wr_gray_sync
     1   -0.053      4  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.058 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.866 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 2 of 2239 endpoints fail, worst slack -1.515 ns
 count worst ns levels  start module -> end module
     2   -1.515      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> (top)

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 3 of 2239 endpoints fail, worst slack -0.056 ns
 count worst ns levels  start module -> end module
     2   -0.056      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
     1   -0.038      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
```

## Change

The figures below compare this run with 2026-12-25-0746-access-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47476 | 47106 |
| FF | 48217 | 47788 |
| EBR | 190 | 190 |
| COMB | 66928 | 66448 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 124.35 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 84.10 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.05 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 138.93 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 115.51 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 159.34 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 164.37 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 533.05 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 121.42 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 111.79 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 63.60 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1947-access-s2.png)

<!-- figures {"COMB": 66448, "EBR": 190, "FF": 47788, "LUT4": 47106, "fmax": {"$glbnet$core_clk": 63.601097106933594, "$glbnet$sram_clk": 111.79430389404297, "$glbnet$sram_pin_clk": 533.0490112304688, "$glbnet$tx_sclk": 121.41815948486328, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 164.36553955078125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 159.337158203125, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 115.51346588134766, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 138.92747497558594}, "status": "routed, timing FAILED"} -->
