# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 21:56 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2314 s.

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
| `$glbnet$core_clk` | 100.00 | 59.37 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 117.81 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 653.59 | pass |
| `$glbnet$tx_sclk` | 140.02 | 135.10 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 160.64 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 150.88 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 163.69 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 128.25 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       0        94       394  pass
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.438    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.564    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.853    1.110     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.569    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.290    0.877     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.766    0.713      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.294    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    6.213    2.368      none  pass
11   core_clk           sram_clk           path       12     0    1.554    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.565    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.300    0.846     10.00  pass
14   core_clk           sram_clk           path        8     0    1.534    0.858      7.50  pass
15   core_clk           sram_clk           path        3     0    2.892    1.067      7.50  pass
15   sram_clk           core_clk           path        3     0    1.360    0.857     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.183    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.201    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.770    0.852      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.558    0.863     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.572    0.706     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.850    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.375    1.461      7.14  pass
21   Credit pad         tx_sclk            path        4     0    5.880    2.131      7.14  pass
22   Host pads          core_clk           path        3     0    2.927    2.059     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.988    0.641    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.562    0.804      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6129 of 101945 endpoints fail, worst slack -6.843 ns
 count worst ns levels  start module -> end module
   159   -6.843      7  u_core.u_qm.u_engine.g_port[1].u_unpack -> u_core.u_qm.u_engine
   603   -6.077      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    47   -5.777      9  u_core.u_sram -> u_core.u_qm.u_tail.u_ram
    72   -5.775      9  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[1].u_unpack
    32   -5.761     12  u_core.g_bus[1].u_unit_stage -> u_core.u_uplink
   276   -5.671     10  u_core.u_sram -> u_core.u_qm.u_packer
    72   -5.667      9  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[3].u_unpack
    72   -5.161      9  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[0].u_unpack

clock sram_clk, period 7.500 ns: 31 of 2423 endpoints fail, worst slack -0.988 ns
 count worst ns levels  start module -> end module
    31   -0.988      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.970 ns

clock tx_sclk, period 7.142 ns: 1 of 10134 endpoints fail, worst slack -0.260 ns
 count worst ns levels  start module -> end module
     1   -0.260      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.917 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.514 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.033 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 1 of 2239 endpoints fail, worst slack -0.655 ns
 count worst ns levels  start module -> end module
     1   -0.655      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
```

## Change

The figures below compare this run with 2026-12-25-2154-access-s4.md.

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
Info: Max frequency for clock                                 '$glbnet$core_clk': 54.19 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 128.25 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 163.69 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 150.88 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 160.64 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 653.59 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 135.10 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 117.81 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.37 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2156-access-s1.png)

<!-- figures {"COMB": 66513, "EBR": 190, "FF": 47800, "LUT4": 47203, "fmax": {"$glbnet$core_clk": 59.37184524536133, "$glbnet$sram_clk": 117.81338500976562, "$glbnet$sram_pin_clk": 653.5947875976562, "$glbnet$tx_sclk": 135.09861755371094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 160.642578125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 150.8750762939453, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 163.69290161132812, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 128.25445556640625}, "status": "routed, timing FAILED"} -->
