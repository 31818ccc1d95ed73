# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 05:23 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1286 s.

This was a trial run. These files replaced the design files of the same name: `build/b-src/sram_core.sv`.

Trial: sram_core.sv without WRITE_STAGE on the read-data FIFO, with its far-side test and write-side reset through registers of their own and the queue room selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 520 s (input hash 33bf50447803).

| Cell | Count |
|---|---:|
| LUT4 | 40,831 |
| CCU2C | 5,074 |
| TRELLIS_FF | 37,161 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,959 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,945 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 60.14 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 144.11 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 686.34 | pass |
| `$glbnet$tx_sclk` | 140.02 | 132.15 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 126.95 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 102.35 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 154.13 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 137.55 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74587       1       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.526    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.862    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.110    1.124     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    2.583    0.849     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.110    0.851     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.781    0.877      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.446    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.376    0.641      7.14  pass
10   core_clk           I/O cells          static      8     0    3.783    2.000      none  pass
11   core_clk           sram_clk           path       12     0    1.332    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.293    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.319    0.717     10.00  pass
14   core_clk           sram_clk           path        8     0    1.102    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.110    0.857      7.50  pass
15   sram_clk           core_clk           path        3     0    1.539    1.041     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.374    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.584    0.845     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.754    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.643    0.853     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.380    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.645    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.777    0.849      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.257    1.011      7.14  pass
22   Host pads          core_clk           path        3     0    2.650    1.839     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.845    0.620    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.466    1.971      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 4935 of 74587 endpoints fail, worst slack -6.629 ns
 count worst ns levels  start module -> end module
   534   -6.629      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
    14   -6.612     10  u_core.u_qm.u_engine -> u_core
   169   -6.235      8  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[1].u_unpack
     2   -5.934     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
    42   -5.876     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    12   -5.846     10  u_core.u_qm.u_engine -> u_core.u_qm.u_meta_a
   555   -5.734     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    11   -5.683     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core

clock sram_clk, period 7.500 ns: 0 of 2344 endpoints fail, worst slack 0.561 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.043 ns

clock tx_sclk, period 7.142 ns: 5 of 9850 endpoints fail, worst slack -0.425 ns
 count worst ns levels  start module -> end module
     5   -0.425      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 15 of 3015 endpoints fail, worst slack -0.735 ns
 count worst ns levels  start module -> end module
     9   -0.735      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx
     5   -0.519      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx
     1   -0.102      6  (top) -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 241 of 3015 endpoints fail, worst slack -2.628 ns
 count worst ns levels  start module -> end module
   132   -2.628      4  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx
   109   -1.418      0  u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.654 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 2 of 3015 endpoints fail, worst slack -0.128 ns
 count worst ns levels  start module -> end module
     2   -0.128      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0513-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40831 | 40831 |
| FF | 37161 | 37161 |
| EBR | 151 | 151 |
| COMB | 55959 | 55959 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 126.58 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 100.26 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 61.32 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 137.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 154.13 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 102.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 126.95 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 686.34 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 132.15 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 144.11 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 60.14 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0523-transit-s4.png)

<!-- figures {"COMB": 55959, "EBR": 151, "FF": 37161, "LUT4": 40831, "fmax": {"$glbnet$core_clk": 60.13591003417969, "$glbnet$sram_clk": 144.11297607421875, "$glbnet$sram_pin_clk": 686.341796875, "$glbnet$tx_sclk": 132.15277099609375, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 126.95188903808594, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 102.35414123535156, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 154.13070678710938, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 137.55157470703125}, "status": "routed, timing FAILED"} -->
