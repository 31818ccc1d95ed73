# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:43 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/downlink/downlink_tx.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1917 s.

framer and FIFO read-side reset copies, load-only prefetch words with a one-hot byte pick

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 1162 s (input hash 797af4e89787).

| Cell | Count |
|---|---:|
| LUT4 | 40,682 |
| CCU2C | 5,102 |
| TRELLIS_FF | 37,286 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,870 | 83,640 | 66.8 % |
| FF | TRELLIS_FF | 37,070 | 83,640 | 44.3 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.79 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 107.49 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 599.88 | pass |
| `$glbnet$tx_sclk` | 140.02 | 155.71 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 126.36 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 138.60 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 155.30 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 130.29 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74597       1       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.583    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.613    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.424    1.041     10.00  pass
6    rx_sclk[i]         core_clk           path      100     0    2.319    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.076    0.846     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.375    0.862      7.14  pass
8    rx_sclk[i]         core_clk           path      428     0    2.688    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.544    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    5.191    2.428      none  pass
11   core_clk           sram_clk           path       12     0    1.299    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.530    0.845     10.00  pass
13   sram_clk           core_clk           path        8     0    1.288    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.849      7.50  pass
15   core_clk           sram_clk           path        3     0    1.082    0.712      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.850     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.617    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.833    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.361    0.857      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.993    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.532    0.858     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.828    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.167    1.212      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.078    0.968      7.14  pass
22   Host pads          core_clk           path        3     0    2.478    1.743     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.174    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    6.137    2.313      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5179 of 74597 endpoints fail, worst slack -6.184 ns
 count worst ns levels  start module -> end module
     2   -6.184     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[0].u_sched
     2   -6.128     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[1].u_sched
    18   -6.049     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[2].u_sched
     4   -6.047     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_meta_a
     2   -5.894     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[3].u_sched
   222   -5.397     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine
    11   -5.325     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
    14   -5.318     11  u_core.u_qm.u_engine -> u_core

clock sram_clk, period 7.500 ns: 16 of 2416 endpoints fail, worst slack -1.803 ns
 count worst ns levels  start module -> end module
     1   -1.803      6  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     4   -0.502      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     3   -0.364      2  (top) -> u_core.u_sram.u_sram_core.u_read_data
     6   -0.235      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.160      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.112      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.833 ns

clock tx_sclk, period 7.142 ns: 0 of 10026 endpoints fail, worst slack 0.720 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 62 of 3015 endpoints fail, worst slack -0.772 ns
 count worst ns levels  start module -> end module
    50   -0.772      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx
    12   -0.730      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.073 ns
 count worst ns levels  start module -> end module
     1   -0.073      3  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.703 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 2 of 3015 endpoints fail, worst slack -0.533 ns
 count worst ns levels  start module -> end module
     2   -0.533      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0026-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40682 |
| FF | 37115 | 37286 |
| EBR | 151 | 151 |
| COMB | 55815 | 55870 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 146.31 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 110.13 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.08 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 130.29 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 155.30 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 138.60 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 126.36 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 599.88 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 155.71 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 107.49 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.79 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0443-transit-s1.png)

<!-- figures {"COMB": 55870, "EBR": 151, "FF": 37286, "LUT4": 40682, "fmax": {"$glbnet$core_clk": 61.78942108154297, "$glbnet$sram_clk": 107.49220275878906, "$glbnet$sram_pin_clk": 599.8800048828125, "$glbnet$tx_sclk": 155.71473693847656, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 126.35835266113281, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 138.60012817382812, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 155.30361938476562, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 130.29315185546875}, "status": "routed, timing FAILED"} -->
