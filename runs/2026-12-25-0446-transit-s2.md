# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 04:46 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1598 s.

This was a trial run. These files replaced the design files of the same name: `build/b-src/sram_core.sv`.

Trial: sram_core.sv without WRITE_STAGE on the read-data FIFO, with its far-side test and write-side reset through registers of their own and the queue room selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 520 s (input hash 33bf50447803).

| Cell | Count |
|---|---:|
| LUT4 | 40,831 |
| CCU2C | 5,074 |
| TRELLIS_FF | 37,161 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,959 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,945 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 60.01 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 142.63 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 730.46 | pass |
| `$glbnet$tx_sclk` | 140.02 | 161.60 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 148.32 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 158.20 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 138.54 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 153.80 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74587       0        94       394  pass
sram_clk                                                2344       0        94       394  pass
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
1    rx_sclk[i]         core_clk           path       40     0    1.602    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.830    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.540    1.039     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    1.833    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.368    0.717     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.516    0.856      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.199    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.709    0.804      7.14  pass
10   core_clk           I/O cells          static      8     0    5.152    2.263      none  pass
11   core_clk           sram_clk           path       12     0    1.288    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.567    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.306    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.166    0.713      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.870      7.50  pass
15   sram_clk           core_clk           path        3     0    1.312    0.717     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.646    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.833    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.557    0.715      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.007    0.713     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.768    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.635    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.849    1.019      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.480    1.010      7.14  pass
22   Host pads          core_clk           path        3     0    2.566    1.714     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.353    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.447    2.554      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5236 of 74587 endpoints fail, worst slack -6.664 ns
 count worst ns levels  start module -> end module
   164   -6.664      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   164   -6.422      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[0].u_unpack
   152   -5.893      7  u_core.u_qm.u_engine.u_head_tags -> u_core.u_qm.u_engine
   342   -5.547      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
   276   -5.347     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine
    14   -5.310     11  u_core.u_downlink.g_port[0].u_sched -> u_core
    42   -5.310     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine.u_cmd
    11   -5.310     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_sram.u_sram_core

clock sram_clk, period 7.500 ns: 0 of 2344 endpoints fail, worst slack 0.489 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.131 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.954 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.400 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.821 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.076 ns
 count worst ns levels  start module -> end module
     1   -0.076      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.640 ns
```

## Change

The figures below compare this run with 2026-12-25-0438-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40831 | 40831 |
| FF | 37161 | 37161 |
| EBR | 151 | 151 |
| COMB | 55959 | 55959 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 154.18 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 112.25 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.27 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 153.80 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 138.54 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 158.20 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 148.32 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 730.46 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 161.60 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 142.63 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 60.01 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0446-transit-s2.png)

<!-- figures {"COMB": 55959, "EBR": 151, "FF": 37161, "LUT4": 40831, "fmax": {"$glbnet$core_clk": 60.00960159301758, "$glbnet$sram_clk": 142.63299560546875, "$glbnet$sram_pin_clk": 730.460205078125, "$glbnet$tx_sclk": 161.6031036376953, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 148.32394409179688, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 158.20281982421875, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 138.5425262451172, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 153.798828125}, "status": "routed, timing FAILED"} -->
