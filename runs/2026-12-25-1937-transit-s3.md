# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 19:37 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1699 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 458 s (input hash d3e8c4831f9b).

| Cell | Count |
|---|---:|
| LUT4 | 39,927 |
| CCU2C | 4,913 |
| TRELLIS_FF | 36,988 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,683 | 83,640 | 65.4 % |
| FF | TRELLIS_FF | 36,772 | 83,640 | 44.0 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.28 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 151.93 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 880.28 | pass |
| `$glbnet$tx_sclk` | 140.02 | 157.51 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 167.48 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 128.32 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 133.83 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 165.92 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       0        94       394  pass
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.513    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.561    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.387    1.271     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    2.052    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.338    0.870     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.840    0.713      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.521    0.797      7.14  pass
10   core_clk           I/O cells          static      8     0    4.309    2.252      none  pass
11   core_clk           sram_clk           path       12     0    1.331    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.641    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.299    0.850     10.00  pass
14   core_clk           sram_clk           path        8     0    1.074    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.832    1.070      7.50  pass
15   sram_clk           core_clk           path        3     0    1.294    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.639    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.838    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.795    0.895      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.338    0.851     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.350    0.855     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.905    0.712     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.582    1.106      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.544    0.615      7.14  pass
22   Host pads          core_clk           path        3     0    4.052    2.921     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.326    0.808    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.070    0.845      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5308 of 75992 endpoints fail, worst slack -6.318 ns
 count worst ns levels  start module -> end module
     4   -6.318      9  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[1].u_sched
     5   -6.134      9  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[2].u_sched
   140   -6.097     10  u_core.u_downlink.g_port[3] -> u_core.u_qm.u_engine
    11   -5.551     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_sram.u_sram_core
    32   -5.472     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine.u_cmd
    14   -5.087     10  u_core.u_downlink.g_port[1].u_sched -> u_core
   151   -5.084     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
     5   -4.917      9  u_core.u_downlink.g_port[3] -> u_core.u_downlink.g_port[0].u_sched

clock sram_clk, period 7.500 ns: 0 of 2387 endpoints fail, worst slack 0.918 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.364 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 0.793 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.171 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 9 of 2239 endpoints fail, worst slack -0.651 ns
 count worst ns levels  start module -> end module
     9   -0.651      2  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 3 of 2239 endpoints fail, worst slack -0.330 ns
 count worst ns levels  start module -> end module
     3   -0.330      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.115 ns
```

## Change

The figures below compare this run with 2026-12-25-1936-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39927 | 39927 |
| FF | 36988 | 36988 |
| EBR | 151 | 151 |
| COMB | 54683 | 54683 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 143.00 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 106.32 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 52.00 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 165.92 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 133.83 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 128.32 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 167.48 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 880.28 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 157.51 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 151.93 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.28 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1937-transit-s3.png)

<!-- figures {"COMB": 54683, "EBR": 151, "FF": 36988, "LUT4": 39927, "fmax": {"$glbnet$core_clk": 61.28201675415039, "$glbnet$sram_clk": 151.92950439453125, "$glbnet$sram_pin_clk": 880.2816772460938, "$glbnet$tx_sclk": 157.505126953125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 167.47613525390625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 128.32028198242188, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 133.83297729492188, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 165.92002868652344}, "status": "routed, timing FAILED"} -->
