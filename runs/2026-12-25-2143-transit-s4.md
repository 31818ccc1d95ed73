# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 21:43 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1518 s.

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
| `$glbnet$core_clk` | 100.00 | 62.87 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 138.29 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 639.80 | pass |
| `$glbnet$tx_sclk` | 140.02 | 167.20 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 150.26 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 158.35 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 159.24 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 174.83 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       1       -72       228  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.299    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.836    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.741    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.943    0.852     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.092    0.858     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.790    0.712      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.410    0.843      7.14  pass
10   core_clk           I/O cells          static      8     0    4.545    2.455      none  pass
11   core_clk           sram_clk           path       12     0    1.795    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.832    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.536    0.851     10.00  pass
14   core_clk           sram_clk           path        8     0    1.450    0.882      7.50  pass
15   core_clk           sram_clk           path        3     0    1.762    0.864      7.50  pass
15   sram_clk           core_clk           path        3     0    1.294    0.926     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.798    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.590    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.780    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.623    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.970    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.547    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.156    1.294      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.906    1.070      7.14  pass
22   Host pads          core_clk           path        3     0    3.782    2.532     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.445    0.834    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.936    0.850      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5940 of 75992 endpoints fail, worst slack -5.906 ns
 count worst ns levels  start module -> end module
    33   -5.906     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine.u_cmd
   149   -5.880     11  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
     5   -5.837     10  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[0].u_sched
    38   -5.777      0  u_core.g_bus[1].u_unit_stage -> u_core.u_uplink.g_port[2].u_port
    72   -5.762     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[1].u_unpack
    44   -5.740      0  u_core.g_bus[1].u_unit_stage -> u_core.u_uplink.g_port[3].u_port
   608   -5.686     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     5   -5.578     10  u_core.u_qm.u_engine.u_cmd -> u_core.u_downlink.g_port[2].u_sched

clock sram_clk, period 7.500 ns: 0 of 2423 endpoints fail, worst slack 0.269 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.937 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 1.161 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.487 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.827 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.862 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.422 ns
```

## Change

The figures below compare this run with 2026-12-25-1939-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39927 | 39890 |
| FF | 36988 | 37000 |
| EBR | 151 | 151 |
| COMB | 54683 | 54636 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 140.15 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 95.24 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.89 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 174.83 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 159.24 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 158.35 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 150.26 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 639.80 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 167.20 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 138.29 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 62.87 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2143-transit-s4.png)

<!-- figures {"COMB": 54636, "EBR": 151, "FF": 37000, "LUT4": 39890, "fmax": {"$glbnet$core_clk": 62.86935806274414, "$glbnet$sram_clk": 138.29345703125, "$glbnet$sram_pin_clk": 639.7952880859375, "$glbnet$tx_sclk": 167.1961212158203, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 150.26295471191406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 158.35311889648438, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 159.23565673828125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 174.82518005371094}, "status": "routed, timing FAILED"} -->
