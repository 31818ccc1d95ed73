# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 03:52 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1531 s.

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
| `$glbnet$core_clk` | 100.00 | 58.76 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 129.27 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 614.63 | pass |
| `$glbnet$tx_sclk` | 140.02 | 110.14 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 150.24 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 172.50 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 170.44 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 158.28 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.538    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.554    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.028    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.971    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.345    0.851      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.437    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.316    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    3.902    2.677      none  pass
11   core_clk           sram_clk           path       12     0    1.287    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.166    0.706     10.00  pass
13   sram_clk           core_clk           path        8     0    1.332    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    2.253    0.848      7.50  pass
15   core_clk           sram_clk           path        3     0    1.171    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.003    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.758    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.500    0.712      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.605    0.856     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.425    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.586    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.802    0.926      7.14  pass
21   Credit pad         tx_sclk            path        4     0    1.976    0.786      7.14  pass
22   Host pads          core_clk           path        3     0    3.527    2.226     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.227    0.666    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.055    1.937      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5311 of 74591 endpoints fail, worst slack -7.018 ns
 count worst ns levels  start module -> end module
   844   -7.018      9  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine
   164   -5.630      8  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine.g_port[1].u_unpack
    41   -5.524     10  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
   172   -5.389      9  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine.g_port[0].u_unpack
   375   -5.228     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   162   -5.214      8  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine.g_port[2].u_unpack
   162   -5.168      8  u_core.u_downlink.g_port[1].u_rewrite -> u_core.u_qm.u_engine.g_port[3].u_unpack
    77   -4.883     10  u_core.u_downlink.g_port[1].u_sched -> u_core.u_qm.u_packer

clock sram_clk, period 7.500 ns: 2 of 2416 endpoints fail, worst slack -0.236 ns
 count worst ns levels  start module -> end module
     2   -0.236      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.873 ns

clock tx_sclk, period 7.142 ns: 84 of 9850 endpoints fail, worst slack -1.937 ns
 count worst ns levels  start module -> end module
    40   -1.937      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo
    29   -1.155      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
    15   -0.512      3  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.486 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.345 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.275 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.824 ns
```

## Change

The figures below compare this run with 2026-12-25-0026-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 40900 |
| FF | 37115 | 37195 |
| EBR | 151 | 151 |
| COMB | 55815 | 56046 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 125.36 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 118.47 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 61.01 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 158.28 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 170.44 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 172.50 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 150.24 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 614.63 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 110.14 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 129.27 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.76 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0352-transit-s1.png)

<!-- figures {"COMB": 56046, "EBR": 151, "FF": 37195, "LUT4": 40900, "fmax": {"$glbnet$core_clk": 58.761314392089844, "$glbnet$sram_clk": 129.26576232910156, "$glbnet$sram_pin_clk": 614.628173828125, "$glbnet$tx_sclk": 110.14427947998047, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 150.24038696289062, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 172.50302124023438, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 170.44485473632812, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 158.27793884277344}, "status": "routed, timing FAILED"} -->
