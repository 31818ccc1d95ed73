# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 05:47 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1333 s.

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
| `$glbnet$core_clk` | 100.00 | 57.66 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 99.66 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 639.80 | pass |
| `$glbnet$tx_sclk` | 140.02 | 157.55 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 150.53 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 152.44 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 142.25 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 149.50 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.537    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.643    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.178    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.629    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.351    0.849      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.318    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    3.615    1.008      7.14  pass
10   core_clk           I/O cells          static      8     0    4.185    2.863      none  pass
11   core_clk           sram_clk           path       12     0    1.352    0.848      7.50  pass
12   sram_clk           core_clk           path       12     0    1.368    0.854     10.00  pass
13   sram_clk           core_clk           path        8     0    1.406    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.370    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.406    1.045      7.50  pass
15   sram_clk           core_clk           path        3     0    1.098    0.845     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.601    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.766    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.505    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.576    0.855     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.344    0.870     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.642    0.851     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.667    1.106      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.257    1.209      7.14  pass
22   Host pads          core_clk           path        3     0    3.530    2.345     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    3.134    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.881    1.937      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5530 of 74591 endpoints fail, worst slack -7.342 ns
 count worst ns levels  start module -> end module
    14   -7.342     10  u_core.u_qm.u_engine -> u_core
    50   -7.321     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
     1   -6.478     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
    11   -6.454     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
     2   -6.297     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
     2   -6.250     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
   878   -5.781     11  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine
     6   -5.778     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched

clock sram_clk, period 7.500 ns: 15 of 2416 endpoints fail, worst slack -2.534 ns
 count worst ns levels  start module -> end module
     3   -2.534      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     6   -0.473      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data
     6   -0.171      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.937 ns

clock tx_sclk, period 7.142 ns: 0 of 9850 endpoints fail, worst slack 0.795 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.499 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.582 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.112 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.453 ns
```

## Change

The figures below compare this run with 2026-12-25-0546-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40900 | 40900 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 56046 | 56046 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 148.43 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.91 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 54.62 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 149.50 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 142.25 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 152.44 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 150.53 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 639.80 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 157.55 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 99.66 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 57.66 MHz (FAIL at 100.00 MHz)
0 warnings, 2 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0547-transit-s4.png)

<!-- figures {"COMB": 56046, "EBR": 151, "FF": 37195, "LUT4": 40900, "fmax": {"$glbnet$core_clk": 57.66347885131836, "$glbnet$sram_clk": 99.66114807128906, "$glbnet$sram_pin_clk": 639.7952880859375, "$glbnet$tx_sclk": 157.55474853515625, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 150.53439331054688, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 152.43902587890625, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 142.2475128173828, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 149.49917602539062}, "status": "routed, timing FAILED"} -->
