# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 08:08 UTC from commit d069c2ca5b91, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 875 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 285 s (input hash 8c6058641211).

| Cell | Count |
|---|---:|
| LUT4 | 40,537 |
| CCU2C | 4,686 |
| TRELLIS_FF | 36,632 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 57,461 | 83,640 | 68.7 % |
| FF | TRELLIS_FF | 36,416 | 83,640 | 43.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 55.08 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 119.50 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 719.42 | pass |
| `$glbnet$tx_sclk` | 140.02 | 149.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 126.01 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 115.97 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 136.11 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 112.64 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74313       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.359    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.985    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.158    1.067     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.814    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.299    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.397    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.562    0.715     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.024    0.830      7.14  pass
10   core_clk           I/O cells          static      8     0    4.035    2.065      none  pass
11   core_clk           sram_clk           path       12     0    1.859    0.854      7.50  pass
12   sram_clk           core_clk           path       12     0    1.299    0.848     10.00  pass
13   sram_clk           core_clk           path        8     0    1.524    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.496    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    0.905    0.712      7.50  pass
15   sram_clk           core_clk           path        3     0    1.125    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.773    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.771    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.336    0.873      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.585    0.855     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.494    0.874     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.576    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.676    1.049      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.352    1.041      7.14  pass
22   Host pads          core_clk           path        3     0    2.767    1.992     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.784    0.803    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.257    2.548      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5829 of 74313 endpoints fail, worst slack -8.155 ns
 count worst ns levels  start module -> end module
   682   -8.155     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   403   -7.157     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[0].u_unpack
   417   -6.941     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
   330   -6.830      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
    25   -6.689     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    89   -6.392     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_packer
   161   -6.016      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[2].u_unpack
    94   -6.012      9  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram

clock sram_clk, period 7.500 ns: 24 of 2222 endpoints fail, worst slack -0.868 ns
 count worst ns levels  start module -> end module
     3   -0.868      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     6   -0.564      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
    15   -0.550      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.110 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.432 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 52 of 3002 endpoints fail, worst slack -0.794 ns
 count worst ns levels  start module -> end module
    52   -0.794      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 88 of 3002 endpoints fail, worst slack -1.481 ns
 count worst ns levels  start module -> end module
    88   -1.481      5  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 3 of 3002 endpoints fail, worst slack -0.205 ns
 count worst ns levels  start module -> end module
     3   -0.205      2  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 77 of 3002 endpoints fail, worst slack -1.736 ns
 count worst ns levels  start module -> end module
    69   -1.736      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
     8   -0.087      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-23-0747-transit-s2-hold-spread.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39720 | 40537 |
| FF | 35760 | 36632 |
| EBR | 151 | 151 |
| COMB | 56472 | 57461 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 145.96 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.63 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.67 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 112.64 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 136.11 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 115.97 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 126.01 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 719.42 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 149.03 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 119.50 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.08 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-0808-transit-s1.png)

<!-- figures {"COMB": 57461, "EBR": 151, "FF": 36632, "LUT4": 40537, "fmax": {"$glbnet$core_clk": 55.081241607666016, "$glbnet$sram_clk": 119.50286865234375, "$glbnet$sram_pin_clk": 719.4244384765625, "$glbnet$tx_sclk": 149.0312957763672, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 126.00806427001953, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 115.96891784667969, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 136.10997009277344, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 112.63797760009766}, "status": "routed, timing FAILED"} -->
