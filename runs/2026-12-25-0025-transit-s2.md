# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 00:25 UTC from commit d572dcf4bdb9, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1524 s.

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
| `$glbnet$core_clk` | 100.00 | 60.58 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 113.87 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 373.83 | pass |
| `$glbnet$tx_sclk` | 140.02 | 130.48 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 148.54 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 134.12 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 133.82 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 153.85 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74595       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.568    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.780    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.530    1.392     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.480    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.299    0.856     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.166    0.858      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.884    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.911    0.822      7.14  pass
10   core_clk           I/O cells          static      8     0    4.009    2.204      none  pass
11   core_clk           sram_clk           path       12     0    1.306    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.496    0.851     10.00  pass
13   sram_clk           core_clk           path        8     0    1.297    0.852     10.00  pass
14   core_clk           sram_clk           path        8     0    1.496    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.112    0.849      7.50  pass
15   sram_clk           core_clk           path        3     0    1.374    0.926     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.824    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.806    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.511    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.068    0.858     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.793    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.793    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.351    1.301      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.366    0.573      7.14  pass
22   Host pads          core_clk           path        3     0    3.003    1.588     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.944    0.803    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.658    2.827      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5228 of 74595 endpoints fail, worst slack -6.507 ns
 count worst ns levels  start module -> end module
    13   -6.507     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
     1   -6.507     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
    90   -6.196     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    14   -6.081     11  u_core.u_qm.u_engine -> u_core
     2   -5.235     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
     4   -5.213     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
   581   -5.210     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   242   -5.208      8  u_core.u_qm.u_head -> u_core.u_qm.u_engine

clock sram_clk, period 7.500 ns: 23 of 2222 endpoints fail, worst slack -1.282 ns
 count worst ns levels  start module -> end module
    15   -1.282      5  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     8   -0.689      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 4.825 ns

clock tx_sclk, period 7.142 ns: 17 of 9850 endpoints fail, worst slack -0.522 ns
 count worst ns levels  start module -> end module
    12   -0.522      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     5   -0.331      3  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.410 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 9 of 3015 endpoints fail, worst slack -0.314 ns
 count worst ns levels  start module -> end module
     9   -0.314      0  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 19 of 3015 endpoints fail, worst slack -0.331 ns
 count worst ns levels  start module -> end module
    19   -0.331      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.642 ns
```

## Change

The figures below compare this run with 2026-12-25-0024-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40683 |
| FF | 37115 | 37115 |
| EBR | 151 | 151 |
| COMB | 55815 | 55815 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 120.11 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.96 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.53 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 153.85 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 133.82 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 134.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 148.54 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 373.83 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 130.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 113.87 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 60.58 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0025-transit-s2.png)

<!-- figures {"COMB": 55815, "EBR": 151, "FF": 37115, "LUT4": 40683, "fmax": {"$glbnet$core_clk": 60.580360412597656, "$glbnet$sram_clk": 113.8692855834961, "$glbnet$sram_pin_clk": 373.831787109375, "$glbnet$tx_sclk": 130.48016357421875, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 148.5442657470703, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 134.12017822265625, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 133.8150634765625, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 153.84616088867188}, "status": "routed, timing FAILED"} -->
