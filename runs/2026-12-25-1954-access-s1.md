# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 19:54 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2727 s.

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
| `$glbnet$core_clk` | 100.00 | 59.52 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 117.10 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 564.33 | pass |
| `$glbnet$tx_sclk` | 140.02 | 129.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 164.99 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 161.84 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 165.32 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 125.20 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       3       -72       228  FAIL
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.520    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.864    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.912    0.899     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.562    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.337    0.715     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.618    0.712      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.363    0.832      7.14  pass
10   core_clk           I/O cells          static      8     0    5.421    2.601      none  pass
11   core_clk           sram_clk           path       12     0    1.612    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.527    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.519    0.851     10.00  pass
14   core_clk           sram_clk           path        8     0    1.287    0.850      7.50  pass
15   core_clk           sram_clk           path        3     0    1.482    0.860      7.50  pass
15   sram_clk           core_clk           path        3     0    1.293    0.848     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.629    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.251    0.845     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.989    0.864      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.551    0.857     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.758    0.713     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.780    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.380    1.459      7.14  pass
21   Credit pad         tx_sclk            path        4     0    5.576    2.056      7.14  pass
22   Host pads          core_clk           path        3     0    2.728    2.013     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.838    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.134    0.792      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 7319 of 101945 endpoints fail, worst slack -6.801 ns
 count worst ns levels  start module -> end module
   186   -6.801      9  u_core.u_downlink.g_port[1] -> u_core.u_qm.u_engine
    72   -6.452     11  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[3].u_unpack
    90   -5.819      3  u_core.u_lookup.g_access.u_v6_mid.g_early -> u_core.u_lookup.g_access.u_v6_mid.u_ram
    28   -5.717      8  u_core.u_downlink.g_port[0] -> u_core
   148   -5.648     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_packer
   140   -5.642     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram
   463   -5.515     10  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_engine
    37   -5.410     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_tail.u_ram

clock sram_clk, period 7.500 ns: 3 of 2387 endpoints fail, worst slack -1.040 ns
 count worst ns levels  start module -> end module
     2   -1.040      2  u_core.u_sram.u_sram_core.u_cmd -> u_core.u_sram.u_sram_core.u_cmd
     1   -0.165      1  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.g_lane[1]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.728 ns

clock tx_sclk, period 7.142 ns: 8 of 10134 endpoints fail, worst slack -0.585 ns
 count worst ns levels  start module -> end module
     1   -0.585      0  (top) -> u_core.u_downlink.g_port[1]
     1   -0.585      0  (top) -> u_core.u_downlink.g_port[2]
     2   -0.543      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     2   -0.401      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
     1   -0.322      0  (top) -> u_core.u_downlink.g_port[3]
     1   -0.007      0  u_core.u_downlink.g_port[1] -> u_core.u_downlink.g_port[1].u_meta_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.081 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.963 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.093 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 5 of 2239 endpoints fail, worst slack -0.845 ns
 count worst ns levels  start module -> end module
     4   -0.845      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
     1   -0.289      2  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
```

## Change

The figures below compare this run with 2026-12-25-1952-access-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47106 | 47106 |
| FF | 47788 | 47788 |
| EBR | 190 | 190 |
| COMB | 66448 | 66448 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 121.95 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 98.85 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 56.57 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 125.20 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 165.32 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 161.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 164.99 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 564.33 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 129.42 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 117.10 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.52 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1954-access-s1.png)

<!-- figures {"COMB": 66448, "EBR": 190, "FF": 47788, "LUT4": 47106, "fmax": {"$glbnet$core_clk": 59.520263671875, "$glbnet$sram_clk": 117.09601593017578, "$glbnet$sram_pin_clk": 564.3341064453125, "$glbnet$tx_sclk": 129.41632080078125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 164.98927307128906, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 161.83848571777344, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 165.31658935546875, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 125.20345306396484}, "status": "routed, timing FAILED"} -->
