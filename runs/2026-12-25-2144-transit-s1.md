# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 21:44 UTC from commit 6e4b67101f61, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1560 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 471 s (input hash f3da29d45798).

| Cell | Count |
|---|---:|
| LUT4 | 39,890 |
| CCU2C | 4,909 |
| TRELLIS_FF | 37,000 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,636 | 83,640 | 65.3 % |
| FF | TRELLIS_FF | 36,784 | 83,640 | 44.0 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.06 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 146.65 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 792.39 | pass |
| `$glbnet$tx_sclk` | 140.02 | 166.89 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 173.07 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 162.52 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 146.91 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 148.54 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       1       -72       228  FAIL
sram_clk                                                2423       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.583    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.006    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.117    1.082     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    2.497    0.859     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.858     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.766    0.712      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    3.594    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    4.257    2.352      none  pass
11   core_clk           sram_clk           path       12     0    1.550    0.849      7.50  pass
12   sram_clk           core_clk           path       12     0    1.562    0.850     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.845     10.00  pass
14   core_clk           sram_clk           path        8     0    1.284    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.327    0.856      7.50  pass
15   sram_clk           core_clk           path        3     0    1.403    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.821    0.848      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.860    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.754    0.882      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.567    0.848     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.640    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.542    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.058    1.095      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.991    1.836      7.14  pass
22   Host pads          core_clk           path        3     0    3.833    2.838     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.114    0.810    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.070    0.850      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5215 of 75992 endpoints fail, worst slack -6.378 ns
 count worst ns levels  start module -> end module
   276   -6.378     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine
     5   -6.080     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[1].u_sched
     5   -6.078     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[0].u_sched
    14   -6.029     10  u_core.u_downlink.g_port[2].u_sched -> u_core
    33   -6.002     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine.u_cmd
     5   -5.988     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[2].u_sched
    11   -5.890     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core
    18   -5.645     11  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_head

clock sram_clk, period 7.500 ns: 0 of 2423 endpoints fail, worst slack 0.681 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.238 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 1.150 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.364 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.989 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.335 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.410 ns
```

## Change

The figures below compare this run with 2026-12-25-2143-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39890 | 39890 |
| FF | 37000 | 37000 |
| EBR | 151 | 151 |
| COMB | 54636 | 54636 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 150.65 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 108.78 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 59.97 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 148.54 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 146.91 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 162.52 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 173.07 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 792.39 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 166.89 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 146.65 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.06 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-2144-transit-s1.png)

<!-- figures {"COMB": 54636, "EBR": 151, "FF": 37000, "LUT4": 39890, "fmax": {"$glbnet$core_clk": 61.05751419067383, "$glbnet$sram_clk": 146.64907836914062, "$glbnet$sram_pin_clk": 792.39306640625, "$glbnet$tx_sclk": 166.88917541503906, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 173.0702667236328, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 162.52235412597656, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 146.9075927734375, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 148.5442657470703}, "status": "routed, timing FAILED"} -->
