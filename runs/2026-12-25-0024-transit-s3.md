# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 00:24 UTC from commit d572dcf4bdb9, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1454 s.

This was a trial run. These files replaced the design files of the same name: `rtl/sram/sram_core.sv` as at 8703d5b, which `trials/2026-12-25-sram-core-fifo-options.patch` gives when applied at d572dcf.

Trial: rtl/sram/sram_core.sv of 8703d5b in place of the tree's, to separate the sram_clk loss of 4933aa2 from placement.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 549 s (input hash 9038bd9d9c0b).

| Cell | Count |
|---|---:|
| LUT4 | 40,683 |
| CCU2C | 5,077 |
| TRELLIS_FF | 37,115 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,815 | 83,640 | 66.7 % |
| FF | TRELLIS_FF | 36,899 | 83,640 | 44.1 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 58.94 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 126.97 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 530.50 | pass |
| `$glbnet$tx_sclk` | 140.02 | 149.68 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 150.94 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 172.65 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 124.94 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 114.98 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74595       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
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
1    rx_sclk[i]         core_clk           path       40     0    1.521    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.522    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.892    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.613    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.271    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.531    0.955      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.044    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.899    0.666      7.14  pass
10   core_clk           I/O cells          static      8     0    5.473    2.078      none  pass
11   core_clk           sram_clk           path       12     0    1.319    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.302    0.717     10.00  pass
13   sram_clk           core_clk           path        8     0    1.546    0.850     10.00  pass
14   core_clk           sram_clk           path        8     0    1.316    0.870      7.50  pass
15   core_clk           sram_clk           path        3     0    1.290    0.852      7.50  pass
15   sram_clk           core_clk           path        3     0    1.871    0.853     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.621    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.765    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.558    0.856      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.397    0.856     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.387    0.856     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.784    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.661    1.093      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.932    0.551      7.14  pass
22   Host pads          core_clk           path        3     0    3.574    2.225     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.829    0.810    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.633    1.691      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5217 of 74595 endpoints fail, worst slack -6.967 ns
 count worst ns levels  start module -> end module
    72   -6.967     11  u_core.u_qm.u_decision -> u_core.u_qm.u_packer
   773   -6.540     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   188   -6.326      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
   131   -6.201     11  u_core.u_qm.u_decision -> u_core.u_qm.u_decision
   302   -5.940      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack
    15   -5.374     11  u_core.u_qm.u_engine -> u_core.u_qm.u_link.u_ram
    48   -5.358     10  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
     4   -5.300      8  u_core.u_qm.u_engine -> u_core.u_qm.u_link

clock sram_clk, period 7.500 ns: 7 of 2222 endpoints fail, worst slack -0.376 ns
 count worst ns levels  start module -> end module
     7   -0.376      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.615 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.461 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.517 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.350 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 73 of 3015 endpoints fail, worst slack -0.862 ns
 count worst ns levels  start module -> end module
    48   -0.862      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
    25   -0.221      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 161 of 3015 endpoints fail, worst slack -1.555 ns
 count worst ns levels  start module -> end module
   126   -1.555      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
    35   -0.583      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 136.18 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 107.91 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 62.92 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 114.98 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 124.94 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 172.65 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 150.94 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 530.50 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 149.68 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 126.97 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.94 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0024-transit-s3.png)

<!-- figures {"COMB": 55815, "EBR": 151, "FF": 37115, "LUT4": 40683, "fmax": {"$glbnet$core_clk": 58.93794250488281, "$glbnet$sram_clk": 126.96800231933594, "$glbnet$sram_pin_clk": 530.5039672851562, "$glbnet$tx_sclk": 149.67819213867188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 150.94338989257812, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 172.6519317626953, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 124.93753814697266, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 114.98218536376953}, "status": "routed, timing FAILED"} -->
