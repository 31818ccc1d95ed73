# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 22:23 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=access SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 1236 s.

Baseline for the floorplan regions: same kept netlist and block RAM table, no regions

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 397 s (input hash af0dd390c3d9).

| Cell | Count |
|---|---:|
| LUT4 | 134 |
| CCU2C | 15 |
| TRELLIS_FF | 114 |
| DP16KD | 2 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,951 | 83,640 | 80.0 % |
| FF | TRELLIS_FF | 45,785 | 83,640 | 54.7 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/floorplan3-base/flow/access/pnr-s1-heap-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/floorplan3-base/flow/access/pnr-s1-heap-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-2221-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 134 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 66951 | 66951 |
| Status | stopped by a signal, exit status 143 | stopped by a signal, exit status 143 |

## Report Lines

```
Info: 	              DP16KD:     190/    208    91%
Info: 	        TRELLIS_COMB:   66951/  83640    80%
Info: SA placement time 522.10s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 150.65 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 114.05 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 149.05 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 147.49 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 93.11 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 154.20 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 37.06 MHz (FAIL at 100.00 MHz)
Info:     iter=22 wires=1374922 overused=2690 overuse=2701 archfail=NA
Info:     iter=23 wires=1376480 overused=2914 overuse=2930 archfail=NA
Info:     iter=24 wires=1378183 overused=3236 overuse=3265 archfail=NA
```

## Placement

![Placed cells](2026-12-22-2223-access-s1.png)

<!-- figures {"COMB": 66951, "EBR": 2, "FF": 114, "LUT4": 134, "status": "stopped by a signal, exit status 143"} -->
