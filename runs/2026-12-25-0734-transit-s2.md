# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 07:34 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1404 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 504 s (input hash b408623e5286).

| Cell | Count |
|---|---:|
| LUT4 | 40,440 |
| CCU2C | 4,999 |
| TRELLIS_FF | 37,455 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,376 | 83,640 | 66.2 % |
| FF | TRELLIS_FF | 37,239 | 83,640 | 44.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.73 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 122.44 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 792.39 | pass |
| `$glbnet$tx_sclk` | 140.02 | 154.80 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 141.76 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 139.06 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 156.96 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 156.74 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75259       3       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.368    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.832    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.579    1.086     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.976    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.092    0.715     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.342    0.858      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.256    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.690    0.831      7.14  pass
10   core_clk           I/O cells          static      8     0    3.970    2.626      none  pass
11   core_clk           sram_clk           path       12     0    1.561    0.846      7.50  pass
12   sram_clk           core_clk           path       12     0    1.295    0.845     10.00  pass
13   sram_clk           core_clk           path        8     0    1.536    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.068    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    1.110    0.867      7.50  pass
15   sram_clk           core_clk           path        3     0    1.271    0.717     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.551    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.844    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.795    1.046      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.281    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.713    0.850     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.553    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.900    1.280      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.202    0.772      7.14  pass
22   Host pads          core_clk           path        3     0    3.295    2.565     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.695    0.620    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.846    1.733      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5035 of 75259 endpoints fail, worst slack -6.199 ns
 count worst ns levels  start module -> end module
    18   -6.199     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
   563   -5.707     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   208   -5.417      9  u_core.u_downlink.g_port[3] -> u_core.u_qm.u_engine
    10   -5.415     10  u_core.u_qm.u_engine -> u_core.u_qm.u_link
    14   -5.277      8  u_core.u_downlink.g_port[3] -> u_core
    71   -5.159     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[2].u_unpack
    33   -4.973      8  u_core.u_downlink.g_port[3] -> u_core.u_qm.u_engine.u_cmd
     2   -4.973     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched

clock sram_clk, period 7.500 ns: 5 of 2344 endpoints fail, worst slack -0.667 ns
 count worst ns levels  start module -> end module
     4   -0.667      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.036      7  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.238 ns

clock tx_sclk, period 7.142 ns: 0 of 10026 endpoints fail, worst slack 0.682 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.088 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.049 ns
 count worst ns levels  start module -> end module
     1   -0.049      6  (top) -> u_core.u_uplink.g_port[1].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.771 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.762 ns
```

## Change

The figures below compare this run with 2026-12-25-0644-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40440 | 40440 |
| FF | 37455 | 37455 |
| EBR | 151 | 151 |
| COMB | 55376 | 55376 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 147.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 98.57 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.54 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 156.74 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 156.96 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 139.06 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 141.76 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 792.39 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 154.80 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 122.44 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.73 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0734-transit-s2.png)

<!-- figures {"COMB": 55376, "EBR": 151, "FF": 37455, "LUT4": 40440, "fmax": {"$glbnet$core_clk": 61.732208251953125, "$glbnet$sram_clk": 122.44398498535156, "$glbnet$sram_pin_clk": 792.39306640625, "$glbnet$tx_sclk": 154.79876708984375, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 141.76353454589844, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 139.06271362304688, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 156.96124267578125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 156.73980712890625}, "status": "routed, timing FAILED"} -->
