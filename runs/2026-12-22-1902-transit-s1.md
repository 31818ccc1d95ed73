# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 19:02 UTC from commit 930998cab841 with these files modified: constraints/crossings.tsv, rtl/common/async_fifo.sv, rtl/downlink/downlink.sv, rtl/sram/sram_core.sv, rtl/uplink/uplink_port.sv, rtl/uplink/uplink_rx.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 943 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 281 s (input hash 84140642623a).

| Cell | Count |
|---|---:|
| LUT4 | 39,032 |
| CCU2C | 4,342 |
| TRELLIS_FF | 34,996 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,022 | 83,640 | 65.8 % |
| FF | TRELLIS_FF | 34,780 | 83,640 | 41.6 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 51.40 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 125.79 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 99.54 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 117.47 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 129.17 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 109.04 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 128.12 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               71055       4        -5       295  FAIL
sram_clk                                                2224       0        94       394  pass
tx_sclk                                                 8774       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2970       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2970       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2970       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.527    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.632    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.359    1.044     10.00  pass
6    rx_sclk[i]         core_clk           path      408     0    2.436    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.403    0.850     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.616    0.926      7.14  pass
8    rx_sclk[i]         core_clk           path      120     0    2.098    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.282    1.047      7.14  pass
10   core_clk           I/O cells          static      8     0    4.188    2.315      none  pass
11   core_clk           sram_clk           path       12     0    1.301    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.620    0.852     10.00  pass
13   sram_clk           core_clk           path        8     0    1.512    0.851     10.00  pass
14   core_clk           sram_clk           path        8     0    1.306    0.712      7.50  pass
15   core_clk           sram_clk           path        3     0    1.862    1.047      7.50  pass
15   sram_clk           core_clk           path        3     0    2.547    0.856     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.238    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.812    0.713     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.190    0.852      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.552    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.297    0.717     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.559    0.713     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.751    1.512      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.480    0.955      7.14  pass
22   Host pads          core_clk           path        3     0    2.238    1.616     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    5.578    0.666    period  pass
```

## Change

The figures below compare this run with 2026-12-22-1758-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 121 | 39032 |
| FF | 101 | 34996 |
| EBR | 2 | 151 |
| COMB | 57278 | 55022 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 130.09 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 102.66 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 111.00 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 50.20 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 128.12 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 109.04 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 129.17 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 117.47 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 99.54 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 125.79 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 51.40 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1902-transit-s1.png)

<!-- figures {"COMB": 55022, "EBR": 151, "FF": 34996, "LUT4": 39032, "fmax": {"$glbnet$core_clk": 51.39802932739258, "$glbnet$sram_clk": 125.78616333007812, "$glbnet$tx_sclk": 99.5421142578125, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 117.4674072265625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 129.16558837890625, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 109.03936767578125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 128.1230010986328}, "status": "routed, timing FAILED"} -->
