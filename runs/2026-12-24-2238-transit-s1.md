# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 22:38 UTC from commit 8703d5b31165, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1920 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 518 s (input hash 64d6c5b413fb).

| Cell | Count |
|---|---:|
| LUT4 | 40,660 |
| CCU2C | 5,079 |
| TRELLIS_FF | 36,709 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,638 | 83,640 | 66.5 % |
| FF | TRELLIS_FF | 36,493 | 83,640 | 43.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 54.33 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 123.17 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 859.11 | pass |
| `$glbnet$tx_sclk` | 140.02 | 149.14 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 155.23 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 137.08 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 123.11 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 133.62 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74494       2       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.511    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.921    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.355    0.889     10.00  pass
6    rx_sclk[i]         core_clk           path       52     0    2.579    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.288    0.889     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.571    0.850      7.14  pass
8    rx_sclk[i]         core_clk           path      476     0    2.730    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.658    0.981      7.14  pass
10   core_clk           I/O cells          static      8     0    5.707    1.833      none  pass
11   core_clk           sram_clk           path       12     0    1.314    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.584    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.529    0.870     10.00  pass
14   core_clk           sram_clk           path        8     0    1.314    0.870      7.50  pass
15   core_clk           sram_clk           path        3     0    1.997    0.870      7.50  pass
15   sram_clk           core_clk           path        3     0    1.359    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.794    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.771    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.340    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.363    0.860     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.193    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.779    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.312    1.497      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.870    0.565      7.14  pass
22   Host pads          core_clk           path        3     0    2.650    1.874     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.110    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.258    2.584      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6341 of 74494 endpoints fail, worst slack -8.406 ns
 count worst ns levels  start module -> end module
   329   -8.406      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   234   -7.932      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[1].u_unpack
   276   -6.705      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
   218   -6.551     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine
    18   -6.338     10  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_head
   186   -5.920      8  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
    94   -5.731      8  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_head.u_ram
  1094   -5.570     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine

clock sram_clk, period 7.500 ns: 17 of 2222 endpoints fail, worst slack -0.619 ns
 count worst ns levels  start module -> end module
     2   -0.619      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
    15   -0.354      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.336 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.437 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.700 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3002 endpoints fail, worst slack -0.153 ns
 count worst ns levels  start module -> end module
     1   -0.153      4  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 82 of 3002 endpoints fail, worst slack -0.981 ns
 count worst ns levels  start module -> end module
    39   -0.981      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane
    28   -0.928      3  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     5   -0.616      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane
     2   -0.512      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> (top)
     3   -0.390      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     2   -0.201      3  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     3   -0.095      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 5 of 3002 endpoints fail, worst slack -0.342 ns
 count worst ns levels  start module -> end module
     5   -0.342      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-2237-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40660 | 40660 |
| FF | 36709 | 36709 |
| EBR | 151 | 151 |
| COMB | 55638 | 55638 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 121.14 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 109.63 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 59.97 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 133.62 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 123.11 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 137.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 155.23 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 859.11 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 149.14 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 123.17 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 54.33 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2238-transit-s1.png)

<!-- figures {"COMB": 55638, "EBR": 151, "FF": 36709, "LUT4": 40660, "fmax": {"$glbnet$core_clk": 54.330108642578125, "$glbnet$sram_clk": 123.1678695678711, "$glbnet$sram_pin_clk": 859.1065063476562, "$glbnet$tx_sclk": 149.14242553710938, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 155.23129272460938, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 137.08018493652344, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 123.10722351074219, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 133.61837768554688}, "status": "routed, timing FAILED"} -->
