# Place and Route, Access Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 06:55 UTC from commit 19451990988d, work tree clean.
Command: `make pnr VARIANT=access SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2170 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 621 s (input hash 8a01eae4a450).

| Cell | Count |
|---|---:|
| LUT4 | 47,476 |
| CCU2C | 6,287 |
| TRELLIS_FF | 48,217 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,928 | 83,640 | 80.0 % |
| FF | TRELLIS_FF | 48,001 | 83,640 | 57.4 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 51.67 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 122.35 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 526.04 | pass |
| `$glbnet$tx_sclk` | 140.02 | 128.68 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 131.58 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 136.69 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 160.64 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 158.65 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101166       2       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0       312       612  pass
tx_sclk                                                10054       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       2       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.513    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.793    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.945    0.977     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.159    0.846     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.360    0.924     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.299    0.717      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.164    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.850    0.850      7.14  pass
10   core_clk           I/O cells          static      8     0    4.104    2.150      none  pass
11   core_clk           sram_clk           path       12     0    1.802    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.527    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    2.773    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.507    0.712      7.50  pass
15   core_clk           sram_clk           path        3     0    1.351    0.860      7.50  pass
15   sram_clk           core_clk           path        3     0    1.083    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.998    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.293    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.858    0.895      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.371    0.851     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.298    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.368    0.717     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.868    1.081      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.637    0.743      7.14  pass
22   Host pads          core_clk           path        3     0    2.843    1.890     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.860    0.641    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.444    2.157      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 7098 of 101166 endpoints fail, worst slack -9.355 ns
 count worst ns levels  start module -> end module
    80   -9.355     10  u_core.u_qm.u_state -> u_core.u_qm.u_packer
    14   -9.200      9  u_core.u_qm.u_state -> u_core
     6   -8.936      9  u_core.u_qm.u_state -> u_core.u_qm.u_head.u_ram
    31   -8.920      9  u_core.u_qm.u_state -> u_core.u_qm.u_tail.u_ram
   121   -8.488     10  u_core.u_qm.u_state -> u_core.u_sram
    45   -8.143     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    11   -7.537     10  u_core.u_qm.u_state -> u_core.u_qm.u_tail
    14   -7.511     11  u_core.u_qm.u_engine -> u_core

clock sram_clk, period 7.500 ns: 15 of 2344 endpoints fail, worst slack -0.673 ns
 count worst ns levels  start module -> end module
    15   -0.673      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.599 ns

clock tx_sclk, period 7.142 ns: 6 of 10054 endpoints fail, worst slack -0.629 ns
 count worst ns levels  start module -> end module
     6   -0.629      0  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 31 of 3015 endpoints fail, worst slack -0.458 ns
 count worst ns levels  start module -> end module
    31   -0.458      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.174 ns
 count worst ns levels  start module -> end module
     1   -0.174      4  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.917 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.839 ns
```

## Change

The figures below compare this run with 2026-12-25-0523-access-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47888 | 47476 |
| FF | 47960 | 48217 |
| EBR | 190 | 190 |
| COMB | 67570 | 66928 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 124.35 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.36 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 48.08 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 158.65 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 160.64 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 136.69 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 131.58 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 526.04 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 128.68 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 122.35 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 51.67 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0655-access-s4.png)

<!-- figures {"COMB": 66928, "EBR": 190, "FF": 48217, "LUT4": 47476, "fmax": {"$glbnet$core_clk": 51.666236877441406, "$glbnet$sram_clk": 122.35408782958984, "$glbnet$sram_pin_clk": 526.0389404296875, "$glbnet$tx_sclk": 128.68356323242188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 131.57894897460938, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 136.6867218017578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 160.642578125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 158.65460205078125}, "status": "routed, timing FAILED"} -->
