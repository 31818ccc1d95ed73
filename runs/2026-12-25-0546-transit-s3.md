# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 05:46 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1458 s.

uplink buffers held at their pins (constraints/ebr_transit.txt); placement dump script read-only

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 456 s (input hash 083615107a00).

| Cell | Count |
|---|---:|
| LUT4 | 40,900 |
| CCU2C | 5,082 |
| TRELLIS_FF | 37,195 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,046 | 83,640 | 67.0 % |
| FF | TRELLIS_FF | 36,979 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 63.01 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 97.95 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 546.75 | pass |
| `$glbnet$tx_sclk` | 140.02 | 134.61 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 148.79 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 150.51 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 159.67 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 167.56 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       1       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       502       802  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.512    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.636    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.593    0.895     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.688    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.083    0.858     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.604    0.852      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.365    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.925    0.828      7.14  pass
10   core_clk           I/O cells          static      8     0    4.405    2.637      none  pass
11   core_clk           sram_clk           path       12     0    1.532    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.292    0.850     10.00  pass
13   sram_clk           core_clk           path        8     0    1.092    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    2.060    0.717      7.50  pass
15   sram_clk           core_clk           path        3     0    1.332    0.884     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.551    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.979    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.371    0.905      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.519    0.858     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.521    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.338    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.629    1.088      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.078    0.997      7.14  pass
22   Host pads          core_clk           path        3     0    4.075    2.720     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.761    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    2.758    1.905      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5049 of 74591 endpoints fail, worst slack -5.871 ns
 count worst ns levels  start module -> end module
    14   -5.871      8  u_core.u_qm.u_engine -> u_core
    61   -5.578      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
   663   -5.383     10  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine
   153   -5.056      9  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine.g_port[0].u_unpack
   620   -5.027     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    63   -4.959     11  u_core.u_qm.u_tail.u_ram -> u_core.u_qm.u_packer
    11   -4.869      8  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
     2   -4.784      7  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched

clock sram_clk, period 7.500 ns: 5 of 2416 endpoints fail, worst slack -2.709 ns
 count worst ns levels  start module -> end module
     2   -2.709      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.522      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.177      2  (top) -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.089      2  (top) -> u_core.u_sram.u_sram_core

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.671 ns

clock tx_sclk, period 7.142 ns: 2 of 9850 endpoints fail, worst slack -0.287 ns
 count worst ns levels  start module -> end module
     2   -0.287      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.421 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.498 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.879 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.174 ns
```

## Change

The figures below compare this run with 2026-12-25-0428-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40900 | 40900 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 56046 | 56046 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 146.18 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 94.22 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 56.13 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 167.56 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 159.67 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 150.51 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 148.79 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 546.75 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 134.61 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 97.95 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 63.01 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0546-transit-s3.png)

<!-- figures {"COMB": 56046, "EBR": 151, "FF": 37195, "LUT4": 40900, "fmax": {"$glbnet$core_clk": 63.007999420166016, "$glbnet$sram_clk": 97.95278930664062, "$glbnet$sram_pin_clk": 546.7468872070312, "$glbnet$tx_sclk": 134.6076202392578, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 148.78738403320312, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 150.51173400878906, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 159.6678924560547, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 167.56031799316406}, "status": "routed, timing FAILED"} -->
