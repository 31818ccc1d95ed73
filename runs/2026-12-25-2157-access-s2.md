# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 21:57 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2334 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 683 s (input hash 8b73aec7a440).

| Cell | Count |
|---|---:|
| LUT4 | 47,203 |
| CCU2C | 6,221 |
| TRELLIS_FF | 47,800 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,513 | 83,640 | 79.5 % |
| FF | TRELLIS_FF | 47,584 | 83,640 | 56.9 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 63.31 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 134.03 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 618.43 | pass |
| `$glbnet$tx_sclk` | 140.02 | 144.59 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 156.54 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 158.13 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 170.91 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 137.08 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       2       -72       228  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.332    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.582    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.239    0.873     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.852    0.884     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.706     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    2.032    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    1.975    0.846      7.14  pass
10   core_clk           I/O cells          static      8     0    6.343    2.486      none  pass
11   core_clk           sram_clk           path       12     0    1.793    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.087    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.503    0.851     10.00  pass
14   core_clk           sram_clk           path        8     0    1.295    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    2.408    0.879      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.848     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.051    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.256    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.280    0.877      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.716    1.032     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.426    0.874     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.674    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.451    0.941      7.14  pass
21   Credit pad         tx_sclk            path        4     0    5.318    2.327      7.14  pass
22   Host pads          core_clk           path        3     0    3.936    2.686     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.397    0.808    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.895    1.089      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6877 of 101945 endpoints fail, worst slack -5.796 ns
 count worst ns levels  start module -> end module
    72   -5.796      8  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[1].u_unpack
   559   -5.231     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     5   -4.933      9  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_sched
     5   -4.843      9  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[3].u_sched
   276   -4.572     10  u_core.u_sram -> u_core.u_qm.u_packer
   112   -4.499      8  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
    72   -4.439      4  u_core.u_qm.u_tags -> u_core.u_qm.u_engine.g_port[0].u_unpack
    72   -4.416      8  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[3].u_unpack

clock sram_clk, period 7.500 ns: 0 of 2423 endpoints fail, worst slack 0.039 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.883 ns

clock tx_sclk, period 7.142 ns: 0 of 10134 endpoints fail, worst slack 0.226 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.754 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.818 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.291 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 5 of 2239 endpoints fail, worst slack -0.153 ns
 count worst ns levels  start module -> end module
     3   -0.153      4  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
     2   -0.087      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
```

## Change

The figures below compare this run with 2026-12-25-2156-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47203 | 47203 |
| FF | 47800 | 47800 |
| EBR | 190 | 190 |
| COMB | 66513 | 66513 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 128.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.65 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 54.41 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 137.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 170.91 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 158.13 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 156.54 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 618.43 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 144.59 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 134.03 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 63.31 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2157-access-s2.png)

<!-- figures {"COMB": 66513, "EBR": 190, "FF": 47800, "LUT4": 47203, "fmax": {"$glbnet$core_clk": 63.307167053222656, "$glbnet$sram_clk": 134.03028869628906, "$glbnet$sram_pin_clk": 618.42919921875, "$glbnet$tx_sclk": 144.59225463867188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 156.54351806640625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 158.12777709960938, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 170.9109649658203, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 137.08018493652344}, "status": "routed, timing FAILED"} -->
