# Place and Route, Access Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 21:53 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=access SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2100 s.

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
| `$glbnet$core_clk` | 100.00 | 65.13 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 127.62 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 609.76 | pass |
| `$glbnet$tx_sclk` | 140.02 | 135.78 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 181.82 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 142.33 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 167.08 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 125.58 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       1       -72       228  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.496    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.785    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.987    1.119     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.796    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.319    0.845     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.638    0.715      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.086    0.846      7.14  pass
10   core_clk           I/O cells          static      8     0    6.358    2.604      none  pass
11   core_clk           sram_clk           path       12     0    1.515    0.877      7.50  pass
12   sram_clk           core_clk           path       12     0    1.847    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.307    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.088    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    2.217    0.884      7.50  pass
15   sram_clk           core_clk           path        3     0    1.087    0.857     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.805    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.832    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.828    0.855      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.568    0.870     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.581    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.905    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    3.424    1.285      7.14  pass
21   Credit pad         tx_sclk            path        4     0    6.014    1.701      7.14  pass
22   Host pads          core_clk           path        3     0    3.343    2.313     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.331    0.838    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.846    0.876      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6211 of 101945 endpoints fail, worst slack -5.354 ns
 count worst ns levels  start module -> end module
    33   -5.354      8  u_core.u_downlink.g_port[1] -> u_core.u_qm.u_engine.u_cmd
     5   -5.317      9  u_core.u_downlink.g_port[1] -> u_core.u_downlink.g_port[0].u_sched
   261   -5.130      9  u_core.u_qm.u_decision -> u_core.u_qm.u_packer
    17   -5.104      8  u_core.u_downlink.g_port[1] -> u_core.u_qm.u_head
    14   -5.094      8  u_core.u_downlink.g_port[1] -> u_core
    11   -5.094      8  u_core.u_downlink.g_port[1] -> u_core.u_sram.u_sram_core
    32   -5.030     12  u_core.g_bus[1].u_unit_stage -> u_core.u_uplink
     1   -5.019      8  u_core.u_downlink.g_port[1] -> u_core.u_sram.u_sram_core.u_cmd

clock sram_clk, period 7.500 ns: 5 of 2423 endpoints fail, worst slack -0.336 ns
 count worst ns levels  start module -> end module
     5   -0.336      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.860 ns

clock tx_sclk, period 7.142 ns: 1 of 10134 endpoints fail, worst slack -0.223 ns
 count worst ns levels  start module -> end module
     1   -0.223      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.642 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.116 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.157 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 4 of 2239 endpoints fail, worst slack -0.821 ns
 count worst ns levels  start module -> end module
     4   -0.821      4  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
```

## Change

The figures below compare this run with 2026-12-25-1954-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47106 | 47203 |
| FF | 47788 | 47800 |
| EBR | 190 | 190 |
| COMB | 66448 | 66513 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 120.11 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 111.00 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.62 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 125.58 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 167.08 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 142.33 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 181.82 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 609.76 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 135.78 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 127.62 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 65.13 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2153-access-s3.png)

<!-- figures {"COMB": 66513, "EBR": 190, "FF": 47800, "LUT4": 47203, "fmax": {"$glbnet$core_clk": 65.12960815429688, "$glbnet$sram_clk": 127.61613464355469, "$glbnet$sram_pin_clk": 609.756103515625, "$glbnet$tx_sclk": 135.77732849121094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 181.81817626953125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 142.3284912109375, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 167.08438110351562, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 125.580810546875}, "status": "routed, timing FAILED"} -->
