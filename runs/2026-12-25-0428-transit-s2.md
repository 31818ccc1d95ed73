# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 04:28 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1735 s.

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
| `$glbnet$core_clk` | 100.00 | 55.80 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 106.62 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 727.80 | pass |
| `$glbnet$tx_sclk` | 140.02 | 156.72 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 154.85 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 154.92 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 174.64 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 167.56 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.588    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.842    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.574    1.086     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.825    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.110    0.858     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.300    0.852      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.532    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.846    0.813      7.14  pass
10   core_clk           I/O cells          static      8     0    4.089    2.803      none  pass
11   core_clk           sram_clk           path       12     0    1.130    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.359    0.846     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.844     10.00  pass
14   core_clk           sram_clk           path        8     0    1.061    0.845      7.50  pass
15   core_clk           sram_clk           path        3     0    1.498    0.852      7.50  pass
15   sram_clk           core_clk           path        3     0    1.310    0.926     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.518    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.869    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.566    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.760    0.855     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.427    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.841    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.659    0.926      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.652    1.640      7.14  pass
22   Host pads          core_clk           path        3     0    4.818    3.078     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.704    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.941    1.905      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5488 of 74591 endpoints fail, worst slack -7.920 ns
 count worst ns levels  start module -> end module
    77   -7.920     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_packer
    23   -7.333     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_sram.u_sram_core
   554   -7.215      9  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine
   133   -7.089     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_tail.u_ram
    48   -6.835     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_engine.u_cmd
   657   -6.773     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    42   -6.675     10  u_core.u_downlink.g_port[1].u_sched -> u_core
     6   -6.667     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_downlink.g_port[1].u_sched

clock sram_clk, period 7.500 ns: 11 of 2416 endpoints fail, worst slack -1.879 ns
 count worst ns levels  start module -> end module
     3   -1.879      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     4   -0.396      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     4   -0.052      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.126 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.761 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.684 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.687 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.416 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.174 ns
```

## Change

The figures below compare this run with 2026-12-25-0352-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40900 | 40900 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 56046 | 56046 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 149.28 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 91.77 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 47.60 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 167.56 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 174.64 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 154.92 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 154.85 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 727.80 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 156.72 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 106.62 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.80 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0428-transit-s2.png)

<!-- figures {"COMB": 56046, "EBR": 151, "FF": 37195, "LUT4": 40900, "fmax": {"$glbnet$core_clk": 55.80356979370117, "$glbnet$sram_clk": 106.62117767333984, "$glbnet$sram_pin_clk": 727.8020629882812, "$glbnet$tx_sclk": 156.71524047851562, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 154.84669494628906, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 154.91867065429688, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 174.64198303222656, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 167.56031799316406}, "status": "routed, timing FAILED"} -->
