# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 21:44 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1601 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 471 s (input hash f3da29d45798).

| Cell | Count |
|---|---:|
| LUT4 | 39,890 |
| CCU2C | 4,909 |
| TRELLIS_FF | 37,000 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,636 | 83,640 | 65.3 % |
| FF | TRELLIS_FF | 36,784 | 83,640 | 44.0 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 65.73 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 131.06 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 708.22 | pass |
| `$glbnet$tx_sclk` | 140.02 | 154.20 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 168.92 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 168.01 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 171.61 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 179.73 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       2       -72       228  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.375    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.839    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.664    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.874    0.855     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.151    0.852     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.854    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    3.013    0.819      7.14  pass
10   core_clk           I/O cells          static      8     0    4.200    2.583      none  pass
11   core_clk           sram_clk           path       12     0    1.303    0.712      7.50  pass
12   sram_clk           core_clk           path       12     0    1.323    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.857    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.265    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.299    0.845      7.50  pass
15   sram_clk           core_clk           path        3     0    1.076    0.851     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.824    0.848      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.689    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.608    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.299    0.712     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.216    0.874     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.576    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.719    1.104      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.322    1.198      7.14  pass
22   Host pads          core_clk           path        3     0    3.005    2.315     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.978    0.796    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.193    0.792      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 4882 of 75992 endpoints fail, worst slack -5.214 ns
 count worst ns levels  start module -> end module
    37   -5.214     11  u_core.u_qm.u_tail -> u_core.u_qm.u_state.u_ram
     5   -5.115      9  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[2].u_sched
   118   -5.004     10  u_core.u_qm.u_engine.u_cmd -> u_core.u_qm.u_engine
    74   -4.969     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine
    33   -4.957      9  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine.u_cmd
    11   -4.814      9  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core
     1   -4.814      9  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core.u_cmd
     7   -4.719      9  u_core.u_qm.u_engine.u_cmd -> u_core.u_qm.u_head

clock sram_clk, period 7.500 ns: 1 of 2423 endpoints fail, worst slack -0.130 ns
 count worst ns levels  start module -> end module
     1   -0.130      0  u_core.u_sram.u_slice_a_left.g_stage[2].g_control.u_addr -> (top)

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.088 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 0.657 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.222 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.190 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.315 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.578 ns
```

## Change

The figures below compare this run with 2026-12-25-2144-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39890 | 39890 |
| FF | 37000 | 37000 |
| EBR | 151 | 151 |
| COMB | 54636 | 54636 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 138.77 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 88.64 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 59.22 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 179.73 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 171.61 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 168.01 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 168.92 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 708.22 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 154.20 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 131.06 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 65.73 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2144-transit-s2.png)

<!-- figures {"COMB": 54636, "EBR": 151, "FF": 37000, "LUT4": 39890, "fmax": {"$glbnet$core_clk": 65.72893524169922, "$glbnet$sram_clk": 131.0615997314453, "$glbnet$sram_pin_clk": 708.21533203125, "$glbnet$tx_sclk": 154.20199584960938, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 168.91891479492188, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 168.0107421875, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 171.61489868164062, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 179.726806640625}, "status": "routed, timing FAILED"} -->
