# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 04:44 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/qm/qm_packer.sv, rtl/qm/qm_unpack.sv.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 3058 s.

Trial: unpack take flags, packer byte placement and downlink read selects on aea5efd, uncommitted.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 1072 s (input hash aa5c5e4d47db).

| Cell | Count |
|---|---:|
| LUT4 | 41,233 |
| CCU2C | 4,993 |
| TRELLIS_FF | 37,212 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,157 | 83,640 | 67.1 % |
| FF | TRELLIS_FF | 36,996 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.71 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 108.87 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 477.33 | pass |
| `$glbnet$tx_sclk` | 140.02 | 138.45 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 148.77 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 158.58 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 119.20 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 144.61 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74633       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       284       584  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.296    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.489    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.677    1.158     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.404    0.844     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.290    0.712     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.292    0.850      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.637    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.717    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    5.980    2.115      none  pass
11   core_clk           sram_clk           path       12     0    2.476    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.271    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.290    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.310    0.849      7.50  pass
15   core_clk           sram_clk           path        3     0    1.538    0.926      7.50  pass
15   sram_clk           core_clk           path        3     0    1.070    0.851     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.592    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.823    0.717     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.661    0.848      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.298    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.683    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.394    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.653    1.257      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.268    0.964      7.14  pass
22   Host pads          core_clk           path        3     0    3.463    2.777     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.075    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.001    1.727      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5014 of 74633 endpoints fail, worst slack -6.206 ns
 count worst ns levels  start module -> end module
   479   -6.206      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
     6   -5.697     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[0].u_sched
   155   -5.370      8  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[2].u_unpack
   427   -5.319     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     6   -5.307     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[1].u_sched
     2   -5.265     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[3].u_sched
     6   -5.252     11  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[2].u_sched
   137   -4.758     12  u_core.u_qm.u_engine -> u_core.u_qm

clock sram_clk, period 7.500 ns: 9 of 2416 endpoints fail, worst slack -1.685 ns
 count worst ns levels  start module -> end module
     2   -1.685      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     4   -0.661      2  (top) -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.243      7  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd
     2   -0.104      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.405 ns

clock tx_sclk, period 7.142 ns: 5 of 9850 endpoints fail, worst slack -0.081 ns
 count worst ns levels  start module -> end module
     3   -0.081      1  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_data_fifo
     1   -0.081      1  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
     1   -0.080      1  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_meta_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.420 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.836 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 168 of 3015 endpoints fail, worst slack -1.247 ns
 count worst ns levels  start module -> end module
   162   -1.247      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
     2   -0.081      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port
     3   -0.069      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.045      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.227 ns
```

## Change

The figures below compare this run with 2026-12-25-0444-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41233 | 41233 |
| FF | 37212 | 37212 |
| EBR | 151 | 151 |
| COMB | 56157 | 56157 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 110.53 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.93 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.96 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 144.61 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 119.20 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 158.58 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 148.77 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 477.33 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 138.45 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 108.87 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.71 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0444-transit-s2.png)

<!-- figures {"COMB": 56157, "EBR": 151, "FF": 37212, "LUT4": 41233, "fmax": {"$glbnet$core_clk": 61.705543518066406, "$glbnet$sram_clk": 108.87316131591797, "$glbnet$sram_pin_clk": 477.32696533203125, "$glbnet$tx_sclk": 138.44662475585938, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 148.76524353027344, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 158.57913208007812, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 119.20372009277344, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 144.6131591796875}, "status": "routed, timing FAILED"} -->
