# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-24 20:52 UTC from commit b8298f864d79, work tree clean. The netlist was synthesized at c2a8666 before b8298f8 was committed, and the record takes the commit when it is written, so this line was corrected by hand: the run is of c2a8666.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1765 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 486 s (input hash 0e955750d8b3).

| Cell | Count |
|---|---:|
| LUT4 | 40,937 |
| CCU2C | 4,791 |
| TRELLIS_FF | 36,806 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,995 | 83,640 | 68.1 % |
| FF | TRELLIS_FF | 36,590 | 83,640 | 43.7 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 56.22 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 114.64 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 572.41 | pass |
| `$glbnet$tx_sclk` | 140.02 | 140.17 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 141.24 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 166.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 129.10 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 128.80 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74692       1       -72       228  FAIL
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       371       671  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.543    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.534    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.304    0.715     10.00  pass
6    rx_sclk[i]         core_clk           path       75     0    1.844    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.083    0.706     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.289    0.862      7.14  pass
8    rx_sclk[i]         core_clk           path      453     0    2.139    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.711    0.803      7.14  pass
10   core_clk           I/O cells          static      8     0    5.520    1.348      none  pass
11   core_clk           sram_clk           path       12     0    1.288    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.371    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.498    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.517    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.295    0.877      7.50  pass
15   sram_clk           core_clk           path        3     0    1.128    0.856     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.763    0.717      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.984    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.430    0.870      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.552    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.419    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.661    0.712     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.015    1.325      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.758    0.567      7.14  pass
22   Host pads          core_clk           path        3     0    2.952    1.835     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.444    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.954    2.420      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5518 of 74692 endpoints fail, worst slack -7.788 ns
 count worst ns levels  start module -> end module
    95   -7.788     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
     3   -7.567     10  u_core.u_qm.u_engine -> u_core.u_qm.u_tail.u_ram
    18   -6.846     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
     6   -6.336     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched
   593   -6.115      9  u_core.u_downlink.g_port[0] -> u_core.u_qm.u_engine
     2   -6.090     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
    14   -5.987     10  u_core.u_qm.u_engine -> u_core
     2   -5.857     10  u_core.u_qm.u_engine -> u_core.u_qm.u_link

clock sram_clk, period 7.500 ns: 29 of 2222 endpoints fail, worst slack -1.223 ns
 count worst ns levels  start module -> end module
     6   -1.223      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.610      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[29]
     1   -0.597      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[28]
     1   -0.384      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[31]
     1   -0.371      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[30]
    15   -0.289      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     1   -0.170      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.158      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[33]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.753 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.008 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.062 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 1.119 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 34 of 3002 endpoints fail, worst slack -0.604 ns
 count worst ns levels  start module -> end module
    34   -0.604      3  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 33 of 3002 endpoints fail, worst slack -0.622 ns
 count worst ns levels  start module -> end module
    30   -0.622      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
     3   -0.404      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 108.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 93.57 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 56.34 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 128.80 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 129.10 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 166.03 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 141.24 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 572.41 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 140.17 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 114.64 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.22 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2052-transit-s2.png)

<!-- figures {"COMB": 56995, "EBR": 151, "FF": 36806, "LUT4": 40937, "fmax": {"$glbnet$core_clk": 56.217674255371094, "$glbnet$sram_clk": 114.63946533203125, "$glbnet$sram_pin_clk": 572.4098510742188, "$glbnet$tx_sclk": 140.17381286621094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 141.24293518066406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 166.0302276611328, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 129.09889221191406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 128.79959106445312}, "status": "routed, timing FAILED"} -->
