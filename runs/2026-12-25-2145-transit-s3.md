# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 21:45 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1623 s.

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
| `$glbnet$core_clk` | 100.00 | 58.33 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 143.23 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 535.62 | pass |
| `$glbnet$tx_sclk` | 140.02 | 161.79 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 152.49 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 178.60 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 161.97 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 173.43 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       4        -5       295  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.595    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.648    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.660    1.070     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.845    0.856     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.858     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.343    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.268    0.662      7.14  pass
10   core_clk           I/O cells          static      8     0    3.977    2.589      none  pass
11   core_clk           sram_clk           path       12     0    1.538    0.851      7.50  pass
12   sram_clk           core_clk           path       12     0    1.302    0.777     10.00  pass
13   sram_clk           core_clk           path        8     0    1.498    0.850     10.00  pass
14   core_clk           sram_clk           path        8     0    1.343    0.871      7.50  pass
15   core_clk           sram_clk           path        3     0    1.351    0.851      7.50  pass
15   sram_clk           core_clk           path        3     0    1.294    0.713     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.556    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.038    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.752    0.712      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.751    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.978    0.717     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.597    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.874    1.262      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.164    1.180      7.14  pass
22   Host pads          core_clk           path        3     0    2.688    2.125     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.854    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.862    1.164      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5510 of 75992 endpoints fail, worst slack -7.144 ns
 count worst ns levels  start module -> end module
     5   -7.144     10  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[2].u_sched
     5   -6.470     10  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[1].u_sched
   171   -6.432     10  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_engine
     5   -5.899     10  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_sched
    14   -5.635     10  u_core.u_downlink.g_port[0].u_sched -> u_core
    33   -5.525     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine.u_cmd
    11   -5.418     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram.u_sram_core
    17   -5.330     10  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_head

clock sram_clk, period 7.500 ns: 0 of 2423 endpoints fail, worst slack 0.518 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.633 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 0.961 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.584 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.543 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.968 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.376 ns
```

## Change

The figures below compare this run with 2026-12-25-2144-transit-s2.md.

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
Info: Max frequency for clock                                 '$glbnet$sram_clk': 94.22 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.93 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 173.43 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 161.97 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 178.60 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 152.49 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 535.62 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 161.79 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 143.23 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.33 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2145-transit-s3.png)

<!-- figures {"COMB": 54636, "EBR": 151, "FF": 37000, "LUT4": 39890, "fmax": {"$glbnet$core_clk": 58.32944869995117, "$glbnet$sram_clk": 143.22543334960938, "$glbnet$sram_pin_clk": 535.61865234375, "$glbnet$tx_sclk": 161.78611755371094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 152.4855194091797, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 178.6033172607422, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 161.9695587158203, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 173.4304656982422}, "status": "routed, timing FAILED"} -->
